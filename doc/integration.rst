Integration notes
=================

One ``jarnsaxa_dma`` sits in each mesh quadrant beside the CXL root ports. It
abuts the mesh stop on its north edge, which carries its AXI4 manager port and
the policy engine's descriptor and remap ports. The invalidation distributor
connects on the east edge and the register ring on the west edge. The ports,
formats and registers are in the interface document and the figures in the
specification. These notes list what the surroundings must provide.

Clocks and resets
-----------------

============ ================ ====================================================
port         edge             requirement
============ ================ ====================================================
clk_core     south, centre    1.0 GHz
clk_ring     west             100 MHz, asynchronous to ``clk_core``
rst_core_n   south            active low, asynchronous, at least 80 ns
rst_ring_n   west             active low, asynchronous, at least 80 ns
============ ================ ====================================================

* Both resets may be asserted and released at any time relative to the
  clocks. They are synchronized inside the block.
* Both clocks must run while either reset is low, because the block resets
  synchronously. At power-up both resets are held low for at least 80 ns
  after both clocks have started.
* The two resets are independent. A ring reset leaves the copy running, and a
  core reset leaves the ring running.
* ``ring_node_id`` is a strap. It may change only while ``rst_ring_n`` is low.

The core reset and the interface peers
--------------------------------------

AXI and the valid/ready ports cannot abandon a transfer on one side only, so
``rst_core_n`` must also reset the block's partners on the core clock: the
mesh stop's AXI port, the policy engine's descriptor and remap ports and the
distributor's port. After a core reset these peers must do the following.

* Keep their ready outputs low (``m_axi_arready``, ``m_axi_awready``,
  ``m_axi_wready`` and ``inval_req_ready``) until every transaction that they
  accepted before the reset has finished.
* Keep their response valid outputs low (``m_axi_rvalid``, ``m_axi_bvalid``
  and ``inval_ack_valid``) for those transactions, and discard their
  responses. The block never sees a response to a transfer it issued before
  the reset.
* The block itself discards an acknowledgment whose tag has no request
  outstanding and counts it in STALE_ACKS. It cannot detect an old
  acknowledgment whose tag is waiting again, so this is a check and not a
  replacement for the rule above.

A core reset abandons every exchange that has not had its remap update. Writes
of such an exchange may have reached memory, so both of its frames hold
undefined data afterwards and the tiering agent must treat them as lost. A
core reset is therefore meant for recovery. For a controlled stop, software
sets CONTROL.stop, waits for STATUS.idle and pops the remaining status.

Translations and frames
-----------------------

The block copies a page only after both of its invalidations have been
acknowledged, and it commits the new mapping only through the remap update.
The tiering agent and the distributor keep these rules.

* The distributor acknowledges a request only when no core can use the
  translation any more and every store made through it will be seen by a
  later read of the frame.
* From submitting an exchange until its remap update, the tiering agent
  creates no new translation to either frame. Old translations may be used
  until their invalidation is acknowledged.
* A frame is released for new use when its remap update arrives. After the
  late change, an exchange that failed gets no remap update, and its frames
  are released when the batch status that reports it is read.
* Exchanges that share a frame may be submitted together. The block orders
  them as described in the interface document.

Batch status
------------

Software must read and pop the batch status. The queue holds ``BATCH_SLOTS``
records, and a batch waits for a free record before it sends its remap
updates. If status is not popped, commit stops, and the descriptor port then
fills and stops too.

1. Read BSTAT_HEAD. If bit 31 is clear, the queue is empty.
2. If bit 23 or bit 25 is set, read the read and data masks of the same
   record.
3. Write the record's sequence number (bits 29:26) to BSTAT_POP.

Reads have no side effect, and a pop with a sequence number that is no longer
at the head does nothing. A step whose ring response was lost can therefore be
repeated. Only one agent may pop the queue.

Read lead and the rate
----------------------

The block reaches one exchange per 128 cycles only when the read latency is
matched by the read leads.

* Set READ_LEAD[7:0] to the minimum read latency of the CXL target (page A)
  and READ_LEAD[15:8] to that of the DDR target (page B), measured as the
  interface document defines it.
* The rate then holds under the latency, jitter and shootdown round-trip
  conditions that the specification derives under Rate. Short batches and
  long round trips lower it, and so do latencies near or above 128 cycles.
* A lead above the actual latency makes ``m_axi_rready`` fall while a bank is
  still draining. The data stay correct and only the rate drops.
* The AXI target must take one W beat per cycle, and R data of one ID must
  return in order as AXI4 requires. Beats of IDs 0 and 1 may interleave.
* The policy engine must supply at least one descriptor per 128 cycles and
  take the remap updates as they come.
* Software must serve the batch status at least as fast as batches commit,
  one record per 128 b cycles for batches of b exchanges. With short batches
  this, and not the copy, sets the rate.

The other registers have usable reset values, so only READ_LEAD normally needs
setting.

Register ring
-------------

The node takes one flit at most every second ring cycle, flits that it only
forwards included (interface document, Register ring). A ring through the
block therefore carries at most 50 million flits a second, and other nodes'
traffic should be planned for that.

Pins
----

====== ================================================== ======
edge   signals                                            pins
====== ================================================== ======
north  ``m_axi_*``, ``desc_*``, ``remap_*``               1,502
east   ``inval_req_*``, ``inval_ack_*``                   60
west   ``ring_*``, ``clk_ring``, ``rst_ring_n``           140
south  ``clk_core``, ``rst_core_n``, ``scan_*``           37
====== ================================================== ======

The north pins follow the mesh stop's pin order, which the repository keeps
as a list beside the pin script. The supply pins are the M9 straps of the
block's power mesh. The chip grid must contact them at 30 um spacing or
closer, because the IR-drop analysis assumes that pitch.

Scan
----

============ ===== =======================================================
port         width use
============ ===== =======================================================
scan_en      1     high in mode shift only, also the clock gates' test enable
scan_in      17    chain inputs, 0 to 15 on ``clk_core`` and 16 on ``clk_ring``
scan_out     17    chain outputs
============ ===== =======================================================

In mode shift both clocks run at 100 MHz. The chains are stitched in the
layout, so ``scan_out`` is driven only in the final netlist.

The chain lengths, the inversion of odd-length chains and the synchronizer
flip-flops left off the chains are given in the specification under Clocks,
timing and scan. Patterns are built from the chain list that the layout flow
writes, which gives each flop's chain, position and parity.
