Specification
=============

Jarnsaxa-DMA exchanges hot pages in CXL-attached memory with cold pages in
local DDR for the tiered-memory agent of one mesh quadrant of the processor.
The tiering policy engine sends it exchange descriptors, each naming a frame
A on the CXL side and a frame B on the DDR side. The block groups them into
batches, has the translations of both frames invalidated, copies both 4 KB
pages crosswise through a staging buffer over one AXI4 manager port, and sends
one remap update per exchange once its batch is complete. Configuration and
status are reached through a register ring node.

The block is one flat level, ``jarnsaxa_dma``, in ASAP7 with the core clock
at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). Its ports, formats and
registers, and the outcome wherever two requests meet, are given in the
interface document (doc/interface.rst). This document gives the structure
and the figures that follow from it.

Units
-----

======================= ====== ==============================================================
module                  clock  function
======================= ====== ==============================================================
descriptor_batcher      core   descriptor port register, batch forming, slot allocation
descriptor_store        core   256x128 SRAM, one access per cycle for four requesters
copy_control            core   exchange order, AR and AW issue, bank state, frame hazards
fill_path               core   R input register, SEC-DED encoding, staging writes in nine lanes
staging_bank (two)      core   nine 128x64 SRAMs each, lane k holds bits 64k to 64k+63 of a line
drain_path              core   bank select, SEC-DED check and correction, skid buffer, W output
scoreboard              core   256 entries in two 1R1W 128x64 register files
shootdown_unit          core   two invalidations per exchange, acknowledgment collection
commit_unit             core   outstanding counts, in-order commit, remap updates, batch status
control_registers       core   registers, counters, status queue, core side of the crossing
ring_node               ring   ring protocol, node match and forwarding, ring side of the crossing
======================= ====== ==============================================================

Lane 8 of a staging bank holds the eight check bytes of the (72,64) Hsiao
code of the line's eight words. The SRAMs, clock gates and synchronizers sit
behind wrappers (``sram_256x128``, ``sram_128x64``, ``regfile_128x64``,
``clock_gate``, ``bit_synchronizer``, ``reset_synchronizer``).

Batch flow
----------

* The descriptor store is a circular buffer of 256 entries. A batch owns a
  contiguous range of entries and one of ``BATCH_SLOTS`` slots from the
  moment it opens until it commits.
* Writing descriptor e also clears scoreboard entry e. The scoreboard is never
  read before that, so its contents after power-up or reset do not matter.
* As a batch closes, its outstanding count is loaded with three events per
  exchange, and the shootdown unit starts its invalidation requests at up to
  one per cycle.
* The copy engine takes exchanges in copy order (batches in closing order,
  descriptors in order within a batch). An exchange is handed to it only after
  both its acknowledgments have returned, so no core can store through an old
  translation into a page after its lines have been read.
* Each write completion and each acknowledgment decrements the batch's count.
  At most two decrements land in one cycle, and the zero flag is computed in
  that cycle from the old count and the decrements. The count never exceeds
  192 and fits in 8 bits.
* The oldest batch commits when its count is zero and the status queue has a
  free record. The commit unit reads its descriptors, sends the remap updates,
  pushes the status record and frees the slot and entries.
* The store holds exactly four full batches. With four slots, up to four
  batches are open, copying or waiting to commit.

Copy pipeline
-------------

An exchange occupies one staging bank, lines 0 to 63 holding page A and lines
64 to 127 page B, and the two banks alternate between filling and draining.

* Fill. Page A is read on ARID 0 and page B on ARID 1, because the two frames
  sit behind different targets and one ID would serialize them. R data of one
  ID returns in order, so each beat's staging line follows from its ID and a
  beat count. A beat is registered at the port, encoded and carried to its
  lane, and written into the SRAM two cycles after it reaches the port.
* Read issue. The staging SRAMs are single-ported, so a bank takes fill data
  only after its drain has finished. Each page has a read lead (READ_LEAD),
  set to its target's minimum latency, and the page's bursts are issued when
  the bank will be free within that many cycles. No beat then arrives for a
  bank still draining, and no beat for a busy bank can hold up the filling
  bank's beats on the shared R channel.
* ``m_axi_rready`` is a register output. It falls only when a beat could
  arrive for a line that is not free yet, which needs a lead above the actual
  latency or a drain slowed by W back-pressure. Correctness never depends on
  the lead.
* Drain. It starts when the exchange's last beat is accepted at the port,
  because writing either frame before both pages are read would lose data.
  The bank is released as its last drain read is issued, so the banks change
  roles without idle cycles. The SRAM is read at edge 0, the data registered
  in the lane at edge 1, corrected and registered at edge 2 and registered in
  the W output stage at the north edge at edge 3. With W ready the line is
  accepted at edge 4.
* Drain bound. A staged line must leave on W within five cycles of its
  staging read while W is ready. The drain therefore issues a read only when
  the lines waiting ahead of it in the skid buffer still let it leave within
  five cycles. With four stages in the path, one line may wait ahead, so the
  drain resumes one cycle before the skid buffer empties after a W stall and W
  stays busy.
* Hazards. Copy control compares both frames of the next exchange with both
  frames of every accepted exchange whose writes are not complete, and holds
  its reads until those complete.
* Errors. RRESP and BRESP errors and ECC events are counted and recorded in
  the exchange's scoreboard entry. They do not change the data flow.

Rate
----

The sustained rate is one page exchange per 128 core cycles. An exchange
reads 128 lines and writes 128 lines, and the R and W channels each carry one
64-byte line per cycle, so no exchange can take less. At full rate every cycle
has one fill write into one bank and one drain read of the other. The workload
run measures the rate and prints it as ``FIGURE cycles_per_exchange``.

The rate holds under the conditions below, which follow from the two
single-ported banks and the slot count. We use these symbols.

====== ==========================================================================
symbol meaning
====== ==========================================================================
L      read latency from the issue decision to the first staging write, that is the
       target's latency at the pins plus p
p      the block's own AR and R stages, a few cycles
J      spread of one target's read latency around its minimum
R      shootdown round trip of an exchange, from its first request to its second
       acknowledgment
S      ``BATCH_SLOTS``, 4
b      exchanges per batch
T      latency of an exchange from its first read issue to its last write
       response, about L + 256 + the write latency, near 450 cycles with
       latencies near 100 cycles
====== ==========================================================================

Read latency
~~~~~~~~~~~~

The release time of a bank is known once its drain has started, 128 cycles
ahead, so the reads of its next exchange can be issued at most 128 cycles
before the release. With L up to 128 and the lead set to the latency, the
first beat reaches the bank as it is released and the rate is 128 cycles per
exchange. Counting p, the target's latency may be up to about 120 cycles.

Above that the reads go out as the drain starts, and the bank waits L - 128
cycles for its first beat. Each bank then takes max(128, L) + 128 cycles for
one exchange, and the two banks overlap, so the period is
(max(128, L) + 128) / 2 cycles per exchange. At L = 200 that is 164 cycles.

Latency jitter
~~~~~~~~~~~~~~

With the lead set to the minimum latency, a burst that returns J cycles late
delays its bank's fill, and so its drain, by up to J cycles. Each bank period
covers two exchanges, so jitter costs up to about J / 2 cycles per exchange. A
lead set above the latency makes ``m_axi_rready`` fall instead, which costs
rate as well and never data.

Shootdown round trip and batch slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A batch holds a slot from opening to commit. At full rate one exchange
finishes every 128 cycles, so the S slots must turn over within 128 S b
cycles. A batch's shortest stay is the time F to receive its descriptors, the
round trip R before its first read, 128 (b - 1) cycles for its other
exchanges, the latency T of its last exchange, and b cycles of remap updates.
The rate therefore holds while

    R  <  128 (S - 1) b  -  (T - 128)  -  F  -  b

For full batches (b = 64, F about 64 cycles) that is the copy time of S - 1
batches, 3 x 8,192 = 24,576 cycles at four slots, less about 450 cycles. This
is the condition that the requirements state, with the copy latency taken off.

Short batches
~~~~~~~~~~~~~

The same bound limits short batches. A stream of single-exchange batches
holds the rate only while R stays below about 60 cycles, and beyond that runs
at about (R + T) / S cycles per exchange, for example 150 cycles at a round
trip of 150 cycles. If a batch stays open waiting for the descriptor that
closes it, only S - 1 slots hold closed batches, and the period is
(R + T) / (S - 1), about 150 cycles even with no shootdown delay. Batches of
two exchanges keep the rate up to a round trip of about 440 cycles. The rates
run measures single-exchange batches, and its figure is recorded in the test
results.

Summary
~~~~~~~

============================================== ====================================
condition                                      cycles per exchange
============================================== ====================================
steady latency, L up to 128, lead = latency     128
L above 128                                    (L + 128) / 2, 164 at L = 200
jitter J                                       up to about 128 + J / 2
full batches, R under 24,576 - 450             128
single-exchange batches                        max(128, (R + T) / S)
============================================== ====================================

The peers must also keep up. The policy engine supplies at least one
descriptor per 128 cycles, the distributor takes two requests per exchange,
and the AXI target takes one W beat per cycle. The remap port carries one
update per exchange.

Resets
------

Each reset port is asynchronous. It is brought into its own domain by a
two-stage ``reset_synchronizer`` and used there as a synchronous reset. Each
domain also receives the other domain's reset through a two-stage
synchronizer. Both clocks must run during a reset, because every flip-flop is
reset synchronously. A reset asserted at power-up must therefore wait for
both clocks.

A two-stage synchronizer passes a change within three cycles of its clock, one
to sample it and two stages. A domain is in reset from the third edge of its
clock after its reset port falls until the second or third edge after it
rises. Every register output that depends on the reset takes its reset value
at the next edge.

Core reset alone
~~~~~~~~~~~~~~~~

* The core domain returns to its reset state. Open and closed batches, the
  status queue, the counters and every register are lost, and the status
  sequence number restarts at 0.
* While the core domain is in reset, no core port accepts a transfer and no
  core valid output is high. From the fourth ``clk_core`` edge after
  ``rst_core_n`` falls, ``desc_ready``, ``inval_ack_ready``,
  ``m_axi_rready`` and ``m_axi_bready`` and every core valid output are low.
* The ring keeps running and forwards flits. Register accesses to the node get
  error responses, as the interface document describes.
* A transfer presented from the first core cycle after ``rst_core_n`` rises is
  accepted once the block's ready rises, by the fourth ``clk_core`` edge after
  the rise, and is processed normally.
* A register access that reaches the node from the fourth ``clk_ring`` edge
  after ``rst_core_n`` rises is performed normally. One that arrives earlier
  gets either an error or its correct result.
* The interface peers on the core clock share ``rst_core_n``, because AXI and
  the valid/ready ports have no way to abandon a transfer on one side only.
  What the peers must do is stated in the integration notes.

Ring reset alone
~~~~~~~~~~~~~~~~

* While the ring domain is in reset, ``ring_in_ready`` and ``ring_out_valid``
  are low, and any flit held by the node is lost.
* The core side of the crossing sees the ring reset and drops a half-finished
  handshake. Its state is cleared only by the ring reset, never halfway by a
  core reset.
* The core domain keeps copying and committing. Registers, counters and the
  status queue keep their contents. A status record is removed only by
  BSTAT_POP, so no record is lost.
* A flit presented from the first ring cycle after ``rst_ring_n`` rises is
  taken once ``ring_in_ready`` rises, by the fourth ``clk_ring`` edge after the
  rise, and an access in it is performed normally.

Minimum length
~~~~~~~~~~~~~~

Each reset must be held low for at least 8 ring cycles (80 ns), alone or both
together. The longest chain that a reset must clear is a register access whose
request was raised just as the core reset started. The core side answers it
with an error during the reset and the four-phase handshake then returns to
idle.

================================================ ============ ===========
step                                             time         total
================================================ ============ ===========
request passes the core's synchronizer            3 core        3 ns
core side raises the acknowledge                  1 core        4 ns
acknowledge passes the ring's synchronizer        3 ring       34 ns
ring side lowers the request                      1 ring       44 ns
request low passes the core's synchronizer        3 core       47 ns
core side lowers the acknowledge                  1 core       48 ns
acknowledge low passes the ring's synchronizer    3 ring       78 ns
================================================ ============ ===========

So every handshake in flight when a reset starts is back at idle before the
reset ends. The other needs are shorter.

* The ring domain sees a core reset within 3 ring cycles (30 ns) and holds its
  view for the length of the reset, so it marks the outstanding access as
  failed.
* A ring reset lowers the ring side's request within 4 ring cycles (40 ns),
  and the core side sees that within 3 core cycles, before its own copy of the
  ring reset releases.
* Each synchronizer's flip-flops start from any value and are flushed after
  two cycles of a steady input, so a reset from a random start state needs no
  more than the above.

The block alone would pass most of these steps with a shorter pulse, but we
specify and test 80 ns for each reset, alone and together.
