Late change: read error fails the exchange
==========================================

After the first sign-off pass the block takes one functional change as an
ECO. An exchange that receives an error response on any read beat is failed.
Its writes and its remap update are suppressed, and its batch status reports
it. The frozen RTL and testbench stay as they are. The change is the patch
``eco/rresp_failure.patch``, which ``make eco-source`` applies to a fresh copy
of ``rtl/``, ``tb/`` and ``design.json`` in ``build/eco/source``. The target
fails if any hunk does not apply exactly.

Hardware change
---------------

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
---------------------------------------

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
----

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

The budget is 1.5% of the routed instance count of about 43,000, or 645
instances. The ECO sign-off configuration holds ``cells_added`` to that.

Tests
-----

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
------

The ECO is a stage of its own on the signed-off database
(``build/flow/results/route.odb``), which it reads and never writes. The
patched database, DEF, netlist, SPEF and GDS go to ``build/eco/results``.
``make eco`` runs the steps below, each redone only when its inputs change.

Finding the cones
~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~

``make eco-equivalence`` proves the changed synthesis against the patched
RTL, and the ECO layout's netlist against that synthesis, both without the
scan outputs and with ``scan_en`` held at 0. The sign-off command's own
``equiv`` and ``rtl`` checks compare the same netlist with the synthesis
and the patched RTL.

Frozen comparison
~~~~~~~~~~~~~~~~~

The ECO's sign-off configuration compares the final DEF with the signed-off
one for the outline, every pin with its edge and order, and the place of
every macro and cell. Its only exceptions are the cells removed from the old
cones, listed by ``make eco-frozen-table`` in
``signoff/jarnsaxa_dma_eco.frozen.toml``. Fill is not compared.

Result
~~~~~~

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
