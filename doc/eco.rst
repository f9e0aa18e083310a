Late changes
============

After the first sign-off pass the block takes functional changes as ECOs.
The frozen RTL and testbench stay as they are. Each change is a patch in
``eco/`` that make applies to a fresh copy of ``rtl/``, ``tb/`` and
``design.json``, and the target fails if any hunk does not apply exactly. A
scripted stage then copies the changed logic into a routed database that
has passed sign-off.

Read error fails the exchange
-----------------------------

An exchange that receives an error response on any read beat is failed. Its
writes and its remap update are suppressed, and its batch status reports it.
The change is the patch ``eco/rresp_failure.patch``, which
``make eco-source`` applies in ``build/eco/source``. Its level,
``jarnsaxa_dma_eco``, is built on the frozen design's routed database and is
the ECO database of the requirements.

Hardware change
~~~~~~~~~~~~~~~

The copy engine still issues all eight read bursts of a failed exchange and
accepts every beat, so the read side and the read-done events are unchanged.
The lines are staged as before.

* Copy control marks a staging bank failed when it writes a line whose beat
  had RRESP other than OKAY. The mark clears when the bank is released.
* When the drain reaches a full, failed bank, it reads no line. The bank is
  released at once, no AW burst is issued and the write pointer moves past the
  exchange. The skip waits until the earlier exchanges' write responses are
  in, so that both B response pointers can move past the exchange with it.
* The skip pushes one event marked as skipped into the B response queue. The
  scoreboard takes it as the exchange's write completion, so the batch count
  still reaches zero, the exchange ring slot retires, and a later exchange
  that shares a frame with it is released from the hazard check.
* Commit reads the read-error flag from the scoreboard as before. For a failed
  exchange it records the flag in the status record and sends no remap
  update.

The skip also waits for an empty read-done queue, so both pages' read events
reach the scoreboard ahead of the completion, and for an empty B queue, so the
responses already accepted still have room. The scoreboard's
``reads_before_completion`` assertion covers the skipped completion too.

What software and the tiering agent see
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An exchange is failed when any of the 128 beats of its two pages returns
RRESP other than OKAY (2'b00).

================================ =================================================
item                             failed exchange
================================ =================================================
AR bursts and R beats            all eight bursts, all beats accepted
AW bursts and W beats            none, for either frame
both frames                      unchanged
remap update                     none, and the other exchanges of the batch keep
                                 descriptor order
invalidation requests            both sent and acknowledged, as before
EXCHANGES                        not counted
READ_ERRORS                      one count per beat with an error, as before
BATCHES                          the batch is counted when its record is pushed
BSTAT_HEAD[22:16]                the batch's full exchange count
BSTAT_HEAD[23]                   set
BSTAT_READ_MASK                  the exchange's bit set
BSTAT_HEAD[24], [25], data mask  clear for the exchange, since it writes nothing
================================ =================================================

* A batch commits in order once every exchange has either its eight write
  responses or a skipped completion, and both acknowledgments. A batch whose
  exchanges all failed sends no remap update and still pushes its record.
* The tiering agent takes a set bit in the read mask as a failed exchange and
  releases both of its frames when it reads the record. The pages have not
  moved, so translations to the original frames may be created again.
* An exchange that names a frame of an earlier failed exchange waits for the
  skipped completion and then reads the unchanged frame.

Cost
~~~~

We synthesized the patched RTL once with the project's synthesis
(``make eco-synth``) and compared it with the frozen design's synthesis.

==================================== ============ ==========
figure                               frozen       ECO
==================================== ============ ==========
cells                                32,140       32,360
flip-flops                           11,135       11,154
worst slack, ideal clocks (ps)       -30.8        -31.6
total negative slack (ps)            -423.5       -642.3
==================================== ============ ==========

The net growth is 220 cells (0.7% of the synthesized count). Resynthesis
reshuffles gates far from the change, so 923 cells appear and 703 disappear
by cell type. Only the change's own logic goes into the layout. No register
of the frozen design is removed or renamed. The 19 new flip-flops are:

* ``bank_failed[0]``, ``bank_failed[1]`` and ``line_error`` in copy control
* bit 3 of ``response_slot[0]`` and ``response_slot[1]``, which the frozen
  design left unused
* bit 9 of the B response queue (``out_data`` and ``slot[0..3]``) in copy
  control and of the scoreboard's write response port (``capture_data`` and
  ``g_entry[0..1].data``)
* ``s1_skipped``, ``s2_skipped`` and ``s3_skipped`` in each scoreboard bank

The budget is under 1.5% of the frozen layout's 42,962 instances, so at most
644 instances added or resized. The ECO sign-off configuration holds
``cells_added`` to that.

Tests
~~~~~

The patch changes the testbench as well as the RTL.

* The reference model knows the lines that return a read error. It marks an
  exchange that will read one as failing when the descriptor is accepted, and
  leaves both frames unchanged in its memory image.
* The model fails any AW to a failing exchange's frames, passes over it in
  the remap sequence, counts it complete once all its beats have returned,
  and allows for its missing lines in the read lead check.
* The errors run keeps its five read-error beats, which now fail four
  exchanges. The second write error moves from exchange 5 to exchange 6 of
  its batch, since exchange 5 fails and writes nothing.
* The errors run ends with a full batch of 64 exchanges. Exchange 20 gets an
  RRESP error in the third burst of page A, and exchange 21 shares its frame
  B. The run checks that exchange 20 sent no AW or W, that its frame A is
  unchanged and exchange 21 moved the unchanged shared frame, that 63 remap
  updates went out, that one record has BSTAT_HEAD[23] with bit 20 of the read
  mask, all registers, the whole memory image, and that the copy rate after
  the failure is within 0.5 cycles of the rate before it.

We ran the sign-off command's design and bench checks on the patched copy.
Design passed 14 of 14 items and bench 16 of 16, with all twelve runs
passing. The same checks on the frozen sources passed as well, and ``rtl/``
and ``tb/`` are unchanged since the RTL freeze.

The patched testbench was also run against two bad designs, and failed on
both. On the frozen RTL the errors run stops at the first failed exchange's
AW burst. With the commit change undone it stops at the failed exchange's
remap update.

============================== ============= ========
figure                         cycles/exch.  limit
============================== ============= ========
read_failure_rate_before       129.0
read_failure_rate_after        129.0         +0.5
read_failure_rate_across       131.5
bench_cycles_per_exchange      128.0         128.0
============================== ============= ========

The rate across the failure includes exchange 21's wait for the shared frame,
about 80 cycles, which the frozen design would have spent waiting for eight
write responses. The errors run keeps the frozen design's read lead below
the read latency, which gives 128 and 130 cycles on alternate exchanges
before and after the failure alike.

Layout
~~~~~~

The ECO is a stage of its own on the signed-off database
(``build/flow/results/route.odb``), which it reads and never writes. The
patched database, DEF, netlist, SPEF and GDS go to ``build/eco/results``.
``make eco`` runs the steps below, each redone only when its inputs change.

Finding the cones
^^^^^^^^^^^^^^^^^

No tool computes a functional patch, so ``eco/cones.py`` compares the
netlist of the routed layout with the changed synthesis.

* A compare point is a register's data pin, a clock gate's enable, an SRAM
  input or an output port, named alike in both netlists. Register names are
  kept by synthesis, so every register of the frozen design is found again.
* Both netlists are simulated on 8,192 random values at their boundary
  (inputs, register states, SRAM outputs and gated clocks). A point whose
  values differ has changed. A point whose values agree is proved unchanged
  by a SAT solver on the two cones, with the boundary shared.
* For each changed point the cone of the new synthesis is walked back. A
  net that is proved equal to a net of the layout is taken from the layout,
  and every other gate is copied. A match by values alone is never taken.
* New registers are created as scan flops (SDFH) with the stored value at QN,
  like the plain flops of the synthesis.
* Gates of the old cones that drive nothing afterwards are removed, back to
  the registers, macros and ports, which stay.

The first layout used random values alone. Its netlist failed the
equivalence check at ``drain_slot[3]``, and the solver later refuted 66
points that the values had passed, 55 of them in the B response queue of
copy control, whose new push of a skipped completion is true for few
random values. Since then the solver decides
(``runs/eco_first_layout.rst``).

Placement, scan and clocks
^^^^^^^^^^^^^^^^^^^^^^^^^^

* Fill is removed, and each new cell starts at the mean of the pins that it
  connects to. The detailed placer puts it in a free site with every cell of
  the signed-off layout locked, and they stay locked through repair, which
  would otherwise move neighbours to make room for its buffers.
* A new flop goes into one of the shortest ``clk_core`` chains, between the
  two neighbouring flops that it lengthens least, so the order of the other
  flops is kept and the core chains stay within one flop of each other.
  Its scan enable is taken from the next flop's net.
* A new flop's clock pin joins the leaf net of the nearest register on the
  same branch (the same clock gate, or the root for ungated registers), so
  it hangs on an existing leaf buffer and no tree buffer is added or moved.

Routing and repair
^^^^^^^^^^^^^^^^^^

* The global router records the routed state before the netlist changes.
  Every net that gains or loses a pin has its wires removed, and the
  incremental global route and the detailed router wire those nets again on
  M2 to M7.
* Repair of design rules, setup and hold (functional and shift mode) runs
  with every cell and net of the signed-off layout marked don't-touch, so
  it can only buffer and size the change's own cells and the nets that they
  load. It runs on the global routes, and once more on the extracted
  parasitics of the first detailed route, after which the nets that it
  changed are routed again.
* The kit's LEF has no antenna rules, so the antenna check finds nothing by
  design, as in the frozen flow. Fill and the supply connections are
  redone at the end.

Equivalence
^^^^^^^^^^^

``make eco-equivalence`` proves the changed synthesis against the patched
RTL, and the ECO layout's netlist against that synthesis, both without the
scan outputs and with ``scan_en`` held at 0. The sign-off command's own
``equiv`` and ``rtl`` checks compare the same netlist with the synthesis
and the patched RTL.

Frozen comparison
^^^^^^^^^^^^^^^^^

The ECO's sign-off configuration compares the final DEF with the signed-off
one for the outline, every pin with its edge and order, and the place of
every macro and cell. Its only exceptions are the cells removed from the old
cones, listed by ``make eco-frozen-table`` in
``signoff/jarnsaxa_dma_eco.frozen.toml``. Fill is not compared.

Result
^^^^^^

The third ECO layout passed the whole sign-off of the ECO configuration
(``SIGNOFF PASS jarnsaxa_dma_eco: 29 passed``, inputs of commit 2f87806) and
the project's own checks. The run record ECO: sign-off gives the figures,
and the release run of commit 22ed391 repeated them from a clean checkout
(run record Release 1.0).

============================== ====================================
figure                         ECO
============================== ====================================
compare points changed         244 of 13,852, and 19 new registers
cells added, resized, removed  434, 0, 222 (1.01% of 42,962)
cells of the frozen layout     none moved
moved
setup slack, func, SS          +114.1 ps (frozen +162.5 ps)
hold slack, FF                 +10.3 ps
static IR drop, worse rail     1.67%
cycles per exchange, workload  127.99
============================== ====================================

Ring node at one flit per ring cycle
------------------------------------

In the frozen design and the read-error ECO the ring node takes one flit
every second ring cycle. ``ring_in_ready`` is a register output and cannot
see whether the flit arriving with it is an own request, so it falls after
every accepted flit. A ring through the block then carries at most 50
million flits a second at the 100 MHz ring clock, and every other node on
the ring is held to that rate.

The second change removes the limit. It is the patch ``eco/ring_rate.patch``,
applied to the copy of the sources after ``eco/rresp_failure.patch``. Its
level, ``jarnsaxa_dma_ring_eco``, is built by the ECO stage on the routed
database of ``jarnsaxa_dma_eco``, and its results go to ``build/ring_eco/``.

Hardware change
~~~~~~~~~~~~~~~

* The input register of ``ring_node`` becomes a buffer of two entries, a
  head entry and a second entry.
* ``ring_in_ready`` stays a register output. It is high while at most one
  entry is held after the current cycle, so with ``ring_out_ready`` high a
  flit is accepted in every ring cycle and leaves one ring cycle after it
  was accepted, as before.
* Flits leave in the order they arrived. An own request is taken from the
  head into the crossing, and its response takes its place in the output
  order, so the flits behind an own request wait while it crosses.
* Each entry records whether the ring side saw a core reset (the core reset
  as synchronized into the ring domain) while it was held. An own request
  with that mark raises no crossing request, so it is never performed, and
  it is answered with an error response, as the interface requires of an
  access outstanding at a core reset. The release 1.0 node cannot reach this case, because it takes no
  flit while an own request waits.
* A ring reset empties both entries and the output register, with
  ``ring_in_ready`` and ``ring_out_valid`` low during it.

The node number match, the response format, the error rules and the
crossing handshake do not change. The port behaviour of each design is given
in the interface document under Register ring.

Why a second ECO
~~~~~~~~~~~~~~~~

The read-error ECO is the released design. We take the ring change on its
routed database rather than on the frozen one, so that the released layout
is kept whole and only the ring node's new logic is placed, routed and timed
again. The outline, every pin, every macro and every cell of the released
ECO layout stay where they are. The frozen and read-error levels and their
scripts stay as they are and still rebuild byte for byte, and the read-error
database stays the ECO database of the requirements.

ECO stage inputs
~~~~~~~~~~~~~~~~

The ECO stage takes its inputs as make variables, whose defaults are the
read-error level's. Each change has a prefix of its own for the cells, tie
cells and nets that it creates, because the released ECO database already
holds ``eco_cell_*``, ``eco_tie_*`` and ``eco_net_*`` and a second run with
the same prefix would fail at its first copied gate.

================================ ================================ ==================================
input                            read-error level (default)       ring ECO
================================ ================================ ==================================
start database                   ``build/flow/results/route.odb`` ``build/eco/results/route.odb``
layout netlist                   ``build/flow/results/final.v``   ``build/eco/results/final.v``
scan chain list                  ``build/flow/scan/chains.tsv``   ``build/eco/scan/chains.tsv``
start of the ``[frozen]`` table  ``build/flow/results/final.def`` ``build/eco/results/final.def``
prefix of new cells, ties, nets  ``eco``                          ``ring_eco``
================================ ================================ ==================================

A new register joins a chain of its own clock. The read-error change's 19
flops are all on ``clk_core`` and go into the shortest core chains as
before. The ring node's new flops are on ``clk_ring`` and go into chain 16,
the only chain of that clock. A ring flop in a core chain would give a shift
path between the two clocks, on which hold is not checked.

The other steps are those of the read-error change: cone matching, placement
beside the connected pins with the start layout locked, clock connection to
a neighbouring leaf net, and incremental routing and repair restricted to
the change's own cells and nets. The ring change needed four additions,
each of which leaves the read-error level as it was.

* Synthesis gives ``own_state`` an enable in the changed node, so its flops
  get a new kind in their names. The cone script matches a register of the
  change that the layout lacks with the one layout register that differs
  only in that kind (three registers here).
* The new cells are placed at the mean of their pins over 40 passes instead
  of six. The 64 chains of new cells from ``ring_in_data`` to the head
  entry start at the middle of the core, and after six passes they sat 40
  to 60 um from the node.
* A new gate that reads an input port takes the output of the port's buffer,
  never the port itself, so every port still meets a buffer first.
* A leaf clock net or a scan enable net whose load would pass a quarter over
  the largest of its kind in the start layout is left as it is. The new
  registers that would join it get copies of its driver, on the driver's own
  input, instead. The 66 new registers beside leaf 7 of ``clk_ring`` (14
  sinks, largest leaf 34) got two copies of a leaf buffer, and their scan
  enables got two copies of the enable buffer (31 loads, largest 45).
  Hung on the leaf as the read-error change's flops were, they took leaf 7
  to 80 sinks and needed 193 hold buffers on ``ring_in_data``.

Cost
~~~~

The second entry adds about 64 ``clk_ring`` data flops, and the buffer
control adds a few more. The ECO stage adds no clock gate, so each new data
flop has a multiplexer that holds its value. Every new flop is in scan chain
16, and chains 0 to 15 do not change.

* The change's own instances, added and resized, are at most 647, which is
  1.5% of the released ECO's 43,174 instances. The ring ECO's sign-off
  configuration holds ``cells_added`` to that.
* The combined figure of both changes against the frozen layout's 42,962
  instances (434 for the read-error change plus the ring change) is stated
  beside it. The requirements' 1.5% applies to the read-error change, which
  holds it alone with 1.01%.

Tests
~~~~~

The patch changes the testbench as well as the RTL, and the bench runs on
the copy with both patches applied.

* The ring master model streams back-to-back flits (requests to other
  nodes, responses, and own requests among them) with ``ring_out_ready``
  high and then random. It checks the order of the flits that leave and
  every response.
* The ring stream, which the registers run goes on with in this design,
  measures the rate and prints ``FIGURE ring_flits_per_cycle``, which must
  be at least 0.99 on a stream of forwarded flits with ``ring_out_ready``
  high.
* Each reset is applied alone in mid-stream, and an access is presented in
  the first ring cycle after each reset ends.
* An own write to CONTROL waits behind a stalled output across a core
  reset. It must get an error response, and CONTROL must keep its reset
  value.
* The workload run still holds the rate of 128 cycles per exchange.
* The release 1.0 bench rule that ``ring_in_ready`` is low in the cycle
  after a flit was taken does not apply to this design.

Equivalence, scan and frozen comparison
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The ring ECO's synthesis is proved equal to the RTL with both patches
  applied, and its layout netlist to that synthesis, with the settings of
  the read-error change's proofs.
* The scan chain check and the scan shift simulation run through all 17
  chains of the ring ECO's netlist, and the length of chain 16 is reported.
* The ``[frozen]`` table of the ring ECO's sign-off configuration starts
  from the released ECO's final DEF (``build/eco/results/final.def``). It
  holds the outline, every pin with its edge and order, and the place of
  every macro and cell, with the cells removed from the ring node's old
  cones as its only exceptions.
* The read-error level, built with the defaults, must rebuild byte for
  byte.

Result
~~~~~~

The ring ECO passed sign-off on its fifth layout, with 368 cells added, none
resized and 118 removed, and the 68 new flops in chain 16, now 298 flops
long. Setup, hold and IR drop read as on the read-error database, and the
bench forwards 1.0 flits a ring cycle. The ``clk_ring`` skew rose from 4.3 to
14.3 ps at the slow corner. The run record of the ring ECO gives the
layouts, their failures and the figures.

The project's clock check compares each clock with its own figures in the
read-error layout, and ``clk_ring``'s skew with the bar that the
specification gives it (Clocks, timing and scan). The check reads the late
rise arrival, so its figures are higher than the midway figures above.

================  ==========================  ==========================
``clk_ring``      read-error layout           ring ECO
================  ==========================  ==========================
skew, slow        5.6 ps                      16.5 ps
skew, fast        2.8 ps                      12.0 ps
latency, slow     85.1 to 90.8 ps             90.8 to 107.4 ps
latency, fast     49.7 to 52.5 ps             52.6 to 64.6 ps
================  ==========================  ==========================

Both modes give the same figures. The skew is within its 30 ps bar, at three
times the start figure, and the latency rises by up to 16.6 ps, within the
30 ps allowance. ``clk_core`` meets its start figures exactly.

Metal-only change of the five-slot derivative
---------------------------------------------

The derivative's base carries spare cells and a metal revision field, so
that a change after tape-out can reuse its base layers and the masks of M5
to M9. The first such change is ``eco/five_slot_metal.patch``, applied after
the derivative's own patch. It builds the level
``jarnsaxa_dma_five_slot_metal_eco``, still the cell
``jarnsaxa_dma_five_slot``.

Hardware change
~~~~~~~~~~~~~~~

* The metal revision, ID[11:8], becomes 1, so ID reads 0x4A53_0102.
* BATCH_TIMEOUT resets to 0x0000_0100 instead of 0x0000_0400. After a core
  reset alone, before software has written the register, a trickle of
  descriptors closes its batch in idle cycle 257 instead of 1,025.

What software sees
~~~~~~~~~~~~~~~~~~

Software that writes BATCH_TIMEOUT after each core reset sees no
difference but the ID. Software that relies on the
reset value sees batches close four times sooner on an idle port. A ring
reset alone leaves the register as it is on both levels.

Method
~~~~~~

The specification (Five-slot derivative, Metal-only change) gives the
stage: the changed compare points found by the solver, the new functions
proved and mapped onto the nearest free spares and the revision pair, the
new branches routed on M2 to M4 with every other net held, and the splice
kept only where every old shape survives. No cell is added, removed,
resized or moved.

Tests
~~~~~

* The bench reads ID and BATCH_TIMEOUT as the first accesses after every
  reset and checks each ID field. At the end of the core reset run it times
  a trickle after a core reset alone, with the register unwritten, to the
  exact idle cycle (257 here, 1,025 on every other level), and again after a
  ring reset alone.
* The metal-only netlist is proved equal to the patched RTL and to the
  patched synthesis, and the two netlists to each other
  (``make five-slot-metal-eco-equivalence``).
* The sign-off's frozen table starts from the base's final DEF and holds
  ports, clock tree, placement, base layers, pins, pin order and outline,
  with the wiring and vias of M5 to M9 and V4 to V9. The goals hold cells
  added, removed, resized and moved at 0.
* The scan, four-state, clock, read-back and abstract checks run on the
  metal-only database as on the base.

Result
~~~~~~

The change takes one spare group, ``spare_20``, beside the timeout
registers: an AO22 with one pair tied low for bit 10 and an inverter with a
NAND2 for bit 8, both tapping one active-low core reset leaf, and the
revision pair of bit 0. Five nets change and three are new, all on M2 to
M4. The run record of the metal-only change lists every net with its layers
and length.
