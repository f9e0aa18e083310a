Speed grade at 1.25 GHz
=======================

The speed grade, ``jarnsaxa_dma_fast``, is the frozen sources with the
read-error and ring-rate patches, synthesized and laid out from scratch for
``clk_core`` at 0.8 ns by the same stage scripts as the frozen design. The
level's own files are ``fast/settings.tcl``, ``fast/func.sdc``,
``fast/shift.sdc`` and ``fast/design.json``, and ``make fast`` runs the
stages in ``build/fast``. The outline is the released one, set in the
settings, so the macros, pins and M9 straps come out where the released
scripts put them. Layouts took two to three minutes from synthesis to GDS on
8 threads, and each sign-off 17 to 19 minutes.

First layout
------------

Synthesis at 0.8 ns gave 32,810 cells, with the worst path at -88.9 ps on
ideal clocks and fan-out wires. Placement repair brought that to +44.9 ps,
and the routed layout read +57.1 ps on extracted wires in the flow's own
timer. Setup repair placed 761 super-low Vt cells (1.7%). The first whole
sign-off failed only where the level had nothing yet to compare with::

    ERROR rebuilt      0 of 1 items passed, 0 s
            error run: rebuilt.committed: there is no file views/jarnsaxa_dma_fast/jarnsaxa_dma.lef
    PASS  slack        36 of 36 items passed, 196 s
    PASS  ir           2 of 2 items passed, 894 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL jarnsaxa_dma_fast (not signed off): 28 passed; failed: rebuilt, record

Setup slack at SS was +61.8 ps, hold +11.6 ps, and the drop 1.50% on VDD and
1.98% on VSS, within the 2% limit by 0.15 mV.

The worst paths are those that the plan expected: the drain's correction
cycle, from the lane registers through the SEC-DED decoder to the decoded
data registers. Every other group has more slack, the outstanding count's
one-cycle decrement among them (below). The reports call for no RTL change,
so the speed grade has no patch of its own, and the drain keeps its four
registered cycles as released.

IR drop
-------

The drop map (``drop_fast_before.png``, VDD above VSS, blue at no drop and
red at 14 mV) puts the worst VSS drop in the rows of the lane channels and
of the north strip over the staging band. There the rows are short and each
takes its current from a few M5 straps. The M9 straps are fixed by the
drop-in, and the M8 straps already have the largest width that the 1 um
spacing of wide M8 metal leaves at their pitch. We widened the core straps
below M8 and judged each grid by the
sign-off command's ``drc`` and ``ir`` checks alone, on a layout built in a
folder of its own.

===================================== ========== ========== ================================
M5, M6 and M7 strap widths (um)       VDD drop   VSS drop   drc
===================================== ========== ========== ================================
0.12, 0.288, 0.544 (released)         1.50%      1.98%      pass
0.216, 0.576, 1.088                   1.35%      1.76%      108 M7.W.2, 104 V6.S.1-2-3
0.216, 0.576, 0.64                    1.36%      1.80%      83 V6.S.1-2-3
0.216, 0.288, 0.64                    1.38%      1.84%      pass
0.312, 0.288, 0.64 (kept)             1.22%      1.81%      pass
===================================== ========== ========== ================================

M7 may be at most 0.64 um wide (M7.W.2), and wider M6 straps put the V6
cuts of the via arrays closer than 45 nm. A width of 0.64 um breaks M7.W.3,
which the deck tests only on short shapes, so the speed grade's M7 straps
are now the released 0.544 um (run record Metal rules beyond the flow's
deck). The M5 width gains most, on VDD
above all. The kept grid (``drop_fast_after.png``) has its worst VSS drop in
the same channel rows, 0.17 points below the first layout.
Global routing of the kept grid had no overflow, with 15.9% of M5 and 14.5%
of M7 used after the quarter that every layer keeps free, and its tightest
spot (222 um, 68 um, in the channel beside lane 8) at 100% of what detailed
routing can fill. The router then reported no violation. The layout picture
(``doc/layout_fast.png``) shows the registers gathered in the lane channels
and the south band as in the released layout, with the south band east of
the centre, up to the scoreboard files, left to fill.

Sign-off
--------

The second whole sign-off ran on the first widened grid (0.216, 0.576 and
1.088 um) with the views committed, and failed only in ``drc``::

    FAIL  drc          3 of 5 items passed, 1050 s
            fail rule/M7.W.2: 108 of 'Max. horizontal width of M7 : 640nm' at (83.58, 24.44) in jarnsaxa_dma, ...
            fail rule/V6.S.1-2-3: 104 of 'Min. spacing between V6 : 45nm' at (183.52, 47.73) in jarnsaxa_dma, ...
    SIGNOFF FAIL jarnsaxa_dma_fast (not signed off): 28 passed; failed: drc

Its setup slack was +64.2 ps and hold +12.0 ps. The drc and ir runs in the
table then found the kept grid. The third whole sign-off, on the kept grid,
is the level's record in ``signoff.csv``.

::

    PASS  slack        36 of 36 items passed, 214 s
    PASS  ir           2 of 2 items passed, 1117 s
    PASS  mutants      2 of 2 items passed, 1145 s
    N/A   record       30 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jarnsaxa_dma_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

============================== ===================== =====================
figure                         first layout          kept grid
============================== ===================== =====================
setup slack, func, SS          +61.8 ps              +48.9 ps
hold slack, FF                 +11.6 ps              +11.6 ps
shift setup slack, SS          --                    +532.9 ps
static drop, VDD               1.50%                 1.22%
static drop, VSS               1.98%                 1.81%
power, workload at 0.8 ns, TT  165.8 mW              165.8 mW
cells                          44,147                44,296
super-low Vt cells             761 (1.7%)            744 (1.7%)
port register skew, clk_core   --                    10.7 ps (at most 40)
clock slew at registers, TT    --                    26.8 ps (at most 60)
coverage, lines and branches   99.85% and 99.66%     99.85% and 99.66%
mutants                        30 of 30, 18 of 20    30 of 30, 18 of 20
============================== ===================== =====================

The worst setup path is again the drain's correction cycle, lane 7's
register to its decoded data. The kept grid's setup slack is 13 ps lower
than the first layout's. The two layouts differ from the grid on, so their
placement and repair differ too. The two control mutants that survive are
two of the three that survive in the released levels.

Ports and synchronizers
-----------------------

Worst setup slack of each port group at SS, from the timer on the final
netlist and its extracted parasitics with the level's constraints, and the
spread of the port registers' clock arrivals about the mean of all
``clk_core`` registers (287.0 ps). The W data clock gates, which stand ahead
of the leaves that they drive, are left out of the spread; they arrive
98.6 ps before the mean, and their enable from ``m_axi_wready`` meets with
at least the 72.0 ps of the table.

=============== ============ ============ ====================================
ports           inputs       outputs      registers about the mean
=============== ============ ============ ====================================
``m_axi_*``     +72.0 ps     +147.5 ps    -10.8 to +10.1 ps
``remap_*``     +203.1 ps    +182.1 ps    -6.5 to -0.5 ps
``desc_*``      +172.1 ps    +153.5 ps    -4.6 to +6.1 ps
``inval_*``     +104.6 ps    +114.0 ps    -7.8 to -1.0 ps
``ring_*``      +5,082 ps    +5,519 ps    --
=============== ============ ============ ====================================

The worst AXI input is ``m_axi_wready`` into the W skid buffer's count, as
the plan expected. The shootdown registers stand at the east pins.

From the first stage to the second of each synchronizer, the settling slack
at SS is 603.6 ps (core reset), 607.9 ps (ring reset into the core domain)
and 641.8 ps (register request) on ``clk_core``, and 9,715 to 9,826 ps on
``clk_ring``. The kit gives no settling time constant, so no MTBF is
derived.

Worst paths
-----------

============================================================ ==========
path, SS                                                     slack
============================================================ ==========
drain correction cycle, lane 7 register to decoded data      +44.6 ps
drain correction cycle, lane 2                               +49.6 ps
scoreboard completion to the outstanding count               +108.8 ps
============================================================ ==========

These come from a timer session on the final netlist and its extracted
parasitics with the level's constraints, as the port table does. The
sign-off's own figure for the worst path is above (+48.9 ps).

Project checks
--------------

``make fast-checks``, ``fast-xcheck``, ``check-views`` in the level's make
and ``compare-fast-abstract`` on the final database:

============================================ ===========================================
check                                        result
============================================ ===========================================
floorplan and scan targets                   pass, outline 259.96 x 105.03 um
scan chains                                  16 of 674 or 675 flops on clk_core, 298 on clk_ring
scan shift, 17 chains                        0 wrong bits
super-low Vt share                           1.7% of 44,296 cells
clock tree, both modes, SS and FF            pass, SRAM clocks 22.5 to 66.8 ps ahead at SS
four-state run after reset                   passed
hand-off constraints read back               6 of 6 equal
abstract against the frozen design's         outline and all 1,741 pins equal, VDD and VSS on M9 included
============================================ ===========================================

``make fast-ci-flow`` proved the placed netlist equal to the RTL and gave
the early sign-off of the placed layout (5 passed).

The own clock check judges clock slew only where the constraints set a
limit on clock paths, and neither the released nor the speed grade's
constraints do, so it did not judge slew at SS ("the constraints set no
slew limit on clock paths"). The sign-off holds 60 ps at the typical corner
(26.8 ps). Measured at SS with the routed parasitics, the worst clock pin
of any register or macro is 67.1 ps, the ``rclk`` of a scoreboard register
file, against 67.3 ps in the frozen design. No limit at SS is specified, so
this is a figure, not a check.

The released levels
-------------------

The stage scripts now take a level's settings and constraints from make.
We rebuilt the frozen design from synthesis with them in a folder of its
own, and its final DEF is byte for byte that of release 1.1. The release
run from a clean checkout then rebuilt all three released levels, and their
final DEFs are byte for byte those of release 1.1 (``release_1_2.rst``).

Known weaknesses
----------------

The speed grade meets every limit of its own at 0.8 ns, but its rate
conditions are a fifth shorter in time, and some hold only at shorter
latencies than on the released part (specification, Rate). These stand at
release 1.5.

* The rate of 128 cycles per exchange holds for steady read latencies up to
  about 96 ns, against 120 ns on the released part. A memory target between
  96 and 120 ns keeps the released part at full rate but not the speed
  grade.
* The shootdown round trip must stay under 18.99 us (23,742 cycles), against
  23.74 us.
* Batches of one exchange run at 153.67 cycles per exchange at 0.8 ns (rates
  run), against 128.00 at 1.0 ns, because the status service over the
  100 MHz ring does not get faster.
* The VSS drop is 1.81% of the 2% limit, with the SRAMs' power from scaled
  estimates.
* No own check judges clock slew at SS, since no constraint sets a limit
  there. The sign-off holds 60 ps at the typical corner (26.8 ps), and at SS
  the worst clock pin is a scoreboard register file's at 67.1 ps (67.3 ps in
  the frozen design), measured and not judged (Project checks above).

Not checked
-----------

The core_reset run sweeps its reset over 120 core cycles, 96 ns at 0.8 ns,
which no longer spans a whole register access (design review R1.2-6). The
bench is locked for this release, so that run covers less of the access on
the speed grade than on the released part.
