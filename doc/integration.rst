Integration notes
=================

One ``jarnsaxa_dma`` sits in each mesh quadrant beside the CXL root ports. It
abuts the mesh stop on its north edge, which carries its AXI4 manager port and
the policy engine's descriptor and remap ports. The invalidation distributor
connects on the east edge and the register ring on the west edge. The ports,
formats and registers are in the interface document and the figures in the
specification. These notes list what the surroundings must provide.

The speed grade, ``jarnsaxa_dma_fast``, runs ``clk_core`` at 1.25 GHz and
carries the read-error and ring-rate changes. It drops in where the 1.0 GHz
block stands, with the same outline, pins and M9 supply straps. Where its
needs differ, each section gives both.

The five-slot derivative, ``jarnsaxa_dma_five_slot``, runs at 1.0 GHz with
both changes, five batch slots and a 320-entry descriptor store. It drops in
the same way. It differs in its ID value, its status queue of five records,
its invalidation tags and its shootdown window, as its section gives.

The compact outline, ``jarnsaxa_dma_compact``, is the ring ECO's function
on a die 12.96 um shorter. It does not drop in where the released outline
stands. Its north edge and every north pin are the released ones, but its
south, east and west edges, its M9 straps and its feed points differ, as
the last section gives.

Clocks and resets
-----------------

============ ================ ====================================================
port         edge             requirement
============ ================ ====================================================
clk_core     south, centre    1.0 GHz, or 1.25 GHz for the speed grade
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
  interface document defines it. The leads count core cycles, so on the
  speed grade a latency in time takes a quarter more of them (a 60 ns target
  is a lead of 75). BATCH_TIMEOUT counts core cycles too.
* A lead above the actual latency makes ``m_axi_rready`` fall while a bank is
  still draining. The data stay correct and only the rate drops.
* The AXI target must take one W beat per cycle, and R data of one ID must
  return in order as AXI4 requires. Beats of IDs 0 and 1 may interleave.

The surroundings must then keep up as below. The conditions are those that
the specification derives under Rate. They count core cycles, and the
memory, the distributor and the software on the ring answer in time, so on
the speed grade each leaves a fifth less time.

=============================================== ============ ========= ==========
condition                                       cycles       1.0 GHz   1.25 GHz
=============================================== ============ ========= ==========
one exchange (descriptor in, remap update out)  128          128 ns    102.4 ns
steady read latency of each memory target       about 120    120 ns    96 ns
shootdown round trip, exchange of a full batch  under 23,726 23.73 us  18.98 us
status service, one record per batch of b       128 b        128 b ns  102.4 b ns
=============================================== ============ ========= ==========

* A memory whose steady latency lies between 96 and 120 ns keeps the 1.0 GHz
  block at full rate but not the speed grade. Latencies near or above the
  bound, jitter, short batches and longer round trips lower the rate.
* The round-trip window is 24,576 cycles less the copy latency beyond one
  exchange, the time to receive a batch and its commit time (specification,
  Rate). The workload measures the copy latency at 382 cycles with read
  latencies of 100 and 60 cycles. A slower memory lengthens the copy latency
  and shortens the window.
* The status service runs over the 100 MHz ring, which is no faster on the
  speed grade. With short batches it, and not the copy, sets the rate.

The other registers have usable reset values, so only READ_LEAD normally needs
setting.

Register ring
-------------

In the frozen design and the late change the node takes one flit at most
every second ring cycle, flits that it only forwards included (interface
document, Register ring). A ring through either of them therefore carries at
most 50 million flits a second, and other nodes' traffic should be planned
for that.

The ring ECO (``jarnsaxa_dma_ring_eco``) takes one flit in every ring cycle
while ``ring_out_ready`` is high, 100 million flits a second. The ring
around it sees the following.

* The previous node may send flits back to back, and ``ring_in_ready`` stays
  high through such a stream. It falls when the node will hold two flits,
  for example while the next node holds ``ring_out_ready`` low or an own
  request is crossing into the core domain, and during a ring reset.
* Flits behind an access to this node wait until its response has left, as
  they do in the other designs. Accesses to this node are performed one at a
  time in ring order.
* ``ring_out_ready`` now also steers the two buffer entries and the
  ``ring_in_ready`` register, so it loads more gates inside the block. Its
  budget and driver in the constraints are those of every ring port, and its
  pin capacitance is in the ring ECO's Liberty views.
* Pins, layers, positions, outline, macros and supply straps are those of
  the other designs. The constraints do not change, so the hand-off SDC of
  each mode and corner carries the same budgets.

The speed grade has the ring ECO's node and behaves as above at the ring
port.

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
block's power mesh. Both are given in detail under Hand-off.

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

The chains and their lengths are listed under Hand-off. Patterns are built
from the chain list that the layout flow writes, which gives each flop's
chain, position and parity.

Hand-off
--------

RTL freeze is at commit efe3524. The outline that 52% utilization gave at
the first synthesis is frozen with it: die 259.956 x 105.030 um, core
257.796 x 102.870 um (26,519.5 um2). After the freeze an RTL change needs a
reason from a report, a review or a failing test, named in its commit
message.

We hand over the frozen design, the late change and the ring ECO as three
sets of views with the same outline, pins and macros. The figures in this
section come from the frozen database that make rebuilt at commit ea597eb,
whose flow inputs are those of the signed-off commit 45e4cb3. Its final DEF is
identical to the one on which the whole sign-off passed (run record Whole
sign-off after the grid changes), and the clean-checkout sign-off of 45e4cb3
gave the same figures. The late change's figures come from its ECO layout
(run record ECO: sign-off) and ``make eco-clock-latency`` on it. Figures
of the ring ECO are in the run record of the ring ECO.

Views
~~~~~

``make views`` writes the frozen design's views into ``build/flow/views``,
``make eco-views`` writes the same set from the ECO database into
``build/eco/views``, and ``make ring-eco-views`` writes it from the ring
ECO database into ``build/ring_eco/views``. The later levels have targets
of their own, listed in the table below. Each set has the following views.

* GDS, the routed layout merged with the kit's cell layouts.
* The netlist, without fill and tap cells, which have no function.
* SPEF from one extraction. The kit has one set of extraction rules, which
  serves every corner.
* An abstract LEF of the outline, pins and blockages.
* Liberty at the slow, typical and fast corners, each written in a session
  of its own from constraints without input drivers.
* The SDC of modes func and shift at the slow, typical and fast corners,
  six files. Each is written by OpenSTA from the views' netlist and SPEF
  after the flow's constraints are read, with every reference register and
  number resolved and nothing sourced. Read back in a bare timer session,
  each gives the flow's slack at every port (run record Hand-off views).

The abstract and the three Liberty files are small and are read first, so
they are committed under ``views/``, one folder for each design
(``views/jarnsaxa_dma/``, ``views/jarnsaxa_dma_eco/``,
``views/jarnsaxa_dma_ring_eco/``, ``views/jarnsaxa_dma_fast/``,
``views/jarnsaxa_dma_five_slot/``,
``views/jarnsaxa_dma_five_slot_metal_eco/``,
``views/jarnsaxa_dma_compact/`` and ``views/jarnsaxa_dma_low_power/``), and
each sign-off proves them equal to
the ones just built. The read-back reads the hand-off constraints back in a
bare timer and compares every port's slack with the flow's. The comparison
holds a level's abstract to the outline and pins of another.

==================== =================================== ============================================================
level                views into                          read-back and abstract comparison
==================== =================================== ============================================================
frozen design        ``make views``                      ``make check-views``
                     ``build/flow/views``
late change          ``make eco-views``                  ``make check-eco-views``, and ``make compare-abstracts``
                     ``build/eco/views``                 against the frozen design's abstract
ring ECO             ``make ring-eco-views``             ``make check-ring-eco-views``, and ``make ring-eco-signoff``
                     ``build/ring_eco/views``            against the late change's abstract
speed grade          ``make fast-views``                 ``make fast-signoff``, and ``make compare-fast-abstract``
                     ``build/fast/views``                against the frozen design's, supply pins included
five-slot derivative ``make five-slot-views``            ``make five-slot-signoff``, and
                     ``build/five_slot/views``           ``make compare-five-slot-abstract`` against the frozen
                                                         design's, supply pins included
metal-only change    ``make five-slot-metal-eco-views``  ``make five-slot-metal-eco-signoff``, and
                     ``build/five_slot_metal_eco/views`` ``make compare-five-slot-metal-eco-abstract`` against the
                                                         derivative's, supply pins included
compact outline      ``make compact-views``              ``make compact-checks`` holds its north pins to the frozen
                     ``build/compact/views``             abstract
low-power part       ``make low-power-views``            ``make low-power-signoff``, and ``make compare-low-power-abstract``
                     ``build/low_power/views``           against the frozen design's, supply pins included
==================== =================================== ============================================================

The derivative's views and the metal-only change's are both named after
their cell, ``jarnsaxa_dma_five_slot``.

Repository
~~~~~~~~~~

The repository that we hand over holds the following folders.

================ =====================================================================================
folder           contents
================ =====================================================================================
``rtl/``         SystemVerilog, one module per file
``tb/``          reference model, top-level testbench, peer models, macro models
``model/``       Murphi protocol models
``flow/``        constraints by mode, flow settings, one script per layout stage, the mesh
                 stop's port order
``fast/``        the speed grade's settings, constraints, sources list and make targets
``five_slot/``   the derivative's RTL patch, settings (spare plan included), constraints,
                 sources list and make targets
``compact/``     the compact outline's patch (the top's name), settings, sources list and make targets
``low_power/``   the low-power part's patch (macro clock gates, revision field), settings, sources
                 list, make targets, the pulse count and the gates' property proofs
``tools/``       tool commands, the synthesis script, equivalence and simulation recipes
``checks/``      the project's own checks that the sign-off command does not make
``signoff/``     the sign-off configurations of the eight designs, the locked limits, the feed
                 points and the ECOs' frozen tables
``tests/cases/`` bad inputs that each own check must reject
``eco/``         the late changes: their patches on a copy of the sources, the cone matching,
                 the ECO layout stage, and the metal-only stage (mapping onto spares, held
                 routing, splice and check)
``views/``       committed abstracts and Liberty of the eight designs, generated by the views
                 targets above
``runs/``        the table of layout runs and a record of each run that decided something
``doc/``         the documents below and the layout pictures
================ =====================================================================================

It holds these documents.

=========================== ================================================================================
document                    contents
=========================== ================================================================================
``doc/specification.rst``   the specification: function, rate and its conditions, resets, floorplan, clocks,
                            power, size, test plan
``doc/interface.rst``       ports, formats, registers, and the outcome wherever requests meet
``doc/integration.rst``     these notes: what the surroundings must provide, and the hand-off
``doc/design_review.rst``   review findings, their fixes and the tests that cover them
``doc/protocol_models.rst`` the Murphi models of the exchange protocol, the scoreboard pipeline and the
                            derivative's tags
``doc/eco.rst``             the late changes: a read error fails its exchange, the ring node at one flit per
                            ring cycle, and the derivative's metal-only change
``tools/README.rst``        which tool runs each step, with versions
=========================== ================================================================================

The layout pictures are ``doc/layout.png`` for the frozen design, and
``doc/layout_fast.png``, ``doc/layout_five_slot.png``,
``doc/layout_five_slot_metal_eco.png`` and ``doc/layout_compact.png`` for the
speed grade, the derivative's base, its metal-only change and the compact
outline, described with the levels below.

Pins by edge
~~~~~~~~~~~~

Every signal pin is 0.24 um long at the die edge. The north pins alternate
between M5 and M7 and follow the mesh stop's order from west to east, with
the bits of each field from the most significant down, as the order lists
them. The east and west pins alternate between M4 and M6 from south to
north, bit 0 first. The south pins are on M5. Positions are pin centres, in
um from the die's south-west corner (die 259.956 x 105.030 um).

====== ========== ================================================================== =========== ===============
edge   order      pins                                                               layers      position (um)
====== ========== ================================================================== =========== ===============
north  1-130      ``desc_valid``, ``desc_ready``, ``desc_data[127:0]``               M5, M7      x 1.16-16.66
north  131-213    AR channel, ``m_axi_arvalid`` to ``m_axi_arqos[3:0]``              M5, M7      x 16.76-26.60
north  214-296    AW channel, ``m_axi_awvalid`` to ``m_axi_awqos[3:0]``              M5, M7      x 26.70-36.56
north  297-808    data lanes 0 to 3, each ``m_axi_rdata`` then ``m_axi_wdata``       M5, M7      x 36.68-125.01
north  809-875    ``m_axi_wvalid``, ``m_axi_wready``, ``m_axi_wlast``,               M5, M7      x 125.29-152.41
                  ``m_axi_wstrb[63:0]``
north  876-1387   data lanes 4 to 7, each ``m_axi_rdata`` then ``m_axi_wdata``       M5, M7      x 152.70-241.04
north  1388-1404  R and B control, ``m_axi_rvalid`` to ``m_axi_bresp[1:0]``          M5, M7      x 241.16-243.66
north  1405-1502  ``remap_valid``, ``remap_ready``, ``remap_data[95:0]``             M5, M7      x 243.79-258.78
east   1-10       ``inval_ack_data[0:7]``, ``inval_ack_ready``, ``inval_ack_valid``  M4, M6      y 27.23-34.96
east   11-60      ``inval_req_data[0:47]``, ``inval_req_ready``, ``inval_req_valid`` M4, M6      y 35.82-77.78
west   1-2        ``clk_ring``, ``rst_ring_n``                                       M4, M6      y 1.16-1.30
west   3-68       ``ring_in_data[0:63]``, ``ring_in_ready``, ``ring_in_valid``       M4, M6      y 1.40-9.55
west   69-74      ``ring_node_id[0:5]``                                              M4, M6      y 9.71-10.32
west   75-140     ``ring_out_data[0:63]``, ``ring_out_ready``, ``ring_out_valid``    M4, M6      y 10.48-18.64
south  1-17       ``scan_in[0:16]``                                                  M5          x 112.72-128.08
south  18-20      ``rst_core_n``, ``clk_core``, ``scan_en``                          M5          x 129.04-130.96
south  21-37      ``scan_out[0:16]``                                                 M5          x 131.92-147.28
====== ========== ================================================================== =========== ===============

Each data lane k holds ``m_axi_rdata[64k+63:64k]`` and then
``m_axi_wdata[64k+63:64k]``, 128 pins over about 22 um above the staging
column of lane k. ``clk_core`` is at x 130.00 um, the centre of the south
edge.

Supply straps
~~~~~~~~~~~~~

The supply pins are the M9 straps, which run over the full height of the
die. The M8 straps below them are not pins.

===== ========== ======= ============= ============================== =========================
layer direction  width   pitch per net straps                         position of the centres
===== ========== ======= ============= ============================== =========================
M9    vertical   1.6 um  5.4 um        VDD 47, VSS 48                 VDD x 5.78-254.18,
                                                                      VSS x 3.08-256.88
M8    horizontal 1.6 um  5.4 um        VDD 19, VSS 19                 VDD y 5.78-102.98,
                                                                      VSS y 3.08-100.28
===== ========== ======= ============= ============================== =========================

VDD and VSS alternate, 2.7 um apart. Below the mesh the core grid has straps
of 0.544 um on M7, 0.288 um on M6 and 0.12 um on M5 at the same pitch, and
rails on M1 and M2. Every SRAM has a grid of its own at half the pitch, joined
to M8.

The static IR-drop analysis feeds each net at 36 points on its M9 straps. The
points stand on a 30 um lattice (x at 15, 45 and so on to 255 um, y at 15,
45, 75 and 105 um), each moved to the nearest strap of its net. The chip grid
must therefore contact the M9 straps at 30 um or closer in both directions.
With ideal supplies at those points the block drops 1.40% on VDD (9.8 mV) and
1.67% on VSS (11.7 mV) against its 2% (second whole sign-off). These are the
block's own drops. The drop of the chip grid to the contacts adds to them and
must come out of the chip's share of the budget.

The speed grade has the same M9 straps and its sign-off feeds it at the same
36 points, so one chip grid serves both parts. It draws more power at its
faster clock, and it recovers the drop below M9, inside the block, against
the same 2%.

Clock latency and skew
~~~~~~~~~~~~~~~~~~~~~~

Each clock enters at its pin and has its own tree in the block. We measured
the latency from the clock pin to every register clock pin with
``make clock-latency`` (the measuring script of commit a63f473), on the
routed database with the final extracted parasitics and the functional
constraints, one corner in each session. The latency of a pin is taken
midway between its early and late arrival, with the sign-off's 5% derates,
and counts from the clock pin, driven as the constraints drive it
(BUFx4_ASAP7_75t_R). Skew is the spread of that latency over the registers
of one clock. Mode shift uses the same trees.

======== ========== ========= ==================== ======= ===== ================
corner   clock      registers latency (ps)         mean    skew  early to late
======== ========== ========= ==================== ======= ===== ================
slow     clk_core   10,781    244.6 to 271.3       253.7   26.7  226.9 to 293.6
slow     clk_ring   236       79.5 to 83.8         82.8    4.3   73.9 to 90.8
typical  clk_core   10,781    176.6 to 197.5       184.4   20.9  164.4 to 212.3
typical  clk_ring   236       58.5 to 61.1         60.3    2.6   54.1 to 66.1
fast     clk_core   10,781    138.2 to 157.4       145.4   19.2  128.9 to 169.0
fast     clk_ring   236       46.3 to 48.7         47.8    2.4   42.9 to 52.5
======== ========== ========= ==================== ======= ===== ================

The 23 SRAM clock pins on ``clk_core`` are clocked ahead of the registers on
purpose and are left out of the skew. They lead the register mean by 22.7 to
46.1 ps at the slow corner and 14.2 to 27.3 ps at the fast corner. The mean
latencies agree with the sign-off's clock figures (253.5, 184.6 and 145.7 ps
for ``clk_core``, 82.3, 60.0 and 47.6 ps for ``clk_ring``) within 0.5 ps.

Port budgets
~~~~~~~~~~~~

The budgets are the share of the period that the specification gives to the
outside of the block. They count from the mean latency of the block's
registers on the port's clock (table above), not from the clock pin. The
top must clock each peer so that its registers see the edge at that mean
latency, or take the difference out of the peer's share. In the hand-off
constraints of each corner, each budget names that corner's register
nearest the mean latency. On the speed grade each budget keeps its share of
the 0.8 ns period.

=============== ============================= ========== =========== =========== ========= ======================= ============
interface       ports                         clock      outside max outside max outside   input driver            output load
                                                         1.0 GHz     1.25 GHz    min
=============== ============================= ========== =========== =========== ========= ======================= ============
AXI manager     ``m_axi_*``                   clk_core   380 ps      304 ps      0         BUFx4_ASAP7_75t_R       4 fF
remap           ``remap_*``                   clk_core   380 ps      304 ps      0         BUFx4_ASAP7_75t_R       4 fF
descriptor      ``desc_*``                    clk_core   450 ps      360 ps      0         BUFx4_ASAP7_75t_R       6 fF
shootdown       ``inval_*``                   clk_core   550 ps      440 ps      0         BUFx4_ASAP7_75t_R       10 fF
register ring   ``ring_*``, ``ring_node_id``  clk_ring   4 ns        4 ns        0         BUFx4_ASAP7_75t_R       10 fF
scan, func      chains 0 to 15                clk_core   400 ps      320 ps      0         BUFx4_ASAP7_75t_R       10 fF
scan, func      chain 16                      clk_ring   4 ns        4 ns        0         BUFx4_ASAP7_75t_R       10 fF
scan, shift     ``scan_*``                    both       4 ns        4 ns        0         BUFx4_ASAP7_75t_R       10 fF
=============== ============================= ========== =========== =========== ========= ======================= ============

* The same value applies to the input and the output delay of an interface.
  The minimum of 0 means that hold is checked with no delay outside the
  block.
* In mode shift both clocks run at 10 ns and every functional port keeps the
  budget of mode func, on either part.
* ``rst_core_n`` and ``rst_ring_n`` are asynchronous. Their paths to the
  synchronizers are bounded to one core period (1.0 ns, or 0.8 ns on the
  speed grade) and have no hold check, so the top needs no timing on them
  beyond the minimum length below.
* On the speed grade the shootdown ports meet 440 ps with 104.6 ps (inputs)
  and 114.0 ps (outputs) to spare at the slow corner (run record Speed
  grade). The route to the distributor across the quadrant does not get
  faster with the clock, so a distributor that needs more than 440 ps must
  agree a larger budget with the block, which is then signed off against it.
* The registers on the port paths lie within 17.2 ps of the mean latency on
  ``clk_core`` and 1.0 ps on ``clk_ring`` at the slow corner, against the
  sign-off's 50 ps and 500 ps (second whole sign-off).

Resets
~~~~~~

Both resets are asynchronous and active low, and both clocks must run
during either of them. The peers on ``clk_core`` share ``rst_core_n`` and
keep the rules under The core reset and the interface peers above. The ring
master and the neighbouring ring nodes share ``rst_ring_n``. A ring reset
lowers ``ring_out_valid`` without a transfer and drops the flits held in the
node, up to two in the frozen design and the late change and up to four in
the ring ECO (two entries, the output register and an own request in the
crossing), so the nodes on either side must be reset with it. In
short, a peer keeps its ready low until the transactions that it accepted
before the reset have finished, and returns no response or acknowledgment
for them.

============================= ================================================ ================================================
item                          ``rst_core_n``                                   ``rst_ring_n``
============================= ================================================ ================================================
minimum low time              80 ns (8 ring cycles), alone or with the other   80 ns (8 ring cycles), alone or with the other
domain in reset               from the third ``clk_core`` edge after the fall  from the third ``clk_ring`` edge after the fall
                              to the second or third edge after the rise       to the second or third edge after the rise
ports quiet                   from the fourth ``clk_core`` edge after the      ``ring_in_ready`` and ``ring_out_valid`` low
                              fall, ``desc_ready``, ``inval_ack_ready``,       while the domain is in reset
                              ``m_axi_rready``, ``m_axi_bready`` and every
                              core valid output low
first transfer after the rise presented from the first core cycle, accepted    presented from the first ring cycle, taken by
                              by the fourth ``clk_core`` edge                  the fourth ``clk_ring`` edge
the other domain              the ring forwards flits and answers node         the core keeps copying and committing, and
                              accesses with errors, and performs them from     keeps its registers, counters and status queue
                              the fourth ``clk_ring`` edge after the rise
============================= ================================================ ================================================

The 80 ns cover the longest chain that a reset must clear, a register
handshake that a core reset catches just after its request (78 ns, and
76.4 ns on the speed grade, given in the specification under Resets). The
speed grade needs the same 80 ns.

Scan chains
~~~~~~~~~~~

The block has 17 chains of 11,005 scan flops, stitched by location in the
layout. In mode shift ``scan_en`` is high and both clocks run at 100 MHz.
Every flop inverts in shift, so a chain of odd length inverts its data. The
12 flops of the six two-stage synchronizers are plain flops off the chains.

===== ========= ====== ==========
chain clock     flops  inverting
===== ========= ====== ==========
0     clk_core  673    yes
1     clk_core  673    yes
2     clk_core  674    no
3     clk_core  673    yes
4     clk_core  674    no
5     clk_core  673    yes
6     clk_core  674    no
7     clk_core  673    yes
8     clk_core  673    yes
9     clk_core  674    no
10    clk_core  673    yes
11    clk_core  674    no
12    clk_core  673    yes
13    clk_core  674    no
14    clk_core  673    yes
15    clk_core  674    no
16    clk_ring  230    no
===== ========= ====== ==========

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The lengths come from
the chain list of the frozen layout. The late change put its 19 flops into
chains 0 to 15, which then hold 674 or 675 flops each, and the ring ECO put
its 68 into chain 16. Every chain's length and inversion in each design:

===== ========= ============ ============ ============
chain clock     frozen       late change  ring ECO
===== ========= ============ ============ ============
0     clk_core  673, yes     674, no      674, no
1     clk_core  673, yes     675, yes     675, yes
2     clk_core  674, no      674, no      674, no
3     clk_core  673, yes     675, yes     675, yes
4     clk_core  674, no      674, no      674, no
5     clk_core  673, yes     675, yes     675, yes
6     clk_core  674, no      674, no      674, no
7     clk_core  673, yes     675, yes     675, yes
8     clk_core  673, yes     675, yes     675, yes
9     clk_core  674, no      675, yes     675, yes
10    clk_core  673, yes     675, yes     675, yes
11    clk_core  674, no      675, yes     675, yes
12    clk_core  673, yes     675, yes     675, yes
13    clk_core  674, no      674, no      674, no
14    clk_core  673, yes     675, yes     675, yes
15    clk_core  674, no      674, no      674, no
16    clk_ring  230, no      230, no      298, no
===== ========= ============ ============ ============

SRAM power
~~~~~~~~~~

The specification plans the static IR drop with estimates of the SRAM power.
The sign-off's power check measures the block on the bench's sustained
workload, in mode func at the typical corner, and gives 133.2 mW (second
whole sign-off, repeated by the clean-checkout sign-off). Its SRAM figure of
110.8 mW is the power that each macro's Liberty view gives for the workload's
activity, with the specification's estimate added on top. The IR-drop
analysis carries both.

================================ ===== ============= ========== ================ =========== ============
macro                            count estimate each estimates  Liberty each     Liberty     sign-off
                                       (mW)          (mW)       (mW)             (mW)        (mW)
================================ ===== ============= ========== ================ =========== ============
staging, fakeram7_128x64         18    2.0           36.0       2.82 to 2.84     50.9        86.9
descriptor, fakeram_256x128      1     4.0           4.0        2.82             2.8         6.8
scoreboard, fakeregfile_128x64   2     3.0           6.0        5.51             11.0        17.0
all SRAMs                        21                  46.0                        64.8        110.8
standard cells                                                                   22.4        22.4
block                                                                            87.2        133.2
================================ ===== ============= ========== ================ =========== ============

* Against the estimates, Liberty gives about 41% more for a staging macro,
  84% more for a scoreboard file and 30% less for the descriptor store.
* The macros' Liberty views are abstract models with a typical corner only,
  so their figures are estimates as well. For the chip's power budget the
  sign-off figure of 133.2 mW is the safe one.
* The standard cells' 22.4 mW are 5.0 mW of clock tree, 11.8 mW of
  registers and 5.6 mW of logic.

The speed grade's sign-off measures it the same way, with the workload run at
0.8 ns and the SRAM estimates scaled by the clock (specification, Power and
threshold voltage).

Frozen design and late change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The late change (Late changes, Read error fails the exchange) keeps the
outline, every pin and every macro where they are, and adds no register to
the register map. What differs is what the ports and registers show for an
exchange with a read error.

The change is a patch on a copy of the sources, ``eco/rresp_failure.patch``,
and a scripted stage that copies the changed cones into the signed-off
layout. Every cell of the frozen layout stays where it was too, and 434
cells were added, 1.01% of the frozen design's 42,962 (run record ECO:
sign-off). This database stays the ECO database of the requirements.

==================================== ========================================== ==========================================
item                                 frozen design                              late change
==================================== ========================================== ==========================================
outline, pins, layers, positions     as above                                   unchanged, held by the ECO sign-off's
and macros                                                                      frozen comparison, and the two abstracts
                                                                                agree (``make compare-abstracts``)
register addresses, fields, resets   as in the interface document               unchanged
exchange with an R beat other than   both frames written as any exchange,       failed, with no AW burst or W beat for
OKAY                                 remap update sent                          either frame and both frames unchanged
remap update of a failed exchange    sent                                       none, and the other exchanges of the batch
                                                                                keep descriptor order
EXCHANGES                            counts the exchange                        does not count it
READ_ERRORS                          one count per beat with an error           unchanged
BSTAT_HEAD[23], read mask            some exchange had a read error, and which  the same bits, now meaning that the
                                                                                exchange failed
BSTAT_HEAD[24], [25], data mask      as its writes and staging give             clear for the failed exchange
frames of an exchange                released by its remap update               released by its remap update, or when
                                                                                the record is read if it failed
batch whose exchanges all fail       no exchange fails                          sends no remap update, pushes its record
scan chains                          the 17 chains above                        19 more flops, chains 0 to 15 of 674 or
                                                                                675 flops, chain 16 unchanged
clock latency and skew, slow         ``clk_core`` 244.6 to 271.3 ps, mean       ``clk_core`` 245.5 to 272.4 ps, mean
                                     253.7, skew 26.7                           254.2, skew 26.9, ``clk_ring`` unchanged
clock latency and skew, typical      mean 184.4, skew 20.9                      mean 184.8, skew 20.8
and fast                             mean 145.4, skew 19.2                      mean 145.7, skew 19.2
port register skew, slow             17.2 ps                                    17.3 ps
workload power, IR drop              133.2 mW, 1.67%                            133.3 mW, 1.67%
==================================== ========================================== ==========================================

The invalidation requests and acknowledgments and every read of a failed
exchange are as in the frozen design.

Late change and ring ECO
~~~~~~~~~~~~~~~~~~~~~~~~

The ring ECO (Late changes, Ring node at one flit per ring cycle) is built on
the late change's routed database and keeps its function. It differs only
at the ring port and in scan chain 16.

The change lets the register ring node take one flit in every ring cycle
instead of every second one. Its patch, ``eco/ring_rate.patch``, goes on the
copy after the late change's, and the same stage copies its cones in, with
the late change's routed database, netlist and chain list as its start. The
outline, every pin and every macro and cell of the late change's layout
stay where they were. It added 368 cells and resized none, 0.85% of the late
change's 43,174. With the late change's 434, the two changes add 802 cells
to the frozen layout, 1.87% of 42,962 (run record Ring ECO: layouts and
sign-off).

==================================== ========================================== ==========================================
item                                 late change                                ring ECO
==================================== ========================================== ==========================================
outline, pins, layers, positions     as above                                   unchanged, held by the ring ECO
and macros                                                                      sign-off's frozen comparison with the
                                                                                late change's final layout
register addresses, fields, resets   as in the interface document               unchanged
exchanges, remap updates, status     as under Frozen design and late change     unchanged
flits taken, ``ring_out_ready``      one every second ring cycle                one every ring cycle
high
flits behind an own request          not accepted until its response has been   accepted until the buffer is full, and
                                     sent                                       sent after the response
own request waiting in the node      cannot occur                               answered with an error and never
at a core reset                                                                 performed
scan chains                          chains 0 to 15 of 674 or 675 flops,        chains 0 to 15 unchanged, chain 16
                                     chain 16 of 230                            of 298 flops
``clk_ring`` latency and skew, slow  79.5 to 83.8 ps, skew 4.3 ps               84.9 to 99.3 ps, skew 14.3 ps
``clk_ring`` latency and skew,       46.3 to 48.7 ps, skew 2.4 ps               49.3 to 59.9 ps, skew 10.6 ps
fast
``clk_core`` latency and skew        as above                                   unchanged
==================================== ========================================== ==========================================

The chain list of the ring ECO's layout gives the length of chain 16 and
every flop's position in it.

Ring ECO and speed grade
~~~~~~~~~~~~~~~~~~~~~~~~

The speed grade (``jarnsaxa_dma_fast``) has the function of the ring ECO,
laid out from synthesis for 1.25 GHz on the same outline. Its clock figures
come from ``make clock-latency`` on its routed database, measured as above.

The speed grade runs ``clk_core`` at 0.8 ns at the same corner, with the port
budgets scaled to the period. The same stage scripts lay it out with its own
settings (``fast/``): the released outline, super-low Vt cells for setup
repair alone (0.9% of its cells), and wider M5 straps under the released
M7 straps and M8 and M9 mesh, which keep its static drop at the faster
clock under the 2% limit. Its timing reports called for no RTL change. Its abstract matches the
frozen design's outline and every pin, the supply straps included, so it
drops in where the released block stands (run record Speed grade at
1.25 GHz). Its layout picture, ``doc/layout_fast.png``, is drawn as the
released one.

==================================== ========================================== ==========================================
item                                 ring ECO                                   speed grade
==================================== ========================================== ==========================================
outline, pins, layers, positions     as above                                   the same outline, pins and M9 straps
                                                                                (``make compare-fast-abstract``); the
                                                                                macros stand where the frozen design's do
function, registers, ring port       as under Late change and ring ECO          unchanged
``clk_core``                         1.0 GHz                                    1.25 GHz, with the budgets of Port budgets
scan chains                          chains 0 to 15 of 674 or 675 flops,        chains 0 to 15 of 674 or 675 flops,
                                     chain 16 of 298                            chain 16 of 298, stitched anew
``clk_core`` latency and skew, slow  as under Frozen design and late change     261.2 to 282.0 ps, mean 270.8, skew 20.9
``clk_core`` latency and skew,       as under Frozen design and late change     mean 196.2, skew 18.9
typical and fast                                                                mean 154.5, skew 19.2
SRAM clock lead, slow                as the frozen design                       16.5 to 58.1 ps
``clk_ring`` latency and skew, slow  84.9 to 99.3 ps, skew 14.3 ps              86.4 to 93.7 ps, skew 7.3 ps
``clk_ring`` latency and skew,       49.3 to 59.9 ps, skew 10.6 ps              47.7 to 57.3 ps, skew 9.5 ps
fast
workload power, IR drop              133.5 mW, VDD 1.41%, VSS 1.67%             166.0 mW, VDD 1.49%, VSS 1.82%
==================================== ========================================== ==========================================

The speed grade's own chain list gives each flop's chain and position,
which differ from the released levels' since its layout is new.

Ring ECO, five-slot derivative and its metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative (``jarnsaxa_dma_five_slot``) has the function of the ring ECO
with five batch slots, laid out from synthesis at 1.0 GHz on the same
outline, and its base carries spare cells and a metal revision field. The
metal-only change is the same cell after a change in metal alone on that
base. Their clock figures come from the project's clock check on each
routed database with the extracted parasitics (``make five-slot-checks``,
``make five-slot-metal-eco-checks``).

The derivative has a 320-entry descriptor store and scoreboard, and counts
its invalidation tags in shootdown order, so that full batches keep one
exchange per 128 cycles up to a shootdown round trip of 31,918 cycles
(31.92 us) instead of 23,726. Its own patch, ``five_slot/five_slot.patch``,
goes on the copy after both released ones. It is laid out with its own
settings (``five_slot/``): the released outline, pins, M9 straps and feed
points, the store's two new 64x64 register files under lanes 0 and 1, the
scoreboard's two behind the released pair, and the speed grade's M5
straps. Its tags were model-checked before its shootdown RTL changed
(Protocol models), and its bench measures 128.00 cycles per exchange for 12
full batches at a 30,000-cycle round trip over the store's second pass (run
record Five-slot derivative). The protocol models follow the derivative's
scoreboard bank and its tag wait as the RTL performs it. The pipeline model
found a hang in the derivative's first pass after a core reset, which the
patch fixes.

The base carries 32 spare groups, 416 cells or 1.08% of the placed cells,
on a grid over the core and a finer one over the control logic. A group
holds two NAND2, two NOR2, two inverters, an AOI22, an OAI22, an AO22, an
XOR2, a buffer and a scan flop, in low Vt, with a tie cell that ties every
input. The metal revision field, ID[11:8], is made of kit tie cells, each
with a tie cell of the other value beside it.

The metal-only change is the base's first change after tape-out. It raises
the revision to 1 (ID 0x4A53_0102) and resets BATCH_TIMEOUT to 0x100.
``make five-slot-metal-eco`` maps it onto one spare group and a revision
pair of the routed base and routes only the new branches, on M2 to M4, with
every other net held. No cell is added, removed, resized or moved, and M5
to M9 with their vias are the base's (run record Metal-only change on the
five-slot base).

The base's layout picture, ``doc/layout_five_slot.png``, shows its four new
register files in the south band and its spare groups outlined in red. In
``doc/layout_five_slot_metal_eco.png`` the spare cells that the metal-only
change took are outlined in blue.

============================== ============================ ============================ ============================
item                           ring ECO                     five-slot derivative (base)  metal-only change
============================== ============================ ============================ ============================
cell                           ``jarnsaxa_dma``             ``jarnsaxa_dma_five_slot``   ``jarnsaxa_dma_five_slot``
outline, pins, layers          as above                     the same outline, pins and   the base's, every cell
                                                            M9 straps                    and M5 to M9 unchanged
macros                         21                           25: four 64x64 register      as the base
                                                            files in the south band
ID register                    0x4A53_0001                  0x4A53_0002                  0x4A53_0102
BATCH_TIMEOUT after reset      0x0000_0400                  0x0000_0400                  0x0000_0100
batch slots, status records    4                            5; STATUS[2] full at 5,      as the base
                                                            STATUS[6:4] 0 to 5
descriptor store               256 entries                  320 entries, in a circle     as the base
invalidation tag               the entry number             the count of exchanges       as the base
                                                            sent since the core reset,
                                                            modulo 256
reuse of a tag                 after the batch's commit     once both acknowledgments    as the base
                                                            of the exchange 256 earlier
                                                            are counted
acknowledgment to scoreboard   as released                  two cycles later, at most    as the base
                                                            one every second cycle
full batches keep the rate up  a round trip of 23,726       31,918 cycles, 31.92 us      as the base
to                             cycles, 23.73 us
spare cells                    none                         32 groups, 416 cells         three cells of group 20
                                                                                         and one revision pair used
``clk_core`` latency and       as under Frozen design and   263.0 to 304.0 ps, mean      as the base (the tree is
skew, slow                     late change                  283.6, skew 41.0             the base's)
``clk_core`` latency and       as under Frozen design and   142.6 to 174.6 ps, mean      as the base
skew, fast                     late change                  160.1, skew 32.0
SRAM clock lead, slow          as the frozen design         27.3 to 92.8 ps              as the base
``clk_ring`` latency and       84.9 to 99.3 ps, skew        96.8 to 105.7 ps, skew       as the base
skew, slow                     14.3 ps                      8.9 ps
``clk_ring`` latency and       49.3 to 59.9 ps, skew        53.7 to 64.6 ps, skew        as the base
skew, fast                     10.6 ps                      11.0 ps
scan chains                    chains 0 to 15 of 674 or     chains 0 to 15 of 698 or     the base's
                               675 flops, chain 16 of 298   699 flops (spare flops
                                                            included), chain 16 of 298
workload power, IR drop        133.5 mW, VDD 1.41%,         168.0 mW, VDD 1.55%,         168.0 mW, VDD 1.55%,
                               VSS 1.67%                    VSS 1.65%                    VSS 1.65%
============================== ============================ ============================ ============================

* The distributor's rules after a core reset (The core reset and the
  interface peers) cover the counted tags as they cover the entry numbers.
  The count starts from 0 after the core reset, so an acknowledgment left
  over from before it could match a new request, which the block cannot
  detect.
* An acknowledgment held back by the distributor holds its own batch's
  commit and the requests of the exchange 256 later. With full batches that
  binds only past the slot bound, at a round trip of about 32,760 cycles.
* The derivative's power rises with the four register files' estimates
  (58 mW of SRAM estimates against 46 mW) and with its larger logic.
* Software that relies on BATCH_TIMEOUT's reset value sees a batch close
  after 257 idle cycles on the metal-only level and after 1,025 on every
  other. Software that writes the register after each core reset sees only
  the ID differ.
* The spare flops are in chains 0 to 15 like every other core flop, so the
  chain lists of the derivative name them (``spare_<n>_flop``). They
  capture 0 in a capture cycle.

Ring ECO, compact outline and low-power part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact outline (``jarnsaxa_dma_compact``) has the function, ports,
registers and ID of the ring ECO, laid out from synthesis at 1.0 GHz on a
die of the released width and 92.07 um height. It fits a slot whose north
edge abuts the mesh stop where the released one does, and whose southern
neighbour takes the 12.96 um that it gives up. It is not a drop-in for the
released outline: the chip floorplan, the chip grid's contacts on the
south part of the block and the routes to the east, west and south pins
must be made for it. Its clock figures come from the project's clock check
on its routed database with the extracted parasitics (``make
compact-checks``).

Its die is 259.956 x 92.07 um, 23,934 um2 against the released 27,303 um2,
and its only source change is the top's name (``compact/compact.patch``).
Its settings (``compact/``) keep the north strip, the staging band and every
north pin at their released distances from the north edge, stand the
scoreboard files back to back against the south edge, and put the 140 ring
pins on M6 beside the descriptor store. They keep the horizontal straps and
the feed points where the chip grid has them relative to the north edge,
and carry the derivative's spare cells. A check holds each north pin to the
frozen abstract (run record Compact outline). Its layout picture,
``doc/layout_compact.png``, shows the scoreboard files back to back under
lane 7 and the spare groups in red.

The low-power part (``jarnsaxa_dma_low_power``) has the function, ports,
registers and ID of the ring ECO, with a clock gate on every SRAM clock
pin, laid out from synthesis on the released outline. It drops in where
the released part stands: its abstract equals the frozen design's, supply
pins included, and its feed points, straps, pins and macro places are the
released ones. It draws 118.3 mW on the workload against the ring ECO's
133.45 mW. Its settings (``low_power/``) carry the derivative base's spare
cells and revision field and keep the row above each bank a macro free of
cells. Its layout picture, ``doc/layout_low_power.png``, outlines the 23
macro clock gates in green and the spare groups in red.

The two parts serve different chips (review R1.6-2). The low-power part is
for the next stepping of the released chip, which keeps the released slot
and lowers the agent's power budget. The compact is for the derivative chip
with the shorter slot, whose budget is unchanged. Neither meets both a slot
of 92.32 um and a budget of 123.0 mW, and the gating patch can be put on
the compact later as a job of its own.

============================== ================================ ================================ ================================
item                           ring ECO                         compact outline                  low-power part
============================== ================================ ================================ ================================
cell                           ``jarnsaxa_dma``                 ``jarnsaxa_dma_compact``         ``jarnsaxa_dma_low_power``
chip and slot                  the released chip and slot       the derivative chip, a slot of   the released chip's next
                                                                at most 24,000 um2               stepping, the released slot
die                            259.956 x 105.030 um             259.956 x 92.070 um, 12.3% less  259.956 x 105.030 um
                                                                area
north edge                     as under Pins by edge            the same pins at the same x,     as released
                                                                layer, width, order and distance
                                                                from the north edge
east pins, M4 and M6           y 27.23 to 77.78                 y 23.92 to 68.11, 0.75 um a pin  as released
west pins                      M4 and M6, y 1.16 to 18.64,      M6 only, y 7.89 to 47.63, beside as released
                               below the store                  the store
south pins, M5                 x 112.72 to 147.28               the same x, ``clk_core`` at      as released
                                                                130.00
M9 straps                      VDD 47, VSS 48, full height      the same x and width, 92.07 um   as released
                                                                long
M8 straps                      VDD y 5.78 to 102.98             VDD y 9.02 to 90.02, the same    as released
                                                                distances from the north edge
feed points                    rows at 15, 45, 75, 105 um       rows at 2.04, 32.04, 62.04,      as released
                                                                92.04 um, the same distances
                                                                from the north edge
macros                         21                               21, the scoreboard files back to 21 as released, each clock pin
                                                                back under lane 7                behind its own gate
ID register                    0x4A53_0001                      0x4A53_0001                      0x4A53_0001, revision field
                                                                                                 ID[11:8] reading 0
spare cells                    none                             29 groups, the derivative's mix  36 groups, the derivative's mix
scan chains                    chains 0 to 15 of 674 or 675     chains 0 to 15 of 676 or 677     chains 0 to 15 of 678 flops (36
                               flops, chain 16 of 298           flops (29 spare flops among      spare flops among them), chain
                                                                them), chain 16 of 298           16 of 298
``clk_core`` tree, slow        as under Frozen design and late  257.2 to 286.9 ps, mean 269.8,   268.9 to 307.5 ps, mean 289.9,
                               change                           skew 29.7                        skew 38.6
``clk_core`` tree, fast        as under Frozen design and late  145.8 to 167.1 ps, mean 154.1,   152.2 to 178.4 ps, mean 165.4,
                               change                           skew 21.3                        skew 26.3
SRAM clock lead, slow          as the frozen design             30.5 to 71.3 ps (15.5 to 37.5 at 45.2 to 80.7 ps behind the gates
                                                                FF)                              (29.0 to 52.3 at FF)
``clk_ring`` tree, slow        84.9 to 99.3 ps, skew 14.3 ps    93.4 to 97.2 ps, skew 3.8 ps     87.7 to 94.6 ps, skew 6.9 ps
workload power, IR drop        133.5 mW, VDD 1.41%, VSS 1.67%   133.4 mW, VDD 1.62%, VSS 1.60%   118.3 mW, VDD 1.11%, VSS 1.59%
============================== ================================ ================================ ================================

* The chip grid contacts the block's M9 straps at 30 um or closer in both
  directions. The feed rows are the released part's, 0.03, 30.03, 60.03
  and 90.03 um below the north edge, so one chip grid serves both parts,
  and the lowest row lies 2.04 um above the compact's south edge. The
  block's own drop adds to the chip grid's, as on the released part.
* The ring pins stand on M6 alone, 40 um of the west edge beside the
  descriptor store, so the ring's routes reach the block higher up its west
  side than on the released part.
* The spare flops are in chains 0 to 15 like every other core flop, so the
  chain list names them (``spare_<n>_flop``). The compact has no metal
  revision field, so a metal-only change of it would leave ID unchanged.
