Compact outline
===============

The compact outline (specification, Compact outline) lays out the ring
ECO's function from synthesis on a die of 259.956 x 92.07 um with
``make compact``, 1 min 50 s from synthesis to GDS at 4 threads. We held
the review of its floorplan (design review, R1.5-5 to R1.5-8) before the
first layout and took its fixes into it.

Floorplan
---------

The first synthesis gives 32,619 cells, 11,104 of them registers, and
5,380.0 um2 of standard cells, which with the 8,467.0 um2 of macros fills
59.7% of the 257.796 x 89.910 um core. The floorplan stage placed the
macros at these places (um, die coordinates).

=============================== ===================== ===================
macro                           x                     y
=============================== ===================== ===================
descriptor store (MY)           1.080 to 17.800       6.768 to 90.768
bank a, nine lanes              36.620 to 241.100     58.608 to 80.208
bank b, nine lanes              36.620 to 241.100     36.720 to 58.320
scoreboard file 0 (R0)          224.380 to 232.740    1.104 to 34.704
scoreboard file 1 (MY)          232.868 to 241.228    1.104 to 34.704
=============================== ===================== ===================

Bank a's top stands 11.862 um below the north edge, as released, and the
files' halo ends 0.016 um below bank b's. Both file pin edges (224.380 and
241.228 um) are on lane 7's phase of the 0.144 um track period (review
R1.5-6). The 140 ring pins take M6 from y 7.89 to 47.63 um, the 60
shootdown pins y 23.92 to 68.11 um, and the north-edge check finds all
1,502 north pins as the frozen abstract has them.

First placement
---------------

The first placement (``compact_first_place.png``, drawn like the layout
picture, with the spare groups in red) fills the south band with logic
from the store to the east column. Global placement ended at an overflow
of 0.099, and after repair the placed design filled 65.3% of the core.
The spare script put 29 groups, 377 cells, 1.03% of 36,759 placed cells,
and every control register lay within 30.4 um of a group, the farthest a
scoreboard read data register beside the files. The coarse point at x
240.5 um, inside the wall of lane 7 and the files, moved sideways out of
it (review R1.5-5). Placement repair left +94.3 ps at SS on ideal clocks,
on an event counter, against +144.4 ps for the frozen design.

The congestion map (``compact_first_congestion.png``, made by
``flow/scripts/congestion.tcl`` from a global route of the placed layout
with the flow's layers and 25% adjustment, macros shown as full) has its
densest routing in the lane channels and the middle of the south band,
and no overflow anywhere. Against the same route of the frozen design's
placement, the shorter die carries more demand on each layer.

========= ================= ================
layer     frozen design     compact
========= ================= ================
M2        28.5%             34.2%
M3        28.5%             35.3%
M4        22.1%             27.3%
M5        13.1%             17.3%
M6        7.5%              14.2%
M7        3.0%              4.6%
total     18.1%             23.0%
overflow  0                 0
========= ================= ================

M6 doubles, with the ring wires that cross the store on it. The first
layout then routed with no overflow and no router violation.

First sign-off
--------------

The first layout passed every check of the sign-off command but the
record, which had no row for the new design yet, and every own check::

    PASS  slack        36 of 36 items passed, 236 s
    PASS  ir           2 of 2 items passed, 1221 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL jarnsaxa_dma_compact (not signed off): 29 passed; failed: record; ...

Setup at SS was +123.6 ps (``counter[1][8]`` to ``counter[1][30]``), hold
+11.1 ps at FF, and the workload drew 133.4 mW. Two things changed after
it: how the spare flops are held, and the places of the horizontal straps.

Spare flops
-----------

The derivative's base lost slack on its counters when its spare flops were
held from the stitch on (run record Five-slot base with spare cells, Setup
loss traced). The compact's flow now holds them from routing on: repair
after placement and after the tree may change their Vt, and before the
repair on extracted wires each goes back to ``SDFHx1_ASAP7_75t_L`` and is
held, so that the last repair buffers any hold path that the faster flop
leaves. The compact showed only a small part of the base's loss.

=================================== ===================== =====================
figure                              held from the stitch  held from routing
=================================== ===================== =====================
flow's final setup, SS              +116.6 ps             +118.8 ps
sign-off setup, SS                  +123.6 ps, counters   +122.5 ps, ``m_axi_wready`` to
                                                          a drain register; counters
                                                          above +133.8 ps
sign-off hold, FF                   +11.1 ps              +11.1 ps, a spare flop to
                                                          the next scan input
spare flops in low Vt at the end    29 of 29              29 of 29, all 29 put back
=================================== ===================== =====================

The counters gained at least 10 ps, and another path of the same layout
became the worst, so the worst slack stayed the same within 1.1 ps. Both
layouts ran once, so differences of a few picoseconds are within what a
new placement moves.

Power grid and drop
-------------------

The specification estimated about 1.2% on VDD and about 1.55% on VSS
before the first layout. The first sign-off read VDD 1.64% and VSS 1.32%,
with the worst VDD cell in the row just above bank a (a data register of
lane 4 at y 81.27 um) and the worst VSS at scoreboard file 1. The drop
map (``drop_compact_first.png``, VDD above VSS, made by
``flow/scripts/drop_map.py``) shows VDD high along the rows above bank a
and in the lane channels.

The core and macro grids are the released ones, but the pitch counts from
the core's south edge. The core is 12.96 um, 2.4 pitches, shorter, so the
horizontal M6 and M8 straps moved 2.16 um against the staging band and the
north edge, nearly swapping VDD and VSS over the band. The compact's
settings now give M6 and M8 offsets that keep their released distances
from the north edge. A layout with that change alone read:

=================================== ============ ============ ==============
grid                                VDD drop     VSS drop     worst place
=================================== ============ ============ ==============
estimate before the first layout    about 1.2%   about 1.55%  lane channels
first layout                        1.64%        1.32%        VDD above bank a
M6 and M8 from the north edge       1.19%        1.48%        VSS lane channels
recorded layout (both changes)      1.20%        1.48%        VSS lane channels
=================================== ============ ============ ==============

The recorded layout's map is ``drop_compact.png``. Its worst VSS place is a
clock leaf buffer in the lane channel beside lane 5 (170.9, 68.6 um), and
its worst VDD place the row above bank a, where the released part has its
worst places too. The estimate held within 0.07 points on each rail.

Recorded sign-off
-----------------

The recorded layout has both changes. Its views were committed, and it
was signed off with ``--record``, which wrote its 30 figures to
``signoff.csv``::

    PASS  slack        36 of 36 items passed, 224 s
    PASS  ir           2 of 2 items passed, 1290 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       30 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jarnsaxa_dma_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

=================================== ======================= =====================================
figure                              ring ECO                compact outline
=================================== ======================= =====================================
die                                 27,303 um2              23,934 um2 (at most 24,000)
setup, func, SS                     +114.1 ps               +112.3 ps, ``m_axi_wready`` to
                                                            ``output_lanes[3].source[2]``
hold, FF                            +10.3 ps                +11.1 ps, ``spare_21_flop`` to the
                                                            next scan input
shift setup, SS                     +750 ps                 +766.5 ps
port register skew, ``clk_core``    17.1 ps                 11.3 ps
clock slew, typical                 27.6 ps                 27.2 ps
static IR drop                      VDD 1.41%, VSS 1.67%    VDD 1.20%, VSS 1.48%
power, workload, typical            133.5 mW                133.3 mW
cells, synthesized and placed       32,598, 43,424          32,598, 43,525 (377 spares)
cell area                           7,160 um2               7,192 um2
utilization, routed                 59.3%                   68.0%
rate, ring flits                    127.99, 1.000           127.99, 1.000
coverage, lines and branches        99.85%, 99.66%          99.85%, 99.66%
mutants, all and control            30 of 30, 17 of 20      30 of 30, 17 of 20
router violations, DRC, LVS         0                       0
=================================== ======================= =====================================

The worst setup path is now an AXI input, ``m_axi_wready``, into the drain's
output select, at +112.3 ps against the flow's +108.7 ps. The counters'
worst is above it. The ring ECO's figures are those of its release run.

Own checks
----------

On the recorded layout the project's own checks passed (``make
compact-checks``, ``make compact-xcheck``, the read-back of the hand-off
constraints and the placed netlist's equivalence):

- floorplan and scan targets: outline 2.823 against the settings' 2.82,
  59.7% at synthesis against 59.7%, 21 macros with their keep-outs and
  channels, pins on their edges, layers within M1 to M7, 29 spare groups
  of the mix, 1.03%, reach 30.4 um against 50 um;
- 17 chains, 11,121 flops on them, 0 wrong bits in the shift run; no
  super-low Vt cell;
- clocks at SS and FF with the routed parasitics: ``clk_core`` 268.3 to
  296.9 ps at SS (skew 28.7 ps), the 23 SRAM clock pins 33.0 to 60.5 ps
  ahead of the registers at SS and 18.5 to 35.6 ps at FF;
- the north-edge check: 1,502 of 1,502 north pins at the frozen
  abstract's x, layer, width, order and distance from the north edge;
- the four-state run after reset and the read-back of the six constraint
  files;
- the placed netlist proved equal to the compact's RTL, which is the ring
  ECO's patched RTL with the top renamed.

Drop with the released strap widths
-----------------------------------

The compact took the speed grade's wider M5 and M7 straps from its first
layout. To measure what they give it, a scratch clone of commit 2e8f580
changed one line of ``compact/settings.tcl``, to the released widths
(``set strap_widths {M5 0.12 M6 0.288 M7 0.544}``), rebuilt the compact
from synthesis in a build folder of its own (``make compact THREADS=8``)
and ran the drop and slack checks alone on that layout (``signoff run
signoff/jarnsaxa_dma_compact.toml --only ir -j 8``, then ``--only slack -j
6``, each with an output folder of its own)::

    PASS  ir           2 of 2 items passed, 388 s
    drop/VDD 1.3307 % (at most 2), 9.31 mV at u_copy_engine.fill.line_lanes[4].data[4]$_DFF_P_ (160.569, 81.27)
    drop/VSS 1.6507 % (at most 2), 11.6 mV at _48339_ (223.02, 58.32)
    setup/func/SS 0.12607 ns (at least 0), m_axi_wready to u_copy_engine.drain.output_lanes[3].source[2]$_DFF_P_/D
    hold/func/FF 0.011083 ns (at least 0), spare_21_flop/QN to u_register_interface.u_control_registers.crossing_read_data[15]$_DFFE_PP_/SI

=================================== ======================= ======================= =======================
figure                              ring ECO, released      compact, released       compact, recorded
                                    straps                  straps (scratch)        (speed grade's straps)
=================================== ======================= ======================= =======================
static IR drop, VDD                 1.41%                   1.33%                   1.20%
static IR drop, VSS                 1.67%                   1.65%                   1.48%
setup, func, SS                     +114.1 ps               +126.1 ps               +112.3 ps
hold, FF                            +10.3 ps                +11.1 ps                +11.1 ps
=================================== ======================= ======================= =======================

With the released straps the compact would still meet the 2% bar, a little
below the released outline on the same straps; the speed grade's wider
straps take about 0.13 points off VDD and 0.17 off VSS. The same worst
setup path, from ``m_axi_wready``, had 13.8 ps more slack on the scratch
layout, whose placement and routing are its own; the flow read +122.4 ps
there after extraction against +108.7 ps, with one gcell edge over the
adjusted capacity but none short of tracks, and no router violation. That
points to the wide M5 straps taking routing room from the logic, but it
rests on one layout of each kind. Only the drop and slack were checked on
the scratch layout, and nothing of it was committed; the recorded layout
keeps the speed grade's straps, and a later revision could trade about
0.15 points of drop for the setup margin.

Known weaknesses
----------------

The compact outline meets every limit of its own. These are its weaknesses
at release 1.5.

* It is not a drop-in for the released outline. Its north edge and pins are
  the released ones, but its south, east and west edges, its ring pins on
  M6 beside the store and its shorter M9 straps need a chip floorplan of
  their own (integration notes, Ring ECO and compact outline).
* It has spare cells but no metal revision field, since its only source
  change is the top's name, so a metal-only change of it would leave the ID
  unchanged (design review R1.5-8).
* Its SRAM clock pins arrive 33.0 to 60.5 ps ahead of the registers at SS
  and 18.5 to 35.6 ps at FF, around the planned 50 ps, as in the released
  designs.
* Its routing is denser than the released part's. A global route of the
  first placement used 23.0% of the tracks against 18.1%, with M6 doubled by
  the ring wires over the store, though without overflow (First placement).
* Holding the spare flops from routing on, the fix that the derivative's
  trace pointed to, moved the compact's counters up by at least 10 ps, but
  another path became the worst and the worst slack stayed within 1.1 ps
  (Spare flops). Its worst path is now an AXI input, ``m_axi_wready``, at
  +112.3 ps.
* It takes the speed grade's wider M5 and M7 straps. A scratch layout with
  the released widths read 1.33% on VDD and 1.65% on VSS, within the 2% bar,
  against 1.20% and 1.48% recorded, and +126.1 ps of setup slack at SS on
  the same worst path against +112.3 ps (Drop with the released strap
  widths). Only its drop and slack were checked, on one layout.
* The three control mutants of the released designs survive in it too, and
  the rate at a 24,000-cycle round trip is 129.01, as in the ring ECO.

Not checked: the compact in a chip floorplan, whose grid and neighbours
are outside this block.
