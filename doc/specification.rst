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
interface document (Interface). This document gives the structure
and the figures that follow from it.

A speed grade, ``jarnsaxa_dma_fast``, is the same function with the core
clock at 1.25 GHz (0.8 ns) at the same corner. Its RTL is the frozen RTL with
the read-error and ring-rate changes (Late changes), and it is laid out from
synthesis with constraints of its own. It keeps the released outline, every
pin and the M9 supply straps, so it drops in where the 1.0 GHz block stands.
Where its figures differ, the sections below give both.

A derivative, ``jarnsaxa_dma_five_slot``, holds five batches in flight in a
320-entry descriptor store and scoreboard, so that full batches keep the
rate over a longer shootdown round trip. It carries both released changes,
runs at 1.0 GHz, and keeps the released outline, pins, supply straps and
feed points, so it too drops in where the released block stands. The last
section gives everything in which it differs.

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
  pushes the status record once the last update has been accepted, and frees
  the slot and entries.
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
  the bank will be free within that many cycles. They are never issued before
  the bank's previous exchange has all its beats, since the release time is
  known only once its drain has started. No beat then arrives for a bank
  still draining, and no beat for a busy bank can hold up the filling bank's
  beats on the shared R channel.
* ``m_axi_rready`` is a register output. It cannot know which ID the memory
  answers next, so it looks at the next beat of both IDs and falls when
  either could land on a line that is not free yet. That needs a lead above
  the actual latency or a drain slowed by W back-pressure. Correctness never
  depends on the lead.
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

Scoreboard
----------

The scoreboard has 256 entries of 64 bits, entry i matching descriptor entry
i, split across the two register files by one address bit. An entry counts its
exchange's completed read bursts, issued write bursts, write responses and
acknowledgments, and holds its read, write and data error flags.

* Each event updates its entry by read-modify-write. A forwarding register
  covers an update to an entry whose write is still in the pipeline. The
  macros' behaviour when one address is read and written in the same cycle is
  never relied on.
* An exchange brings 28 updates (eight each for read bursts, write bursts and
  write responses, two acknowledgments, the clear and the commit read) in 128
  cycles. The two macros can take one update per cycle each, so arbitration
  costs little. Acknowledgments can be held off with ``inval_ack_ready``, and
  the copy engine holds back ``m_axi_rready``, ``m_axi_bready``, AW issue or
  the drain rather than lose an event.
* The eighth write response of an exchange signals its write completion,
  which clears it from the copy engine's hazard check and decrements the
  batch's count.
* The copy engine presents an exchange's read-done events before any of its
  write responses. The read-done events are not in the batch count, so this
  order is what keeps the commit read, and with it the batch status, behind
  every read error of the batch.

Shootdown and commit
--------------------

* The shootdown unit reads each exchange of a closed batch from the store
  (one read holds both frames) and sends its two requests. The tag is the
  store entry, so an acknowledgment finds its exchange directly.
* An acknowledgment whose entry has no request outstanding is counted in
  STALE_ACKS and otherwise ignored. This guards against a miscount, but it
  cannot catch an old acknowledgment whose tag is waiting again, which is why
  the peers must not deliver acknowledgments from before a core reset.
* The copy engine takes an exchange only after its second acknowledgment, in
  copy order. A later exchange whose acknowledgments return first waits.
* The commit unit keeps one outstanding count per slot. The oldest batch
  commits when its count is zero and a status record is free. It reads each
  descriptor from the store, sends its remap update, pushes the status record
  after the last update is accepted, and frees the slot and entries. Batches
  commit strictly in order.
* The status queue holds ``BATCH_SLOTS`` records. Because commit waits for a
  free record, a full queue stops commit and, in time, the descriptor port.
  Software must therefore read and pop the status.

Register ring and crossing
--------------------------

* The ring node takes requests for ``ring_node_id``, puts the response in
  their place and forwards every other flit one ring cycle later.
* In the frozen design and the read-error ECO (``jarnsaxa_dma`` and
  ``jarnsaxa_dma_eco``) the node has one input register. ``ring_in_ready``
  is a register output that falls after every accepted flit, so the node
  takes at most one flit every second ring cycle.
* In the ring ECO (``jarnsaxa_dma_ring_eco``) and the speed grade the input
  register becomes a buffer of two entries. ``ring_in_ready`` is still a
  register output and stays high while the buffer will hold at most one flit
  after the current cycle, so with ``ring_out_ready`` high the node takes a
  flit in every ring cycle. Flits leave in the order they arrived, and the flits behind an own
  request wait while it crosses.
* An access crosses into the core domain by a four-phase request and
  acknowledge handshake, each direction through a two-stage synchronizer.
  Address, write data and read data are held stable across the handshake, so
  only the request and acknowledge bits are synchronized. The held buses are
  constrained to one core period of delay so that they settle before the
  synchronized bit that qualifies them.
* The core-side acknowledge and read data keep their values until the ring
  side has taken them or has been reset. A core reset never clears the
  handshake halfway. A request that the core side sees during a core reset is
  answered with an error and not performed.
* The ring side marks an access as failed if it sees a core reset at any time
  while the access is outstanding, even when the core side has already
  answered. An access that overlaps a reset of either domain thus returns its
  correct result or an error, never wrong data as good. In the ring ECO each
  buffer entry also records a core reset seen while it is held, and an own
  request so marked gets an error response without raising the crossing
  request.
* Counter increments and status pushes are made in the core domain, so they
  never wait for the ring.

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
L      a target's read latency, from the AR transfer at the pins to the first R
       beat (L_min and L_max for the earlier and the later of the two targets)
p      the block's own AR and R stages, a few cycles
J      spread of one target's read latency around its minimum
R      shootdown round trip of an exchange, from its first request to its second
       acknowledgment
S      ``BATCH_SLOTS``, 4
b      exchanges per batch
T      latency of an exchange from its first read issue to its last write
       response, about L + p + 256 + the write latency, near 450 cycles with
       latencies near 100 cycles
C      commit time of a batch, at least 8 b + 3 cycles
====== ==========================================================================

Read latency
~~~~~~~~~~~~

The release time of a bank is known once its drain has started, 128 cycles
ahead, so the reads of its next exchange can be issued at most 128 cycles
before the release, and the target's latency may be up to about 120 cycles.
With L + p up to 128 and the lead set to the latency, the first beat reaches
the fill path in the cycle after the bank's last drain read, and no R beat is
held, whatever the order in which the beats of the two read IDs merge on R.

Above that the reads go out as the drain starts. With both targets at latency
L, the fill ends L + p + 128 cycles after the reads, and each bank takes that
time plus its 128-cycle drain for one exchange. The two banks overlap, so the
period is (L + p + 128) / 2 cycles per exchange, 164 cycles at L = 200.

When the two targets differ, the earlier target's beats start the fill and the
later one's join them on the R channel. The fill then ends
max(L_min + 128, L_max + 64) + p cycles after the reads, which takes the place
of L + p + 128.

Latency jitter
~~~~~~~~~~~~~~

With the lead set to the minimum latency, a burst that returns J cycles late
delays its bank's fill, and so its drain, by up to J cycles. Each bank period
covers two exchanges, so jitter costs up to about J / 2 cycles per exchange.

A lead above the latency never costs data, but the rate is then not
specified. Beats of the next exchange that arrive while its bank drains hold
``m_axi_rready`` low, and with it the filling bank's beats.

Shootdown round trip and batch slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A batch holds a slot from opening to commit. At full rate one exchange
finishes every 128 cycles, so the S slots must turn over within 128 S b
cycles. A batch's shortest stay is the time F to receive its descriptors, the
round trip R before its first read, 128 (b - 1) cycles for its other
exchanges, the latency T of its last exchange, and the commit time C. The
rate therefore holds while

    R  <  128 (S - 1) b  -  (T - 128)  -  F  -  C

The commit unit reads an exchange's descriptor and its scoreboard entry
before each remap update. When neither read waits and ``remap_ready`` is
high, this takes 8 cycles per exchange, so C is at least 8 b + 3. The store
read can lose one cycle to the copy engine's read, which the longer
scoreboard read hides. The scoreboard read has the lowest priority in its
bank, and it waits one cycle more for every other request granted there
first. The block sets no limit on these cycles. Acknowledgments can take a
bank in every second cycle and descriptor clears in the cycles between while
descriptors stream in, and a drain with staging errors takes its bank in
every cycle. The pace under traffic therefore has no fixed bound.

In the bench's full batches (the workload and rates runs with ``+trace``)
the remap updates of a batch come at most 13 cycles apart, and they span at
most 521 cycles from the first to the last, 17 cycles more than at 8 cycles
each. For full batches (b = 64, F about 64 cycles) we take
C = 8 b + 3 + 17 = 532 cycles, an estimate for such traffic.
R must then stay under the copy time of S - 1 batches, 3 x 8,192 = 24,576
cycles at four slots, less T - 128, F and C. With T = 382 that is 23,726
cycles. This is the condition that the requirements state, with the copy
latency and the commit time taken off. Every further cycle that the commit
reads lose comes off this bound.

Short batches
~~~~~~~~~~~~~

The same bound limits short batches. A stream of single-exchange batches
holds the rate only while R + T stays below 128 S = 512 cycles, which leaves
about 60 cycles for R when T is near 450. Beyond that it runs at about
(R + T) / S cycles per exchange, for example 150 cycles at a round trip of
150 cycles. If a batch stays open waiting for the descriptor that
closes it, only S - 1 slots hold closed batches, and the period is
(R + T) / (S - 1), about 150 cycles even with no shootdown delay. Batches of
two exchanges keep the rate up to a round trip of about 440 cycles.

Short batches are also limited by the status service. Commit waits for a free
status record, and software frees one with at least a BSTAT_HEAD read and a
BSTAT_POP write over the 100 MHz ring, so the rate holds only while software
serves one record per 128 b cycles. The ring does not run faster in the
speed grade, so there the service must fit in a fifth less time. The bench's
ring master, which reads BSTAT_HEAD once and pops, takes 190 ns per record
(19 ring cycles). That is longer than one exchange at either clock, so it
sets the steady period of single-exchange batches, while batches of two
leave it enough time at both clocks. A ring master that also reads the masks
of every record, or polls slowly, needs longer batches still.

W back-pressure
~~~~~~~~~~~~~~~

The drain sends one line in each cycle in which W is ready, and the next
reads of a bank wait for its release. If ``m_axi_wready`` is high in a
fraction w of the cycles, an exchange therefore takes 128 / w cycles, for
example 128 x 64 / 60 = 136.5 cycles with W low for 4 cycles in every 64.

Summary
~~~~~~~

============================================== ====================================
condition                                      cycles per exchange
============================================== ====================================
steady latency, L + p up to 128, lead = L      128
L + p above 128                                (max(L_min + 128, L_max + 64) + p) / 2
jitter J                                       up to about 128 + J / 2
W ready in a fraction w of the cycles          128 / w
full batches, R under 23,726 at S = 4          128
short batches                                  max(128, (R + T) / S), and the status service
============================================== ====================================

The peers must also keep up. The policy engine supplies at least one
descriptor per 128 cycles, the distributor takes two requests per exchange,
and the AXI target takes one W beat per cycle. The remap port carries one
update per exchange.

Conditions in time
~~~~~~~~~~~~~~~~~~

The conditions are counted in core cycles, but the memory, the distributor
and the software on the ring answer in time. In the speed grade a cycle is
0.8 ns, so each condition leaves a fifth less time.

=================================================== ========== ========= ==========
condition                                           cycles     1.0 GHz   1.25 GHz
=================================================== ========== ========= ==========
one exchange at full rate                           128        128 ns    102.4 ns
steady read latency of a target, L + p up to 128    about 120  120 ns    96 ns
full batches, shootdown round trip, S = 4           23,726     23.73 us  18.98 us
status service, one record per batch of b           128 b      128 b ns  102.4 b ns
=================================================== ========== ========= ==========

* A target whose steady latency lies between 96 and 120 ns keeps the 1.0 GHz
  block at 128 cycles per exchange but not the speed grade. At 110 ns, for
  example, both targets take 137.5 cycles at 0.8 ns, and the period is
  (137.5 + p + 128) / 2, about 135 cycles per exchange.
* T in the round-trip row is measured in the workload run, with read
  latencies of 100 and 60 cycles and a write latency of 20 cycles. With
  ``+trace`` the run prints every AR and B transfer, and every exchange of
  batches 2 to 6 takes 382 cycles from its first AR to its last B response,
  with the core clock at 1.0 ns.
* The bench sets the memory's latencies in cycles, so its runs at 0.8 ns give
  the cycle figures and say nothing of a target's latency in time. A real
  memory answers in time, and at 0.8 ns its read and write latencies take
  more cycles, which lengthens T and shortens the round-trip window further.

Measured
~~~~~~~~

The figures below come from the bench in the two-state simulator
(Verilator). The 1.0 ns column is the run that sign-off makes on the frozen
RTL. The 0.8 ns column is the speed grade's sign-off run of the same bench
on its sources with ``+period_ns=0.8``, where all 12 runs pass. A latency
counts from the AR transfer to the first R beat, as the lead does. The rates
run uses a write latency of 20 cycles, which
makes T about 340 cycles, and a status service of one BSTAT_HEAD read and
one pop per record. It measures each case by the write completions of its
exchanges. The workload run measures by remap updates over the last five of
its six full batches, with latencies of 100 and 60 cycles.

================================================ ================= ======== ========
case                                             predicted         1.0 ns   0.8 ns
================================================ ================= ======== ========
workload, full batches                           128               127.99   127.99
latencies 200 and 170                            149 + p / 2       150.29   150.29
latencies 60 and 40, jitter 24                   at most 140       133.65   131.77
latencies 40 and 30, leads of 120                128               128.00   128.00
latencies 120 and 20, leads of 255               not specified     128.03   128.03
single-exchange batches, round trip 20 to 30     128               128.00   154.07
batches of 8, round trips 1,000 to 3,000         128 once steady   132.09   128.00
full batches, round trip 24,000, batches 5 to 8  128               129.00   129.00
full batches, round trip 24,000, all eight       128               128.50   128.50
latencies 60 and 40, W low 4 of every 64 cycles  136.5             136.52   136.52
R merged at random, full batches 2 to 6          128               128.00   128.00
R merged at random, round trip 24,000, 5 to 8    128               129.05   129.02
================================================ ================= ======== ========

* Two figures depend on random draws. The jitter case draws each burst's
  delay, and the round-trip case draws each exchange's round trip between
  1,000 and 3,000 cycles.
* The two cases with R merged at random take the beats of the two read IDs
  in a random order among those ready, with acknowledgments 10 cycles after
  each request and latencies of 100 and 60 cycles, then 60 and 40. The first
  fails above 128 and the second more than 1% above it, and both fail on any
  R beat held at the port.
* The round-trip case measures only three batches, sent together. Its window
  starts at the first write completion and so still holds the wait for the
  slowest early acknowledgments, which is why a bad draw lifts it above 128.
  The steady condition of about 2,800 cycles for batches of 8 is not measured
  on its own.
* The case of leads of 255 runs with the bench's memory in its default
  order. The memory returns one whole burst at a time, the earliest issued of
  the bursts whose latency has passed. The figure holds for that order alone.
  In that order the case also fails if any R beat waits more than 150 cycles
  at the port, and it passes.
* The case of full batches at a round trip of 24,000 cycles lies about 274
  cycles past the bound of 23,726, and comes within 1% of the rate.
* The single-exchange case runs 16 batches, and the slots and the status
  queue take up the first of them. After that the remap updates follow the
  bench's status service (Short batches). At 1.0 ns the case ends before
  this reaches its write completions, and at 0.8 ns it does not, so its
  prediction of 128 holds only for so short a stream.

Resets
------

Each reset port is asynchronous. It is brought into its own domain by a
two-stage ``reset_synchronizer`` and used there as a synchronous reset. Each
domain also receives the other domain's reset through a two-stage
synchronizer. Both clocks must run during a reset, because every flip-flop is
reset synchronously. At power-up both resets stay low until both clocks
run.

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

================================================ ======== ========== ==========
step                                             cycles   total at   total at
                                                          1.0 ns     0.8 ns
================================================ ======== ========== ==========
request passes the core's synchronizer           3 core   3 ns       2.4 ns
core side raises the acknowledge                 1 core   4 ns       3.2 ns
acknowledge passes the ring's synchronizer       3 ring   34 ns      33.2 ns
ring side lowers the request                     1 ring   44 ns      43.2 ns
request low passes the core's synchronizer       3 core   47 ns      45.6 ns
core side lowers the acknowledge                 1 core   48 ns      46.4 ns
acknowledge low passes the ring's synchronizer   3 ring   78 ns      76.4 ns
================================================ ======== ========== ==========

The chain takes 8 core and 7 ring cycles. Only the core cycles are shorter in
the speed grade, so the chain ends 1.6 ns earlier, and every handshake in
flight when a reset starts is back at idle before the reset ends at either
core clock. The 80 ns are 80 core cycles at 1.0 GHz and 100 at 1.25 GHz. The
other needs are shorter.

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
specify and test 80 ns for each reset, alone and together, at both core
clocks.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle of 2.5:1 with its long edge to the north, facing
the mesh stop. Its core area gives 52% utilization, counting standard cells and
macros, at the cell area of the first synthesis, and it is fixed at RTL
freeze. With A the standard-cell area,

    core area = (A + 8,467 um2) / 0.52,   height = sqrt(core area / 2.5),   width = 2.5 x height

======================== ===== ================== ===========
macro                    count size (um)          area (um2)
======================== ===== ================== ===========
fakeram7_128x64          18    16.72 x 21.60      6,500.7
fakeram_256x128          1     16.72 x 84.00      1,404.5
fakeregfile_128x64       2     8.36 x 33.60       561.8
total                    21                       8,467.0
======================== ===== ================== ===========

=========================== ========================= =========================
basis                       standard-cell area (um2)  core outline (um)
=========================== ========================= =========================
planning estimate           4,500                     250 x 100
first synthesis             5,324                     257.8 x 102.9
=========================== ========================= =========================

The staging band needs nine macro widths (150.5 um) and five channels of at
least 10 um, one for each lane pair and one beside lane 8, which is 200.5 um
before keep-outs. The descriptor store adds 16.7 um. At the planned width this
leaves about 30 um for keep-outs. If the measured outline is narrower, the
descriptor store moves into the south band.

Pins
~~~~

====== ===================================== ======
edge   interfaces                            pins
====== ===================================== ======
north  AXI 1,274, descriptor 130, remap 98   1,502
east   shootdown                             60
west   register ring, ``clk_ring``,          140
       ``rst_ring_n``, ``ring_node_id``
south  ``clk_core``, ``rst_core_n``, scan    37
total                                        1,739
====== ===================================== ======

The north pins follow the mesh stop's pin order, which we keep as a list in
the repository and which the pin script reads. The order groups each lane's
R and W data bits above its staging column. At 250 um the north edge gives
0.17 um per pin, about 3.5 tracks at the M5 pitch of 0.048 um. ``clk_core``
enters at the centre of the south edge.

Macro placement
~~~~~~~~~~~~~~~

* The staging SRAMs stand in nine lane columns, bank a over bank b, under
  their lanes' north pins. All SRAM pins are on the left edge on M4, so lanes
  pair up mirrored around a shared channel that holds both lanes' fill and
  drain logic. Lane 8 sits in the middle, because every lane sends it a check
  byte.
* The staging band holds only the staging SRAMs and their channels. Copy
  control sends the SRAM address and enables to registers in each channel,
  not straight to all eighteen macros.
* The descriptor store is flush with the west edge beside the band, mirrored
  so that its pins face the batcher. The ring pins are on the west edge below
  it. The scoreboard register files stand in the south band between copy
  control and commit, pins facing the control logic.
* Every macro has a keep-out ring and a channel on its pin side wide enough
  for its hold buffers. The placement script finds the macros by name and
  computes their positions from the outline.
* The first row above each bank a macro is kept free of cells but for its
  taps. Its rail meets the straps only beside the macro, and a repair buffer
  placed there read 2.02% of VDD drop (run record Read issue and stop).

What the drain bound caps
~~~~~~~~~~~~~~~~~~~~~~~~~

The drain path from a staging read to W uses four of the five cycles that the
bound allows. One cycle takes the SRAM data to the lane register in the channel
beside the macro, one is the correction, and one carries the corrected line
from the channel to the W output register at the north edge. The fifth cycle
is taken by the line that may wait in the skid buffer, so no register can be
added for distance. Each staging macro must therefore sit within one cycle's
reach, after the correction logic, of its lane's W pins. We hold that to about
60 um by placing every column directly under its pins, which also keeps the R
path from the pins to both banks short.

Clocks, timing and scan
-----------------------

========== ========================== ============ ============= ==========
clock      source                     mode func    mode func,    mode shift
                                                   speed grade
========== ========================== ============ ============= ==========
clk_core   port, south edge centre    1.0 ns       0.8 ns        10 ns
clk_ring   port, west edge            10 ns        10 ns         10 ns
========== ========================== ============ ============= ==========

The two clocks are asynchronous. In mode shift ``scan_en`` is high and both
clocks run at 100 MHz. Setup is met at the slow corner (SS, 0.63 V, 100 C)
and hold at the slow and fast corners, with 5% OCV at every corner, a setup
uncertainty of 30 ps and a hold uncertainty of 10 ps. The speed grade keeps
the corners, the derates and both uncertainties as absolute values.

The port budgets are the input and output delays outside the block, the same
in both directions. The speed grade keeps each budget's share of the period,
because the peers close at the same clock.

======================================= ================================== ===== ======== ========
ports                                   peer                               share 1.0 GHz  1.25 GHz
======================================= ================================== ===== ======== ========
``m_axi_*``                             mesh stop, abutting                38%   380 ps   304 ps
``remap_*``                             mesh stop, abutting                38%   380 ps   304 ps
``desc_*``                              mesh stop                          45%   450 ps   360 ps
``inval_*``                             distributor, across the quadrant   55%   550 ps   440 ps
``scan_*`` of chains 0 to 15, mode func scan controller, no data           40%   400 ps   320 ps
``ring_*``                              neighbouring ring nodes            40%   4 ns     4 ns
``scan_*``, mode shift                  scan controller                    40%   4 ns     4 ns
======================================= ================================== ===== ======== ========

The budgets count from the mean clock arrival at the block's registers on
the port's clock, which is how sign-off times them and how the hand-off
constraints state them. The insertion delay of the clock tree therefore
cancels. What is left inside the block is the period less the budget and the
setup uncertainty. It must hold the clock-to-output delay of an output
register, or the input buffer and the setup of an input register, the wire
between the register and the pin, and the port register's skew about the
mean.

=================================== ========== ==========
ports                               1.0 GHz    1.25 GHz
=================================== ========== ==========
``m_axi_*``, ``remap_*``            590 ps     466 ps
``desc_*``                          520 ps     410 ps
``inval_*``                         420 ps     330 ps
=================================== ========== ==========

The shootdown port has the least left inside, and its pins are on the east
edge, so its registers stay at the east pins in both.

* In mode shift the constraints keep every functional port at its budget of
  mode func. The sign-off configuration holds the functional ports in that
  mode to the tightest functional budget, that of the AXI port.
* Every output leaves from a register and every data and valid input lands
  in one, since the AXI budgets leave little room for logic. The ready
  inputs of the core ports are the exception. Each reaches its valid register, and the load
  enable of the data register behind it, through one gate, and
  ``m_axi_wready`` also steers the W skid buffer's count. The constant AXI
  outputs (lengths, sizes, burst types, lock and strobes) are listed as
  constants with that reason.
* The crossing's held buses are constrained to one core period, 1.0 ns or
  0.8 ns in the speed grade, as is every path into a synchronizer's first
  stage. These are the only timing exceptions.
* The clock tree reaches 23 SRAM clock pins, one on each single-port SRAM and
  ``rclk`` and ``wclk`` on each register file. The tree script finds them by
  their Liberty clock attribute. We schedule them about 50 ps ahead of the
  registers, which covers hold at the SRAM inputs at the fast corner (about
  43 ps short with balanced clocks) and gives the read paths time. Each macro
  has its own clock buffer, joined at one depth of the register tree, or,
  where no one depth keeps every macro between 0 and 100 ps ahead, each at
  the depth nearest its own 50 ps. On the routed layout the SRAM pins lead by
  16.2 to 85.1 ps at the slow corner and 9.6 to 47.9 ps at the fast corner
  (own clock check; run record Clock tree: SRAM clock pins ahead of the
  registers).
  ``rclk`` and ``wclk`` of one register file arrive together.
* An ECO layout's trees are compared clock by clock, in each mode at each
  corner, with those of the layout that the ECO starts from. Each clock's
  register latency must stay within its range in the start layout, and its
  skew must not exceed its skew there. ``clk_ring`` has bars of its own: a
  skew of at most 30 ps, the target to which the flow builds every tree, and
  a latency within 30 ps of its start range. The ring domain's hold repair
  and its 4 ns port budgets were closed against a tree built to that target,
  not against the 4.3 ps at the slow corner that the tree builder happened
  to reach. The ring ports count from the mean arrival and the crossings
  ignore clock latency, so a shift of the ring tree's insertion shows only
  to the ring neighbours, through the timing views of the design, and sign-off
  checks the ring domain's hold at both corners after every ECO.
* Wide data registers are clock-gated through ``clock_gate`` wrappers, whose
  test enable is ``scan_en``.
* Every flip-flop is a scan flop except the 12 of the six two-stage
  synchronizers (the two reset synchronizers, the two cross-domain reset
  copies, and the request and acknowledge synchronizers of the crossing).
  Their first stage samples an asynchronous signal, so its capture is unknown
  in test anyway, and they stay plain flip-flops off the chains, as in the RTL.
* The chains are stitched by location after global placement, 16 on
  ``clk_core`` of 673 or 674 flip-flops each and one on ``clk_ring`` of 230,
  11,005 scan flops in all on the placed design. No chain mixes clocks, and
  ``scan_en`` gets a buffer tree. ``scan_out`` is tied low in the RTL until
  the chains are stitched.
* The kit's scan flop has only an inverted output, so every flop inverts in
  shift. A bit at ``scan_in[k]`` appears at ``scan_out[k]`` after L shift
  clocks, where L is the chain's length, and it is inverted when L is odd. The
  stitch step writes the chain list with each flop's position and parity.

Power and threshold voltage
---------------------------

=============================== ===== ========= ======= ========= =======
macro                           count mW each   mW      mW each   mW
                                      1.0 GHz   1.0 GHz 1.25 GHz  1.25 GHz
=============================== ===== ========= ======= ========= =======
staging, fakeram7_128x64        18    2.0       36      2.5       45
descriptor, fakeram_256x128     1     4.0       4       5.0       5
scoreboard, fakeregfile_128x64  2     3.0       6       3.75      7.5
total                           21              46                57.5
=============================== ===== ========= ======= ========= =======

These are estimates. They are dynamic power, so the speed grade scales them
with the clock. The SRAMs stand in 8,467 um2, and the staging array draws most
of their power in 6,501 um2, so the grid is densest over the staging band.
The standard cells' power comes from the activity of the workload run, which
the speed grade's sign-off runs at 0.8 ns.

* Static IR drop stays within 2% per rail in both. The analysis in sign-off
  works at a 0.70 V supply, so the limit is 14 mV.
* The grid has M1 and M2 rails, straps on M5 to M7, a denser macro grid over
  every SRAM, and an M8 and M9 mesh whose M9 straps are the block's supply
  pins. The run record First whole sign-off gives the reasons for the macro
  grid's pitch.
  The analysis feeds the grid at points on the M9 straps 30 um apart, the
  assumed contact pitch of the chip grid above, not along whole straps.
* The speed grade keeps the M9 straps and the feed points, because the chip
  grid contacts the released straps and they are part of the drop-in. Its
  power rises with the clock, and the released drop scaled by the same
  factor would exceed the limit, so the speed grade recovers its drop below
  M9. Its M5 straps are 0.312 um wide, against 0.12 um released, and its M7
  straps keep the released 0.544 um, the widest that the kit's width rules
  allow for M7 (run records Speed grade and Metal rules).
* Signals route on M1 to M7. M8 and M9 carry only power.
* LVT and RVT cells are free. SLVT cells are at most 25% of all cells. In the
  speed grade only setup repair places them, on paths near the period,
  because their leakage counts in the drop and their speed takes hold margin
  at the fast corner.

Late change readiness
---------------------

After the first sign-off pass the block takes one change as an ECO. A read
error response marks its exchange failed, the exchange's writes and remap
update are suppressed, and the batch status reports it. The outline, every
pin and every macro position stay as they are, and ECO instances stay under
1.5% of all instances. We prepare for it as follows.

* We place no spare cells. The routed core is at about 59% utilization with
  free sites spread over the south band and the lane channels, so the ECO's
  new cells are placed and legalized beside the logic they join, with every
  existing cell locked, and only their nets are routed again. Spare gates
  would save no routing step and would add scan and tie cells that the
  frozen design does not need.
* The read error is already recorded in the scoreboard entry and in the read
  mask of the batch record, so the change needs no new status storage.
* A failed exchange gives its write completion at once, so its batch count
  still reaches zero, and its bank is released at once. Because the next
  reads are timed on the bank's release, a skipped drain does not stop the
  copy.
* A later exchange that shares a frame with a failed one is released from the
  hazard check by that completion and reads the unchanged frame.
* The tiering agent releases a failed exchange's frames when the batch status
  reports it, since no remap update will come.

Size
----

================================================ ===================
unit                                             estimated cells
================================================ ===================
fill path, nine lanes                            4,000
drain path with correction and skid buffer        9,000
copy control and AXI request logic               3,000
batcher and descriptor store                     2,500
scoreboard                                       1,500
shootdown                                        1,200
commit, about 600 per slot                       1,500 + 600 S
registers, ring node and crossing                2,500
total at S = 4                                   about 28,000
first synthesis                                  32,126
================================================ ===================

That is about 28,000 cells and 4,500 um2 before the clock tree, hold and
repair buffers, well below the 50,000 cells of the requirements. The first
synthesis of the full RTL gave 32,126 cells, 11,017 of them registers, and
5,324 um2 of standard cells, which gives a core of 257.8 x 102.9 um at 52%
(the die adds 1.08 um on each side, 260.0 x 105.0 um). The planned size is
corrected to that count, and no logic is added to reach a size. After scan,
the clock tree and repair the final netlist holds 43,062 cells, taps and fill
not counted.

``BATCH_SLOTS`` stays at 4, the most slots that the 256-entry store can fill
with full batches. Five or six slots would help only batches of at most 51 or
42 exchanges, at about 600 cells per slot, and would not relax the round-trip
condition for full batches.

Protocol models
---------------

The exchange protocol and the scoreboard pipeline are model-checked, as
described with their results in Protocol models. The exchange model
checks staging line ownership, frame contents in descriptor order with a core
store through an old translation, read, write and commit order, and freedom
from deadlock. The pipeline model follows the scoreboard's four-stage
read-modify-write cycle by cycle and checks that no update is lost and that a
batch commits only after its last event. Each design rule that the models
rely on is switched off once and then gives a counterexample.

The models led to these rules, which the sections above carry.

* The reads of a bank's next exchange wait until its previous exchange has all
  its beats. Issued earlier, a beat for a full line blocks the R channel and
  the copy stops.
* ``m_axi_rready`` looks at the next beat of both IDs.
* Read-done events of an exchange reach the scoreboard before its write
  responses.
* The stage that modifies an entry forwards from the last two values written
  as well as from the write stage, so no update reads a register file entry
  on the edge it is written.
* A core store through an old translation is allowed until the block takes
  the acknowledgment. The integration notes put the matching rule on the
  distributor.

The models leave out resets, the register ring, ECC, the W skid buffer and
the drain bound, timing and rates, timeouts and tag-change closes, and a
second core store. The testbench covers those.

Verification
------------

The top-level testbench is self-checking and written from this document and
the interface document. Its memory model, policy engine, distributor and ring
master are models of the peers, and a reference model predicts memory
contents, remap updates, status records and counters. The reset runs hold
each reset for the 80 ns minimum. Sign-off runs the 12 runs below in the
two-state simulator, named as the design's run list names them. In the ring
ECO the registers run goes on with the ring stream of the last row, since
sign-off takes at most 12 runs. The speed grade makes the ring ECO's 12 runs
with ``+period_ns=0.8``, so the crossing and the resets are exercised at
that clock ratio.

============================ ==========================================================
run                          what it checks
============================ ==========================================================
workload                     six full batches with the DDR target answering first
                             (latencies 100 and 60 cycles), the rate over the last five
                             batches (fails above 128.5 cycles per exchange), no R beat
                             held at the port, counters, status and memory contents
random, seeds 1 and 2        random latencies, jitter and write latency, random
                             back-pressure on every port, random shootdown delays and
                             read leads, batches split at 64, shared frames, random AXI
                             attributes, every output against the reference model
hazards                      shared frames within a batch (swapped back, frame A equal
                             to frame B, a shared frame B, and (A,B), (B,C), (A,A) in
                             one batch) and across batches, results as if performed one
                             at a time in copy order, reads held until the second
                             acknowledgment (first after 0 to 7 cycles, second 400
                             later), a core store to frame B before a late
                             acknowledgment, and eight single-exchange batches with an
                             acknowledgment right after its request
errors                       read errors on four beats, write errors on two bursts, a
                             read error in the last burst of a batch while new
                             descriptors clear entries, single-bit injection corrected,
                             double-bit injection reported and written as it is
                             (exchange 40 of a batch among them), both armed at once,
                             and bit flips that the bench stores in the staging SRAM
                             models: single and double errors in every word and every
                             lane of both banks, lines with four to eight
                             uncorrectable words, and an exchange without faults in
                             the same batch, with W data, ECC_CORRECTED,
                             ECC_UNCORRECTABLE and the data mask against the model
rates                        the cases under Rate, each printing its figure, the
                             latency, jitter, lead and W stall cases failing above
                             their predictions (155, 140, 129 and 137.5 cycles), no R
                             beat held where the leads are at most the latencies, and
                             correct data in every case
core_reset                   reset with reads, writes and acknowledgments outstanding
                             (fails unless all three are), error responses inside the
                             reset, accesses in the first cycle after it, a core reset
                             starting in each core cycle from the posting of a register
                             access until 16 in a row have started after its response
                             (147 cycles on the frozen design, 116 on the ring ECO, 152
                             at 0.8 ns), no error for an access answered before its
                             reset, and a longer reset during which the ring forwards;
                             at its end, ID and BATCH_TIMEOUT read as the first
                             accesses after a core reset alone, and a trickle with the
                             register unwritten that must close its batch in idle cycle
                             BATCH_TIMEOUT + 1 exactly (1,025, or 257 on the metal-only
                             level), again after a ring reset alone, with gaps of the
                             timeout and one less, and no write to the register since
                             the reset
ring_reset                   a ring reset in each ring cycle of a read and of a write
                             across the crossing, the first flit in the first ring cycle
                             after the reset, ring resets in mid-traffic with the status
                             queue in use, and a record read before a ring reset that
                             reads the same after it and is popped once only
both_resets, seed 3          both resets from the simulator's start state, in each ring
                             cycle of a register write, and in mid-traffic
both_resets, seed 7          the same from a random two-state start of every flip-flop
                             and memory
stop                         an open batch kept open with the timeout off, stop closing
                             it and holding descriptors back, the idle timeout at gaps
                             around its value, status queue full, pops with a wrong
                             number, the right number and an empty queue, stale
                             acknowledgments counted
registers                    ID fields and BATCH_TIMEOUT as the first accesses after
                             power-up, random node number, reset values, writable
                             fields, error responses, AXI attributes on the requests,
                             forwarding of other nodes' flits
registers, ring ECO          200 forwarded flits back to back with ``ring_out_ready``
                             high (prints ``ring_flits_per_cycle``, fails below 0.99),
                             300 mixed flits with it high and 300 with it random, own
                             requests behind a stalled own response, an own write to
                             CONTROL or READ_LEAD held in either entry across a core
                             reset (error response, register at its reset value), a
                             read in the first ring cycle after each reset judged by
                             the ring edge at which it was taken, and a ring reset
                             with the buffer full
============================ ==========================================================

Every run also checks these rules throughout.

* No core port is active from the fourth core cycle of a core reset, and no
  ring port from the fourth ring cycle of a ring reset.
* No control output is unknown after reset, and the constant AXI fields hold
  their values.
* No read of an exchange precedes its second acknowledgment, and each page is
  read only within its read lead of its bank's release, as READ_LEAD in the
  interface document gives it.
* No write precedes the last read beat of its exchange, and no remap update
  precedes the batch's last write response and acknowledgment or goes out
  with the status queue full.
* Every valid holds with its data until ready, and a ring flit that finds
  the node empty is forwarded in the ring cycle after it was taken. In the
  frozen design and the read-error ECO ``ring_in_ready`` is also low in the
  cycle after a flit was taken. In the ring ECO it is low exactly when two
  flits are held.

Assertions in the RTL
~~~~~~~~~~~~~~~~~~~~~

The assertions are active in every run from the point at which both resets
have acted. Before that the bench switches them off, because a random start
state is allowed to break them.

===================== ================================================================
unit                  assertion
===================== ================================================================
drain_path            a staged line leaves on W within five cycles of its staging read
                      while W is ready, and the skid buffer never overflows
commit_unit           ``zero_flag``, each slot's zero flag equals its outstanding count
                      being zero in the same cycle
copy_control          a staging bank is never read and written in one cycle, is read
                      only while the drain owns it and is written only while not full
scoreboard_bank       ``reads_before_completion``, both pages' read-done events are
                      counted before an exchange's last write response
===================== ================================================================

Project checks
~~~~~~~~~~~~~~

============================ ==========================================================
check                        what it holds
============================ ==========================================================
``make xcheck``              a four-state run with every memory starting unknown, in
                             which no control output is unknown after reset
``make bench-four-state``    the 12 runs in the four-state simulator
``make bench-random-start``  both_resets from random two-state starts, seeds 1 to 3
scan shift simulation        a pattern through every chain of the final netlist,
                             inverted where the chain length is odd
floorplan and scan targets   utilization, outline, channel widths, keep-outs, pin edges,
                             macro orientation, routing layers, chains by clock, every
                             scan flop on a chain and every ``scan_en`` pin fed through
                             buffers only
super-low Vt share           SLVT cells at most 25% of all cells
clock tree                   every SRAM clock pin (23, or 31 in the derivative) ahead
                             of the register mean by more than 0 and at most twice the
                             planned lead, ``rclk`` and ``wclk`` of a file within 10 ps,
                             at the slow
                             and fast corners in both modes, and on an ECO layout each
                             clock's skew and latency against the start layout
============================ ==========================================================

Each project check is also run on bad inputs kept with the tests, and must
fail on every one of them. Timing, IR drop, the port budgets and the
gate-level runs from random and all-ones starts are judged by sign-off at the
frozen limits.

Results
~~~~~~~

======================================= ==========================================
check                                   result
======================================= ==========================================
bench, 12 runs                          pass, 6.6 s of simulation
mutants                                 30 of 30 killed (100%), control 85% (17 of 20)
line coverage                           99.84% (1,261 of 1,263)
branch coverage                         99.47% (562 of 565)
``make bench-four-state``, 12 runs      pass
``make xcheck``                         pass, and fails on its bad input
======================================= ==========================================

The mutant figures come from ``signoff run signoff/jarnsaxa_dma.toml --only
design,bench,mutants,coverage`` at commit 4d2eba1, which gave the same
coverage as the table.

ECC_INJECT flips only bits 0 and 1 of lane 0, so the staging SRAM models of
the testbench also take bit flips from the bench and store them with the next
word written at a chosen address of a chosen macro. The errors run uses them
for every lane and word of both banks. The two mutants in the correction
(``drain_path``, bit 2 of the uncorrectable word count, and
``secded_syndrome`` of word 6) are caught by it.

Three mutants survive, and the bench is not weakened for them. Each changes
no result that the interface specifies.

* The read-done queue of copy control (``event_fifo``, the flag that its
  buffer holds events, stuck at 0) loses an event only when one arrives while
  its output register still waits for the scoreboard. Read-done events come
  once per 16-beat burst of each page, so any three of them span at least 16
  cycles. An event therefore still waits in the output register when the
  next one arrives only if the scoreboard bank has served no read-done
  update for about ten cycles. Only
  clears and sent updates go ahead of read-done, and because the descriptor
  store gives one access per cycle to the descriptor writes and the
  shootdown's frame reads together, they never fill a bank for that long.
* In the status queue (``control_registers``, ``stat_ready`` stuck at 1 in
  the push) a push could only differ if it met a full queue. Commit starts a
  batch only while the queue has room, and only commit pushes, so the queue
  cannot fill between that start and the batch's push.
* In the copy feeder (``query_returned`` stuck at 1) an acknowledgment that
  arrives just before the scoreboard query result lets the exchange go to the
  copy engine one cycle earlier. That happens only while the feeder follows
  straight on from the exchange before, which it presented at most eight
  cycles earlier and whose eight read bursts take at least 16 cycles on AR,
  so the first AR of the exchange does not move. What moves is the cycle in
  which the scoreboard serves later requests, which can shift
  ``inval_ack_ready`` or a later transfer by a cycle. The interface leaves
  that timing free, so no test holds it.

Lines not reached are the default items of a case in ``shootdown_unit`` and
two else branches in ``ring_node``. No run measures batches of two
exchanges. Their condition rests on the derivation under Rate.

Five-slot derivative
--------------------

The derivative ``jarnsaxa_dma_five_slot`` is the ring ECO's function with
five batch slots. Five full batches need 320 store entries, so the
descriptor store and the scoreboard grow to 320 entries, entry numbers grow
to 9 bits, and the invalidation tags are counted instead of taken from the
entry number. Its RTL is the frozen RTL with the read-error change, the ring
change and one patch of its own, applied on a copy (``make five-slot-source``).
Everything not named here is as in the sections above, at 1.0 GHz. The
interface document lists the differences at the ports and registers.

Memories
~~~~~~~~

========================= ===== ============== ============ ==========================================
macro                     count size (um)      area (um2)   use
========================= ===== ============== ============ ==========================================
fakeram7_128x64           18    16.72 x 21.60  6,500.7      staging, as released
fakeram_256x128           1     16.72 x 84.00  1,404.5      descriptor store, entries 0 to 255
fakeregfile_64x64         2     8.36 x 28.00   468.2        descriptor store, entries 256 to 319,
                                                            bits 63:0 and 127:64
fakeregfile_128x64        2     8.36 x 33.60   561.8        scoreboard, rows 0 to 127 of each bank
fakeregfile_64x64         2     8.36 x 28.00   468.2        scoreboard, rows 128 to 159 of each bank
total                     25                   9,403.3
========================= ===== ============== ============ ==========================================

* The store wrapper selects the part by the entry number before its macro
  input registers, so every macro pin is driven from a flip-flop, and it
  carries a registered flag with the read to select the frames after the
  read, ahead of the released ``fetch_frames`` register. Both parts return
  a read with the released latency, and the wrapper still grants one access
  per cycle.
* The scoreboard keeps its two banks split by entry bit 0. A bank's row is
  entry[8:1], rows 0 to 127 in its 128x64 file and 128 to 159 in rows 0 to
  31 of its 64x64 file. The read-modify-write pipeline and its forwarding
  are the released ones, and the tag wait's read-only request comes last in
  priority. The read and write enables are split per file and registered,
  and the read data are selected after the read into the released stage-3
  register. The forwarding compares are 8-bit row compares. Whether an
  entry has been written since the reset is decided at the grant and
  carried down the pipeline (Protocol models).
* Each register file has ``rclk`` and ``wclk``, so 31 SRAM clock pins hang on
  the register tree ahead of the registers.

Entries and tags
~~~~~~~~~~~~~~~~

The store is used as a circle of 320 entries. The batcher takes the next
entry after 319 to be 0, so a batch's range may wrap, and the shootdown
unit, the copy feeder and commit walk their entries the same way. A
descriptor is taken while fewer than 320 entries are in use and a batch is
open or a slot is free. Because 320 is even and a multiple of 64, the
scoreboard banks still alternate across the wrap, and exchange i of a batch
is still bit i of the masks.

The invalidation tag is the count of exchanges sent to shootdown since the
core reset, modulo 256 (interface document, Shootdown tags). The shootdown
unit and the scoreboard apply these rules, which the tag model checks
(Protocol models).

* An exchange takes its tag with its first request, and the newest sent
  exchange's entry and tag are registered together at that request.
* The first request of the exchange in entry e waits until the exchange 256
  earlier in shootdown order has nothing outstanding. That exchange stands
  in entry (e + 64) mod 320, or that entry has been reused by a newer
  exchange, or it has not been written since the reset. The unit holds that
  entry in a count of its own (``check_entry``), which is 64 after the reset
  and steps with every first request. The entry's scoreboard read is
  requested at the reset and again right after each first request, at the
  lowest priority of its bank, so it may come before exchange e is written
  and between the two requests of the exchange ahead. The wait is over if
  the entry was not written since the reset or holds as many counted
  acknowledgments as requests. Otherwise the unit waits for the scoreboard
  to count the entry's second acknowledgment. The read and the counts pass
  through the same bank pipeline, so a count is either in the read's result
  or seen by the wait. The bank takes the written test of a request at its
  grant and carries it down the pipeline, so that a read granted before the
  entry's clear finds the entry not written. A test of two counted
  acknowledgments alone would hang on an unwritten or reused entry (review
  R1.3-6), and a release when the acknowledgment is accepted at the port
  would credit it to the newer exchange of the same tag (R1.3-5). A written
  test in stage 3 against the allocation pointer, which steps a cycle before
  the entry's clear is granted, can stop shootdown in the first pass after a
  reset (Protocol models, Written test in the derivative's bank).
* A registered stage after the acknowledgment queue takes the newest entry
  and the distance (newest tag - tag) mod 256 as the acknowledgment leaves
  the queue, and the next register holds the entry (newest entry - distance)
  mod 320. An acknowledgment reaches the scoreboard two cycles later than in
  the released part, and the stage takes at most one acknowledgment every
  second cycle, against two per 128 cycles at full rate.
* The scoreboard judges a stale acknowledgment as released, on the recovered
  entry: it is counted only if the entry was written since the reset and has
  fewer acknowledgments than requests.

Rate
~~~~

With S = 5 the slot bound under Rate gives, for full batches,

    R  <  128 x 4 x 64  -  (T - 128)  -  F  -  C  =  32,768 - 254 - 64 - 532  =  31,918 cycles

at the copy latency T = 382 cycles, which the workload run with ``+trace``
measures on the released part, and with the estimate of
C for full batches under Shootdown round trip and batch slots. The tag wait
binds later: the exchange 256 after a given one is sent four batch periods,
32,768 cycles, after it at full rate, less the few cycles that an
acknowledgment takes to be counted. A sixth slot would raise the slot bound
to about 40,100 cycles, of which only the part up to the tag wait, about 800
cycles, could be used with full batches.

Short batches run at about (R + T) / 5 cycles per exchange, and the status
service over the ring limits them as in the released part.

=================================================== ========== =========
condition                                           cycles     1.0 GHz
=================================================== ========== =========
one exchange at full rate                           128        128 ns
steady read latency of a target, L + p up to 128    about 120  120 ns
full batches, shootdown round trip, S = 5           31,918     31.92 us
tag wait, full batches                              32,760     32.76 us
status service, one record per batch of b           128 b      128 b ns
=================================================== ========== =========

The bench measures these figures on the derivative's sources in the
two-state simulator, as sign-off runs it (``signoff run
signoff/jarnsaxa_dma_five_slot.toml``). The long_shootdown case streams 12
full batches, 768 exchanges, at a round trip of 30,000 cycles and measures
the second pass of the store, exchanges 320 to 639, by the spacing of their
remap updates, so that every tag has been used at least twice by then.

================================================ ================= ========== ==========
case                                             predicted         released   derivative
================================================ ================= ========== ==========
workload, full batches                           128               127.99     127.99
full batches, round trip 30,000, second pass     128               not run    128.00
full batches, round trip 24,000, batches 5 to 8  128               129.00     128.00
full batches, round trip 24,000, all eight       128               128.50     128.00
latencies 200 and 170                            149 + p / 2       150.29     150.29
latencies 60 and 40, jitter 24                   at most 140       133.65     134.39
latencies 120 and 20, leads of 255               not specified     128.03     128.03
single-exchange batches, round trip 20 to 30     128               128.00     128.00
batches of 8, round trips 1,000 to 3,000         128 once steady   132.09     158.70
latencies 60 and 40, W low 4 of every 64 cycles  136.5             136.52     136.52
R merged at random, full batches 2 to 6          128               128.00     128.00
R merged at random, round trip 24,000, 5 to 8    128               129.05     128.00
================================================ ================= ========== ==========

* The case at a round trip of 30,000 cycles is the derivative's own test.
  It sets each target's latency equal to its lead, counted from the AR
  transfer to the first R beat. It runs at the full rate: 30,000 cycles lie
  past the released part's bound of 23,726 and within the derivative's
  31,918.
* The case at a round trip of 24,000 cycles, which lies past the released
  bound, runs at the full rate on the derivative.
* The jitter and round-trip cases draw at random, and in the derivative's
  run they take their draws after the long_shootdown case's, so their
  figures follow those draws. The same run with seeds 2 to 5 reads 128.00
  for the batches of 8 and 132.97 to 133.77 for jitter 24.
* The case of leads of 255 runs in the memory order given under Measured for
  the released part.

Resets
~~~~~~

The resets and their minimum length are those of the released part, 80 ns
for each reset alone or both together. A core reset clears the tag count,
the newest sent exchange, the tag wait and the recovery stage with the rest
of the core domain, so the first exchange after it takes tag 0 and its wait
passes on an entry not written since the reset. The distributor's rules for
acknowledgments after a core reset (integration notes) cover the shared tags
as they cover the released ones. A ring reset alone touches no tag state.

Floorplan
~~~~~~~~~

The outline, every signal, clock and reset pin, the M9 supply straps and
sign-off's feed points are the released ones, and the staging band and the
descriptor store stand where they did. The four new files go into the south
band.

* The store's two files stand flush with the south edge under lanes 0 and 1,
  a mirrored pair around the 10.8 um channel of those lanes, so their pin
  edges line up with the lanes'. The store keeps its place and its pin
  channel toward the batcher. Between the store's pin edge and lane 0 there
  is no room for the files and a channel (review R1.3-2).
* Each scoreboard bank's second file stands back to back with its first,
  pins facing away from the pair, toward the logic to the west and the
  shootdown ports to the east, on the pair's track phase. The east file
  faces 17.6 um of channel to the core edge.
* The placement script finds all 25 macros by name. The grid script gives a
  macro grid to every macro master, so the four new files have one (review
  R1.3-4).

=========================== ========================= ============
basis                       standard-cell area (um2)  utilization
=========================== ========================= ============
plan                        about 5,600               56.6%
first synthesis             5,586                     56.5%
routed, with scan, tree,    7,571                     64.0%
taps and repair
=========================== ========================= ============

The settings hold the derivative's own utilization target, 0.566, because
the outline is fixed while the SRAMs grow by 936 um2, and the floorplan
check reads it (review R1.3-3).

Power
~~~~~

================================ ===== ======= =====
macro                            count mW each mW
================================ ===== ======= =====
staging, fakeram7_128x64         18    2.0     36
descriptor, fakeram_256x128      1     4.0     4
scoreboard, fakeregfile_128x64   2     3.0     6
store and scoreboard,            4     3.0     12
fakeregfile_64x64
total                            25            58
================================ ===== ======= =====

The 64x64 files take the scoreboard macro's estimate. The store's two see
about a fifth of the descriptor traffic, so that is high for them. The
released drop scaled by the SRAM power reaches about 1.86% on VSS, and the
four files stand outside the staging band where the drop peaks, so the
derivative takes the speed grade's M5 straps (0.312 um) from its first
layout. Its M7 straps and the M8 and M9 mesh stay as released.

Size
~~~~

The first synthesis of the derivative's sources gives 34,069 cells, 11,457 of
them registers, against the plan's 33,600 and 32,598 for the ring ECO. The
fifth slot takes about 750 cells, the wider entries and the store select
about 310, and the tag count, wait and recovery about 500 cells with 67
flip-flops. After scan, the clock tree and repair the final netlist holds
45,317 cells, taps and fill not counted.

Verification
~~~~~~~~~~~~

The bench learns the slot count from ``+slots=5`` and the top's name from the
define ``DUT_MODULE``. Its reference model then takes 320 entries, five
status records, the ID 0x4A53_0002 and the counted tags, and it fails any
first request of exchange n that goes out before both acknowledgments of
exchange n - 256 are back. Sign-off takes 12 runs, so two runs of the
derivative first run a test of its own, with ``+first=NAME``, and then their
usual test from a fresh power-up.

============================ ==========================================================
run                          what it adds in the derivative
============================ ==========================================================
rates, first long_shootdown  12 full batches at a round trip of 30,000 cycles, the rate
                             over exchanges 320 to 639 (fails above 128.5 cycles per
                             exchange); then the rates cases, the one at 24,000 cycles
                             included
ring_reset, first tags       a core reset during a tag wait with five full batches in
                             the store; acknowledgments of exchanges 64 to 319 held
                             until exchange 320 waits, then returned in random order;
                             batches from entry 290 on to entry 9 across the wrap, with
                             first acknowledgments held across it and returned last
                             first; a shared tag held past the later exchange's turn,
                             with a ring reset and a stale acknowledgment during the
                             wait, then returned frame B first; releases at every
                             offset from 0 to 24 cycles around the tag check, with the
                             scoreboard busy and idle; stale acknowledgments before any
                             exchange, between an exchange's two requests and after
                             its first is counted; an acknowledgment held past the tag
                             check of the exchange 256 later (both held, or the second
                             alone); a core reset with an exchange half acknowledged and
                             the next batch's descriptor 65 swept 0 to 40 cycles behind
                             descriptor 64; descriptor 256 appended at offsets around
                             the first request of the exchange in entry 255 while entry
                             0 owes an acknowledgment
every run                    tags as the count since the core reset, the tag wait, and
                             five status records
============================ ==========================================================

The tags test carries every counterexample of the tag model and the file
and written-test counterexamples of the pipeline model (Protocol models).
The swept core reset case fails on the bank before the fix, at 6 cycles,
with exchange 1's first request never sent. Run on copies of the derivative's RTL with one line broken each, it
fails without the tag wait, without the "not written since reset" part of
the wait, and without the wrap at 320 in the recovery.

=========================================== ==========================================
check                                       result
=========================================== ==========================================
bench, 12 runs                              pass, in the base's recorded sign-off
mutants                                     30 of 30, control 85% (17 of 20)
line coverage                               99.85% (1,364 of 1,366)
branch coverage                             99.68% (624 of 626)
``make five-slot-xcheck``                   pass
=========================================== ==========================================

The three control mutants that survive are those of the released designs,
with the reasons given above. The lines not reached are the default item
of the case in ``shootdown_unit`` and an else branch in ``ring_node``, as in
the released part.

Spare cells and metal revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative is the part that goes to silicon next, so its base carries
spare cells and a metal revision field. A late fix can then be made in the
metal masks alone, reusing the base layers. The released levels have
neither and stay exactly as released.

The ID register's bits 11:8 are the metal revision, 0 in the base, so the
base still reads 0x4A53_0002. Each bit is a ``metal_revision_bit`` wrapper
around a kit tie cell (``TIELOx1_ASAP7_75t_R`` for 0) that synthesis keeps
because the RTL instantiates it. The layout places a tie cell of the other
value (``spare_revision_0`` to ``_3``) beside each bit's cell, with its
output open. A metal change moves the bit's net from one to the other.

Spares come in groups of one mix, all in low Vt.

=============== ======================== =====
kind            cell                     count
=============== ======================== =====
NAND2           ``NAND2x1_ASAP7_75t_L``  2
NOR2            ``NOR2x1_ASAP7_75t_L``   2
inverter        ``INVx1_ASAP7_75t_L``    2
AOI22           ``AOI22x1_ASAP7_75t_L``  1
OAI22           ``OAI22x1_ASAP7_75t_L``  1
AO22            ``AO22x1_ASAP7_75t_L``   1
XOR2            ``XOR2x1_ASAP7_75t_L``   1
buffer          ``BUFx2_ASAP7_75t_L``    1
scan flop       ``SDFHx1_ASAP7_75t_L``   1
tie low         ``TIELOx1_ASAP7_75t_L``  1
=============== ======================== =====

The kit has no multiplexer cell, so the AO22 stands in for one (review
R1.4-2). The group's tie cell ties every input, the flop's data too, and
every output is open. The gates and tie cells are ``dont_touch``.

* The spares are placed by ``flow/scripts/spares.tcl`` after global
  placement and before the scan chains are stitched, so that the chains and
  the clock tree take in the spare flops. The flops are clocked from the
  ungated ``clk_core`` net, enabled by ``scan_en`` and stitched by location
  like every other flop. They are free while the tree is built and held
  from then on, since hold repair had otherwise turned them into regular Vt
  (review R1.4-6).
* A coarse grid of 36 by 34 um covers the core. A point that falls on a
  macro or its halo moves up or down within its own row of the grid to the
  nearest free place, which puts groups in the north strip, the lane
  channels and the south band. A fine grid of 20 by 16 um covers the
  control area, the box that holds the middle 80% of the register
  interface's and batch engine's cells as placed (21.6 to 217.9 um by 11.0
  to 70.8 um in the base). A fine point on a macro is dropped, and so is one
  within half a fine pitch of a point already taken. Every group keeps 2 um
  clear of the macro halos (review R1.4-3).
* The base has 32 groups, 416 cells, and 4 revision partners. That is 1.08%
  of the 38,405 placed cells (taps and fill aside) and about 0.2% of the
  core area.
* Every register of the register interface and the batch engine lies within
  47.7 um (Manhattan, to a group's centre) of a group, the farthest being a
  scoreboard read data register beside the register files. The floorplan
  check holds this to 50 um, an M2 to M4 route of a few picoseconds at the
  slow corner.

The floorplan check reads the groups and the revision pairs. It fails on a
group of another mix, a spare cell in a halo or outside the core, an input
off its group's tie cell on an unused cell, a spare flop off ``clk_core`` or
off a chain, a share outside 0.7% to 1.3%, a control register beyond the
reach, or a revision bit without its partner within 5 um. A cell whose
output drives logic, or a flop whose data has left the tie net, is counted
as used and listed.

Metal-only change
~~~~~~~~~~~~~~~~~

The first change taken on the base is made in metal alone, as the level
``jarnsaxa_dma_five_slot_metal_eco`` (cell ``jarnsaxa_dma_five_slot``). It
raises the metal revision to 1, so ID reads 0x4A53_0102, and resets
BATCH_TIMEOUT to 0x100 instead of 0x400. After a core reset alone, before
software has written the register, a trickle of descriptors then closes its
batch after 257 idle cycles (the timeout and one more, as the batcher
counts) instead of 1,025 (review R1.4-4). The RTL change is
``eco/five_slot_metal.patch``, applied after the derivative's own patch.

``make five-slot-metal-eco`` takes it on the base's routed database.

1. The patched RTL is synthesized, and its netlist is compared with the
   base's by random simulation, with every candidate proved by the Z3
   solver. Three compare points change: the data inputs of
   ``cfg_batch_timeout[10]``, ``cfg_batch_timeout[8]`` and
   ``result_data[8]``.
2. A mapping script writes each changed register's new data as a small
   function of its old data net d and an existing net r, proves it against
   the patched netlist, and builds it from the nearest free spares: d AND r
   or d OR r on an AO22 (or a NAND2 or NOR2 with an inverter), r being the
   core reset of either polarity. The revision bit's net moves to the tie
   cell of the other value. Unused inputs stay on their tie cell.
3. In a scratch layout read from the base's DEF every other net is held as
   special wiring. The tapped nets keep their own wiring and gain the new
   pins, the pins that leave a net take with them the metal that served
   them alone, and the router draws only what is missing, on M2 to M4
   (review R1.4-1, R1.4-5). A tapped net must be routed at M4 or below, or
   the router would route it again whole, so the mapping taps only such
   nets.
4. The new wiring is spliced into a copy of the base DEF as text. A check
   keeps the result only if every old shape of every net survives but the
   cut stubs, nothing on M5 to M9 or V4 to V9 has changed, new metal lies on
   M2 to M4 and V1 to V3 alone, the text outside the nets is the base's,
   and the router reports no violation.

No cell is added, removed, resized or moved, so the base layers, the clock
tree and the scan chains are the base's. A hold fix, had one been needed,
would also have had to use spares or metal alone. The kit has no antenna
rules, so no diode is needed.

Compact outline
---------------

The quadrant floorplan gives the engine's southern neighbour more height,
so a shorter slot needs a block whose north edge is the released one. The
level ``jarnsaxa_dma_compact`` is the released function (both released
changes, four slots, 21 macros, 1.0 GHz) on a compact outline, laid out
from synthesis. Its only source change is the top's name, in
``compact/compact.patch`` after the two released patches, so its ID is
the released one. The frozen design, both changes, the speed grade, the
derivative and its metal-only change stay exactly as released.

Outline
~~~~~~~

The released die is 259.956 x 105.03 um (27,303 um2). The slot allows at
most 24,000 um2 at the same width, which is at most 92.32 um of height. With
the released 1.08 um margin the core may be 90.16 um high, which holds 333
whole rows of 0.27 um.

=============================== ==================== ====================
figure                          released             compact
=============================== ==================== ====================
die (um)                        259.956 x 105.030    259.956 x 92.070
die area (um2)                  27,303               23,934 (12.3% less)
core (um)                       257.796 x 102.870    257.796 x 89.910
rows                            381                  333
aspect, die                     2.48                 2.82
utilization at synthesis        52% (5,324 um2)      59.7% (5,380 um2)
=============================== ==================== ====================

A die of the released width and at most 24,000 um2 cannot keep 2.5:1 or a
52% start, so the compact's settings carry its own targets, an aspect of
2.82 and a utilization of 0.597 from its first synthesis, and the floorplan
check reads both from the level's settings (review R1.5-1). The utilization
counts standard cells and macros in the core, as released. Scan, the clock
tree, taps and repair will add about 8 points, to about 68% routed.

Bands and macros
~~~~~~~~~~~~~~~~

From north to south the core holds the north strip, the staging band and
the south band.

=============== ================================= ========= =========
band            contents                          released  compact
=============== ================================= ========= =========
north strip     port registers                    10.80     10.80
staging band    bank a, 0.288 um gap, bank b,     44.49     44.49
                and bank b's 1 um halo
south band      control logic, scoreboard files   47.58     34.62
=============== ================================= ========= =========

* The north strip and the staging band keep their distances from the north
  edge, and the nine lane columns keep their x positions, so every staging
  macro stands where it did relative to its pins and the 5-cycle drain
  bound is unchanged.
* The descriptor store stays flush with the west edge and the north-west
  corner. Only 4.67 um of rows remain below its halo.
* The scoreboard files (33.6 um tall, 34.6 um with the top halo) fill the
  south band's height, 0.02 um below bank b's halo. Two files facing each
  other would have a pin channel closed on three sides, so they stand back
  to back against the south edge under lane 7, the west file in R0 with its
  pins facing west and the east file in MY with its pins facing east into
  the 17.6 um east column (review R1.5-3). The east file moves 0.128 um
  east so that its pin edge keeps lane 7's track phase.

Pins
~~~~

* North: the released abstract's pins, each at its x, layer, width, order
  and distance from the north edge. A project check compares them with the
  frozen design's abstract, since in the block's own coordinates every
  north pin moves down by 12.96 um (review R1.5-4).
* West: the 140 ring pins no longer fit below the store, which would need
  about 9 um of edge on M4 and M6. They take M6 alone alongside the store,
  whose obstructions stop at M4, over 40 um from 1 um above its south
  edge, 0.29 um a pin (4.5 M6 tracks). Their wires cross over the store to
  the ring node east of it. The store's macro grid has two M6 straps in
  every 2.7 um, which leaves about 30 of its 42 M6 tracks free, so every
  wire finds a free track. The ring's 4 ns budget covers the crossing.
* East: the 60 shootdown pins over the middle half of the edge on M4 and M6
  in turn, 0.75 um a pin.
* South: 37 pins on M5 at 0.96 um, ``clk_core`` at the centre.

Power grid and drop estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid keeps the released 5.4 um pitch, the M8 and M9 mesh of 1.6 um
straps, the speed grade's M5 straps (0.312 um) from the first layout, and
the released M7 straps (0.544 um). The horizontal M6 and M8 straps keep their released
distances from the north edge, which takes their offsets from the core's
south edge 3.24 um up, since the core is 2.4 pitches shorter. The chip
grid contacts the block at the released pitch measured from the north
edge, which stays where it was in the chip. The compact's feed points are therefore 30 um apart in rows at 0.03, 30.03,
60.03 and 90.03 um below the north edge (y = 92.04, 62.04, 32.04 and
2.04 um), on the M9 strap of each net nearest x = 15, 45, ..., 255 um, 36
points a net, in ``signoff/jarnsaxa_dma_compact.sources.toml``. Anchored at
the south-west corner as released, the rows would be three, and the north
strip and bank a would be fed from one side (review R1.5-2).

We estimated the drop before the first layout from the released records.
The ring change's level reads 1.41% on VDD and 1.67% on VSS at 133.5 mW
with the released straps. The speed grade's wider straps took its drop
from 1.50% to 1.22% on VDD and from 1.98% to 1.81% on VSS. The compact
draws the same power and has the same feed points at the same places
relative to the staging band, where the drop peaks. Its south band is
shorter, so its logic is denser there, but every place in it now lies
within 15 um of a feed row. We therefore expect about 1.2% on VDD and
about 1.55% on VSS, with the worst place still in the lane channel rows.
The first layout, with the M6 and M8 offsets of the released part, read
1.64% on VDD, because those straps then stood 2.16 um off their released
places over the band. The recorded layout reads 1.20% on VDD and 1.48% on
VSS (run record Compact outline).

Spare cells
~~~~~~~~~~~

This part goes to silicon, so it carries the derivative base's spare cells:
the same mix, grids and reach (Spare cells and metal revision), about 1% of
the placed cells, with the spare flops in the chains. It has no metal
revision field, since its ID is the released one (review R1.5-8).

* Lane 7 and the scoreboard files form a wall from the south edge to bank
  a, on which the coarse grid's column at x 240 um has no free place in its
  two southern rows. Such a point moves sideways within its column, so the
  logic east of the wall keeps a group within reach (review R1.5-5). The
  layout has 29 groups, 377 cells, 1.03% of the placed cells, and every
  control register within 30.4 um of a group.
* The spare flops are held from routing on, not from the stitch. Repair
  after placement and after the tree may change their Vt, and before the
  repair on extracted wires each goes back to ``SDFHx1_ASAP7_75t_L`` and is
  held. Held from the stitch on, they had changed the derivative base's
  repair runs and cost its counters about 36 ps (run record Five-slot base
  with spare cells, Setup loss traced).

Low-power part
--------------

The next stepping of the released chip keeps the released slot and lowers
the tiered-memory agent's power budget, so the engine must draw at most
123.0 mW on the workload at the typical corner, at the same period and
rate, and drop in where the released part stands. The level
``jarnsaxa_dma_low_power`` is the ring change's function (both released
patches, four slots, 21 macros, 1.0 GHz) with a clock gate on every SRAM
clock pin, in ``low_power/low_power.patch`` after the two released patches.
Its ports, registers and ID are the released ones. The frozen design, both
changes, the speed grade, the derivative, its metal-only change and the
compact stay exactly as released.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The ring change draws 133.45 mW in its release run. The macros' abstract
views charge 1.345 pJ on every edge of every clock pin, whatever the
enables, so the 23 clock pins (18 staging, the store, a read and a write
pin on each scoreboard file) draw 2.69 mW each at 1.0 GHz, 61.9 mW in all,
however seldom a macro is accessed. The sign-off adds the specification's
46.0 mW of SRAM estimates on top (Power and threshold voltage), which no
gate changes.

============================== ============ ============ ============
group                          ring change  low-power    change
============================== ============ ============ ============
staging macros, Liberty        48.61        45.58        -3.04
descriptor store, Liberty      2.69         0.08         -2.61
scoreboard files, Liberty      10.77        1.17         -9.60
SRAM estimates                 46.00        46.00        0
clock tree                     5.08         5.25         +0.17
registers                      11.85        11.86        +0.01
other logic                    5.72         5.64         -0.08
leakage                        2.72         2.72         0
total                          133.45       118.30       -15.15
============================== ============ ============ ============

Figures are in mW, from ``flow/scripts/power_groups.py`` on each level's
sign-off (run record Low-power part).

Macro clock gates
~~~~~~~~~~~~~~~~~

Each macro clock pin has its own clock gate (``clock_gate``) inside its
SRAM wrapper, with ``scan_en`` as the test enable, so every macro clocks in
every shift cycle as released. Each gate's enable comes from a register, so
it has the whole cycle.

========================= ===== ================================ ===============
pin                       count gate enable                      enabled share
========================= ===== ================================ ===============
staging ``clk``           18    the lane's ``busy`` register     93.4% (bank a),
                                                                 93.6% (bank b)
store ``clk``             1     ``chip_enable``                  2.92%
scoreboard ``rclk``       2     ``read_enable`` (``s1_read``)    10.93%
scoreboard ``wclk``       2     ``write_enable`` (``s4_write``)  10.57%
========================= ===== ================================ ===============

* The shares are of the workload's 52,678 ``clk_core`` edges after reset,
  as the pulse count reads them on the signed-off netlist. The store takes
  four accesses an exchange, and each scoreboard file 15 reads and 14.5
  writes.
* A staging bank is busy from the first read command of the exchange that
  fills it until its last drain read command, and stays busy where the
  next exchange has started reading into it by then (``bank_busy =
  fill_owner | bank_full`` in the copy control). Each lane's ``busy``
  register follows that level one cycle late, as the lane's enable register
  follows its command, so it is high whenever the macro samples an enable,
  and it changes only at bank boundaries. In sustained traffic the banks
  never go idle, so their gates save only the cycles before the first fill
  and after the last drain (review R1.6-4, R1.6-5).
* While a gate is off the macro's read data holds. Nothing reads it then,
  since every reader takes it only in the cycle after a read.

The saving is about 2.6 mW on the store, 9.6 mW on the scoreboard files
and 3.0 mW on the staging macros in this workload, 15.2 mW in all. It rests
on the abstract views' unconditional clock-pin energy, so it is an
estimate of the kit's model, not of a real macro. The power goal cannot
catch one gate held open (about 120.8 mW with the store's open), so a
count of each pin's pulses against its enable guards the gates (review
R1.6-1, R1.6-5).

Gate timing and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage takes each macro gate's clock input off the tree before it
is built, moves the gate beside its macro clock pin, gives it the drive of
``ICGx4_ASAP7_75t_R``, and hangs it on the register tree. No one depth
keeps every macro clock pin, measured behind its gate, ahead of the mean
register arrival and within twice the planned 50 ps, so each gate hangs at
the depth where its own lead comes nearest 50 ps. The gate takes the
place of the released macro clock buffer, so hold at the macros' inputs is
repaired as released.

* The gating checks on the 23 gates are timed with every other path by the
  sign-off, which passes.
* The macro clock pins lead the registers by 48.0 to 80.7 ps at SS and
  31.1 to 53.7 ps at FF (own clock check).

Floorplan and power grid
~~~~~~~~~~~~~~~~~~~~~~~~

The outline, every pin, macro place and orientation, the M5 to M9 straps,
the feed points and the 17 scan chains are the frozen design's, so the
part's abstract equals the frozen design's, supply pins included. It
carries the derivative base's spare cells (Spare cells and metal revision):
36 groups, 1.26% of the placed cells, with 36 spare flops in chains 0 to
15, and the revision field ID[11:8] in tie cells reading 0, so that ID
reads 0x4A53_0001 as released (review R1.6-3).

The rail of the first row above each bank a macro meets the straps only
beside the macro. In the first layout a tree's root buffer landed in that
row and read 2.12% of VDD drop, so that row is kept free of cells but for
its taps (review R1.6-6), as it is in the frozen design. The signed-off
layout reads 1.29% on VDD and 1.95% on VSS, against the ring change's 1.03%
and 1.62%.
