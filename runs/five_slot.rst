Five-slot derivative
====================

The derivative, ``jarnsaxa_dma_five_slot``, is the frozen sources with the
read-error and ring-rate patches and its own patch
(``five_slot/five_slot.patch``), synthesized and laid out from scratch at
1.0 GHz by the same stage scripts as the frozen design. Its own files are
in ``five_slot/``, and ``make five-slot`` runs the stages in
``build/five_slot``. The outline is the released one, set in the settings,
and the macro script places the four new register files where the
specification puts them. A layout took about five minutes from synthesis to
GDS on 8 threads, and a sign-off about 17 minutes.

Trial layouts
-------------

Before the RTL was complete we ran the stages on the RTL author's working
copy in a folder of its own, to try the macro script, the grid and the
checks on 25 macros. The last of these, with the tag logic in, gave 34,094
cells at synthesis, +151.6 ps of setup slack on global routes and +160.7 ps
on extracted wires, hold +11.5 ps, and no router marker. The floorplan,
scan chain and scan shift checks passed on it. Two scripts needed changes
for a level with another top and more macros.

* The scan shift testbench named ``jarnsaxa_dma``. It now takes the level's
  top from make.
* The clock check wanted 23 SRAM clock pins as a constant and failed on the
  derivative's 31 (``31 SRAM clock pins on the tree, 23 wanted``). The
  number now comes from the level's settings.

Global routing ended with 4 gcell edges over their adjusted capacity, each
by one track, all four over the west store file (x 49.0 to 51.3 um, y
14.8 um), where two nets cross the file on M6 between its macro grid's
straps. Every one of those edges still had free tracks
(``GRT-9010 ... all have free tracks``), and detailed routing left no
marker, so we kept the grid over the files as it is.

First layout and sign-off
-------------------------

The first layout of the committed patch gave 34,069 cells at synthesis
(5,586 um2, 56.5% of the core with the macros), the worst path at -55.6 ps
on ideal clocks and fan-out wires, and +160.7 ps after routing in the flow's
own timer. Its first whole sign-off failed only where the level had nothing
yet to compare with::

    ERROR rebuilt      0 of 1 items passed, 0 s
            error run: rebuilt.committed: there is no file views/jarnsaxa_dma_five_slot/jarnsaxa_dma_five_slot.lef
    PASS  slack        36 of 36 items passed, 141 s
    PASS  ir           2 of 2 items passed, 771 s
    PASS  mutants      2 of 2 items passed, 912 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL jarnsaxa_dma_five_slot (not signed off): 28 passed; failed: rebuilt, record

=================================== ================================================
figure                              first sign-off
=================================== ================================================
setup, func, SS                     +167.9 ps, ``control_registers.counter[2]``
                                    (an event counter's carry)
hold, FF                            +11.5 ps
port register skew, ``clk_core``    9.9 ps (SS), 1,519 port registers
clock slew, typical                 25.3 ps
static IR drop                      VDD 1.55%, VSS 1.65%, both at the scoreboard's
                                    64x64 files
power, workload, typical            168.1 mW
coverage                            99.85% of lines, 99.68% of branches
mutants                             30 of 30, 17 of 20 in control logic
=================================== ================================================

The new paths that the plan named all have slack to spare: the store and
scoreboard selects after the read, the 9-bit compares and the tag recovery
stage are not among the worst of their groups. The three control mutants
that survive are the three of the released designs, in ``event_fifo``,
``control_registers`` and ``copy_feeder`` (specification, Verification).

IR drop
-------

The drop map (``drop_five_slot.png``, VDD above VSS, blue at no drop and red
at 14 mV, made by ``flow/scripts/drop_map.py`` from the sign-off's voltage
reports) puts the worst drop of both rails at the scoreboard's 64x64 files
in the south band, VDD 10.9 mV at the west one and VSS 11.5 mV at the east
one, and the next worst VSS drop in the lane channels as on the speed grade.
The derivative took the speed grade's M5 and M7 straps from its first
layout, because the released drop scaled by the SRAM power would have left
about 0.1 points of margin on VSS. In release 1.5 a scratch clone of commit
a6fa793 changed one line of ``five_slot/settings.tcl`` to the released
widths (``set strap_widths {M5 0.12 M6 0.288 M7 0.544}``), rebuilt the base
from synthesis in a build folder of its own (``make five-slot THREADS=8``)
and ran the drop and slack checks alone on it::

    drop/VDD 1.5793 % (at most 2), 11.1 mV at u_copy_engine.drain.lane_registers[3].data[3]$_DFF_P_ (125.577, 94.23)
    drop/VSS 1.67 % (at most 2), 11.7 mV at u_batch_engine.u_scoreboard.g_bank[1].u_bank.u_regfile_upper.u_macro (237.048, 15.024)
    setup/func/SS 0.12735 ns (at least 0), u_batch_engine.u_scoreboard.u_write_response.read_pointer$_DFFE_PP_/QN to u_batch_engine.u_scoreboard.g_bank[1].u_bank.s1_written$_DFF_P_/D
    hold/func/FF 0.010394 ns (at least 0), spare_3_flop/QN to u_copy_engine.control.slot_frame_b[5][3]$_DFFE_PP_/SI

Against the released base's 1.55% and 1.65%, the wider straps take only
0.03 points off VDD and 0.02 off VSS: the estimate's 1.86% on VSS was
0.19 points high, and the released widths would have met the 2% bar. The
scratch layout's setup slack at SS was +127.3 ps against the base's
+82.0 ps (flow, after extraction: +121.6 against +74.1 ps), with two gcell
edges over the adjusted capacity, none short of tracks, and no router
violation. One layout of each kind does not separate the straps' share
from the spread of repair (the setup loss that runs/five_slot_spares.rst
traces lies in the Vt that repair leaves), but both the derivative and the
compact gained setup slack with the narrower straps. Nothing of the
scratch layout was committed, and the released base stays as it is.

Own checks
----------

On the first layout's database the project's own checks passed:

* floorplan and scan targets, with the macro list of 25, the synthesized
  netlist at 56.5% against the settings' 56.6%, every new file's pins facing
  at least 10.8 um of channel and its pin edge on its neighbours' track
  phase (28 nm for the scoreboard's, 60 nm for the store's, of the 144 nm
  period);
* scan shift through all 17 chains (16 of 696 or 697 flops and one of 298),
  0 wrong bits;
* super-low Vt share, 0 cells;
* clocks with the routed parasitics at SS and FF in both modes: 31 SRAM
  clock pins 22.9 to 55.9 ps ahead of the registers at SS, ``clk_core``
  skew 24.2 ps;
* the four-state run after reset (``make five-slot-xcheck``);
* the hand-off constraints read back in a bare timer, 6 of 6;
* the abstract against the frozen design's: the outline and all 1,741
  pins, supply pins included (``make compare-five-slot-abstract``);
* the placed netlist proved equal to the RTL by the equivalence checker,
  with ``scan_en`` at 0.

Recorded run
------------

After the committed views (``make copy-five-slot-views``) the same database,
unchanged, was signed off with ``--record``, which wrote the level's 33
figures to ``signoff.csv``::

    N/A   record       33 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jarnsaxa_dma_five_slot: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every figure equals the first sign-off's. CI (``bash .ci/run``) on a clean
clone passed its 14 steps in
18 min 30 s at commit 80a1fba, with that sign-off running beside it.
