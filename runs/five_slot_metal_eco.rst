Metal-only change on the five-slot base
=======================================

The change raises the metal revision to 1 and resets BATCH_TIMEOUT to
0x100 (specification, Five-slot derivative, Metal-only change). It is taken
by ``make five-slot-metal-eco`` on the base's routed database. A whole stage
from the patched sources to GDS takes about 2 min 40 s at 6 threads, of
which the branch routing takes a few seconds.

Changed cones
-------------

The patched netlist and the base's were compared at 14,846 points. The
solver proved 14,843 equal, and three changed, as the change asks and no
more::

    changed u_register_interface.u_control_registers.cfg_batch_timeout[10]$_DFFE_PP_/D (base net _15509_, by value)
    changed u_register_interface.u_control_registers.cfg_batch_timeout[8]$_DFFE_PP_/D (base net _15505_, by value)
    changed u_register_interface.u_control_registers.result_data[8]$_DFFE_PP_/D (base net _15254_, by value)

The 32 spare flops exist only in the base, with their data tied low, and are
left out of the comparison.

Runs
----

The first run of the stage, on a base built before the RTL fix, mapped both
timeout bits onto one group beside the timeout registers and passed the
wiring check. On the rebuilt base the check refused two results before the
stage passed.

* The old data net of bit 10 runs from its driver's pin to the flop alone.
  Its cut left the driver's landing via on its own, and the router replaced
  that via when it reached the pin again, so the splice found an old via
  missing. A via left alone on the one pin that stays on a cut net is now
  part of the stub.
* The mapping took the first form of each function that any group could
  build, so bit 8 went to an AO22 38 um away, tapping a reset net that runs
  at M4 or below for more than 90 um. The router moved four of that net's
  old wires, and the check refused the result. The mapping now weighs every
  form, with a second cell worth 4 um of wire, and bit 8 takes an inverter
  and a NAND2 of the same group as bit 10.

Both refusals show the stage's own check at work on a real input: it keeps
a result only where every old shape survives.

Result
------

=========================================== ======================================
item                                        result
=========================================== ======================================
revision bit 0                              net ``_15244_`` from the bit's TIELO
                                            to ``spare_revision_0`` (TIEHI),
                                            0.37 um away
``cfg_batch_timeout[10]``, d AND reset_n    ``spare_20_ao0`` (AO22, one pair tied
                                            low), 7.8 um from the flop
``cfg_batch_timeout[8]``, d OR reset        ``spare_20_inv1`` and ``spare_20_nand1``
                                            (NAND of the inverted data and
                                            reset_n), 6.8 and 8.1 um
tapped net                                  ``net3907``, a core reset leaf, active
                                            low, routed at M4 or below
cells added, removed, resized, moved        0, 0, 0, 0
router violations                           0
=========================================== ======================================

Every net whose wiring changed, from the stage's report
(``reports/metal_wiring.rpt``):

====================== ======== ============ ============== =========== ====================
net                    kind     shapes added shapes removed um added    layers
====================== ======== ============ ============== =========== ====================
``_15244_``            changed  2            2              0.04        M2, V1
``_15505_``            changed  16           5              7.19        M2 to M4, V1 to V3
``_15509_``            changed  10           4              8.71        M2 to M4, V1 to V3
``net3907``            changed  14           0              4.05        M2 to M4, V1 to V3
``spare_20_tie_low``   changed  0            5              0           V1
``metal_eco_1``        new      17           0              7.93        M2 to M4, V1 to V3
``metal_eco_2``        new      11           0              1.37        M2 to M4, V1 to V3
``metal_eco_3``        new      17           0              8.30        M2 to M4, V1 to V3
====================== ======== ============ ============== =========== ====================

The removed length is 0.36 um on the revision net, 0.28 um and 0.52 um on
the two old data nets (their stubs to the flops) and the five landing vias
of the taken spare pins on the tie net. Nothing changed on M5 to M9 or V4 to
V9, and the text of the DEF outside its nets is the base's.

The flow's final report reads the same worst slacks as the base, +74.0 ps
of setup at SS and +35.1 ps of hold, and the timeout registers' paths are
not among the worst.

Cell count
----------

The first whole sign-off of the metal-only level failed its goals with
one cell added and one removed, though its frozen table found every cell
in place::

    FAIL  goals        8 of 10 items passed, 0 s
            fail cells_added: 1 (at most 0)
            fail cells_removed: 1 (at most 0)

The revision pair's TIEHI had no connection in the base, and after the
change the bit's TIELO had none, and a cell without any connection is left
out of a netlist. So the comparison saw the TIEHI appear and the TIELO
go. Each revision partner now drives a net of its own without a load in
the base, and the change swaps the two cells' nets, so both cells are in
every netlist. The base was laid out again with those four nets (nothing
else moved), and the sign-off's frozen run then read 0 cells added,
removed, resized and moved.

Sign-off
--------

With the views committed, the level was signed off with ``--record``::

    PASS  frozen       18 of 18 items passed, 191 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       33 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jarnsaxa_dma_five_slot_metal_eco: 30 passed; not applicable: antenna, levels, faults, record

The frozen table's items each read "0 changes": ports, clock tree,
placement, base layers, pins, pin order, outline, and the layers M5 to M9
and V4 to V9. The sign-off counts 8 nets rerouted.

=================================== ============================ ============================
figure                              base                         metal-only change
=================================== ============================ ============================
setup, func, SS                     +82.0 ps                     +81.9 ps
hold, FF                            +10.3 ps                     +10.3 ps
static IR drop                      VDD 1.55%, VSS 1.65%         VDD 1.55%, VSS 1.65%
power, workload, typical            168.0 mW                     168.0 mW
wire length                         344,694 um                   344,731 um
cells added, removed, resized,      --                           0, 0, 0, 0
moved
=================================== ============================ ============================

Own checks
----------

The project's own checks passed on the metal-only database
(``make five-slot-metal-eco-checks``, ``make five-slot-metal-eco-xcheck``,
``make five-slot-metal-eco-equivalence``, the read-back of its constraints
and ``make compare-five-slot-metal-eco-abstract``): the floorplan check with
three spare cells counted as used; the scan chain check and the shift run
through all 17 chains, 0 wrong bits; clocks at SS and FF with the routed
parasitics, the same figures as the base's; the four-state run on the
patched RTL; three equivalence proofs (patched RTL against its synthesis,
against the metal-only netlist, and the two netlists), each ending with
exit status 0; the abstract equal to the derivative's, 1,741 pins, supply
pins included.

Known weaknesses
----------------

* The mapping taps only nets routed at M4 or below, since the router routes
  a net with higher metal again whole. A change whose only source of a
  signal is routed higher would need another spare or a longer branch to a
  lower copy, and the stage would stop rather than move old metal.
* The stage keeps a result only where its own shape comparison passes, and
  it does not try another mapping by itself when the router has moved an
  old shape. On the rebuilt base, two mappings were refused before the
  mapping weighed every form (Runs above).
* The stage does not run the router's own check of the spliced DEF, since
  that check is a command of the layout tool alone. The router's count of
  violations comes from the scratch layout, and the sign-off's drc and lvs
  read the spliced result.
* A used spare flop would be clocked and scannable, but no change so far
  has used one, so that path is untried.
