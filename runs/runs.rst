Layout runs
===========

Each row is a run of the flow that decided something. Slack is in ps, at
the slow corner for setup and at the worse corner for hold, timed as the
last column says. DRC counts the router's markers after detailed routing.

==========================  ==============  ======  ===  ======  ========  ===  ====================  ===============
Run                         Stage reached   WNS     TNS  Hold    Overflow  DRC  Area                  Timed on
==========================  ==============  ======  ===  ======  ========  ===  ====================  ===============
Placement                   placement       +124.0  0    --      0         --   15,061 um2, 57%       ideal clocks
First route                 detailed route  +150.7  0    +10.0   0         237  --                    global routes
Scoreboard on track         detailed route  +138.3  0    +10.1   0         9    --                    global routes
Gap between the banks       GDS             +160.5  0    +10.7   0         0    --                    global routes
First whole sign-off        sign-off        +171.0  0    +10.9   0         0    7,099 um2 of cells    sign-off
Macro grids up to M8        GDS             +165.9  0    +10.7   0         0    --                    extracted
Mesh at 5.4 um, 2.0 wide    detailed route  --      --   --      0         131  --                    --
Mesh at 5.4 um, 1.6 wide    GDS             +153.2  0    +10.2   0         0    --                    extracted
Second whole sign-off       sign-off        +162.5  0    +10.3   0         0    7,090 um2 of cells    sign-off
Clean checkout, make        sign-off        +162.5  0    +10.3   0         0    7,090 um2 of cells    sign-off
Hand-off views              views           +153.2  0    +10.3   --        --   --                    extracted
ECO, first layout           GDS             +29.2   0    +9.5    0         0    238 cells added       extracted
ECO, second layout          sign-off        +90.4   0    +10.3   0         0    7,116 um2 of cells    sign-off
ECO, third layout           sign-off        +114.1  0    +10.3   0         0    7,117 um2 of cells    sign-off
Release 1.0, both designs   release         +162.5  0    +10.3   0         0    7,090 um2 of cells    sign-off
                                            +114.1       +10.3                  7,117 um2 (ECO)
Ring ECO, first layout      GDS             +81.7   0    +10.7   0         0    558 cells added       extracted
Ring ECO, clock copies      GDS             +88.7   0    +10.7   0         0    372 cells added       extracted
Ring ECO, third layout      sign-off        +114.1  0    +10.3   0         0    409 cells added       sign-off
Ring ECO, fourth layout     sign-off        +114.1  0    +10.3   0         0    365 cells added       sign-off
Ring ECO, fifth layout      sign-off        +114.1  0    +10.3   0         0    7,160 um2 of cells    sign-off
Release 1.1, three designs  release         +162.5  0    +10.3   0         0    7,090 um2 of cells    sign-off
                                            +114.1       +10.3                  7,117 um2 (ECO)
                                            +114.1       +10.3                  7,160 um2 (ring)
Speed grade, first layout   sign-off        +61.8   0    +11.6   0         0    7,241 um2 of cells    sign-off
Speed grade, wide straps    sign-off        +64.2   0    +12.0   0         0    7,229 um2 of cells    sign-off
Speed grade, M7 at 0.64     GDS             +82.6   0    --      0         0    83 V6 deck markers    extracted
Speed grade, M6 released    GDS             +57.3   0    --      0         0    drc and ir only       extracted
Speed grade, M5 at 0.312    GDS             +44.6   0    --      0         0    drc and ir only       extracted
Speed grade, kept grid      sign-off        +48.9   0    +11.6   0         0    7,247 um2 of cells    sign-off
Release 1.2, four designs   release         +162.5  0    +10.3   0         0    7,090 um2 of cells    sign-off
                                            +114.1       +10.3                  7,117 um2 (ECO)
                                            +114.1       +10.3                  7,160 um2 (ring)
                                            +48.9        +11.6                  7,246 um2 (fast)
Five-slot, trial layouts    detailed route  +160.7  0    +11.5   4 adj.    0    --                    extracted
Five-slot, first layout     sign-off        +167.9  0    +11.5   4 adj.    0    7,431 um2 of cells    sign-off
Five-slot, recorded         sign-off        +167.9  0    +11.5   4 adj.    0    7,431 um2 of cells    sign-off
Release 1.3, five designs   release         +162.5  0    +10.3   0         0    7,090 um2 of cells    sign-off
                                            +114.1       +10.3                  7,117 um2 (ECO)
                                            +114.1       +10.3                  7,160 um2 (ring)
                                            +48.9        +11.6                  7,246 um2 (fast)
                                            +167.9       +11.5   4 adj.         7,431 um2 (five)
Five-slot base, trials      detailed route  +134.9  0    +42.1   --        0    --                    flow
Five-slot base, RTL fix     detailed route  +106.4  0    +38.7   --        0    --                    flow
Five-slot base, recorded    sign-off        +82.0   0    +10.3   1 adj.    0    7,477 um2 of cells    sign-off
Metal-only, first stages    wiring check    --      --   --      --        0    --                    stage
Metal-only, recorded        sign-off        +81.9   0    +10.3   --        0    7,477 um2 of cells    sign-off
Release 1.4, six designs    release         +162.5  0    +10.3   0         0    7,090 um2 of cells    sign-off
                                            +114.1       +10.3                  7,117 um2 (ECO)
                                            +114.1       +10.3                  7,160 um2 (ring)
                                            +48.9        +11.6                  7,246 um2 (fast)
                                            +82.0        +10.3   1 adj.         7,477 um2 (base)
                                            +81.9        +10.3                  7,477 um2 (metal)
Compact, first layout       sign-off        +123.6  0    +11.1   0         0    --                    sign-off
Compact, spare flops later  sign-off slack  +122.5  0    +11.1   0         0    --                    sign-off
Compact, straps from north  sign-off ir     +111.7  0    +11.0   0         0    --                    flow
Compact, recorded           sign-off        +112.3  0    +11.1   0         0    7,192 um2 of cells    sign-off
Compact, released straps    ir and slack    +126.1  0    +11.1   1 adj.    0    --                    sign-off
Five-slot, released straps  ir and slack    +127.3  0    +10.4   2 adj.    0    --                    sign-off
Release 1.5, seven designs  release         +162.5  0    +10.3   0         0    7,090 um2 of cells    sign-off
                                            +114.1       +10.3                  7,117 um2 (ECO)
                                            +114.1       +10.3                  7,160 um2 (ring)
                                            +48.9        +11.6                  7,246 um2 (fast)
                                            +82.0        +10.3   1 adj.         7,477 um2 (base)
                                            +81.9        +10.3                  7,477 um2 (metal)
                                            +112.3       +11.1   0              7,192 um2 (compact)
Release 1.5, make again     release         +162.5  0    +10.3   0         0    7,090 um2 of cells    sign-off
                                            +114.1       +10.3                  7,117 um2 (ECO)
                                            +114.1       +10.3                  7,160 um2 (ring)
                                            +48.9        +11.6                  7,246 um2 (fast)
                                            +82.0        +10.3   1 adj.         7,477 um2 (base)
                                            +81.9        +10.3                  7,477 um2 (metal)
                                            +112.3       +11.1   0              7,192 um2 (compact)
Low-power, first layout     sign-off        +145.3  0    +11.8   --        0    7,251 um2 of cells    sign-off
Low-power, recorded         sign-off        +156.8  0    +10.6   1 adj.    0    7,229 um2 of cells    sign-off
Release 1.6, eight designs  release         +162.5  0    +10.3   0         0    7,090 um2 of cells    sign-off
                                            +114.1       +10.3                  7,117 um2 (ECO)
                                            +114.1       +10.3                  7,160 um2 (ring)
                                            +48.9        +11.6                  7,246 um2 (fast)
                                            +82.0        +10.3   1 adj.         7,477 um2 (base)
                                            +81.9        +10.3                  7,477 um2 (metal)
                                            +112.3       +11.1   0              7,192 um2 (compact)
                                            +156.8       +10.6   1 adj.         7,229 um2 (gated)
Changed RTL, frozen core    floorplan       --      --   --      --        --   259.362 x 105.3 die   --
Changed RTL, gated tree     tree            --      --   --      --        --   no one SRAM depth     flow
Changed RTL, metal-only     detailed route  --      --   --      --        --   A2 without access     stage
Changed RTL, frozen drop    sign-off ir     --      --   --      --        0    VDD 2.023%            sign-off
Changed RTL, all levels     sign-off        +144.2  0    +11.4   0         0    7,123 um2 of cells    sign-off
                                            +80.3        +11.4                  7,148 um2 (ECO)
                                            +80.3        +12.3                  7,189 um2 (ring)
                                            +69.2        +11.4                  7,150 um2 (fast)
                                            +159.0       +9.9                   7,509 um2 (base)
                                            +158.9       +9.9                   7,509 um2 (metal)
                                            +147.6       +10.0                  7,192 um2 (compact)
                                            +166.1       +10.7                  7,255 um2 (gated)
==========================  ==============  ======  ===  ======  ========  ===  ====================  ===============

In the overflow column, "adj." counts gcell edges over the capacity that
the routing adjustment leaves, each of which still had free tracks.

The records of the runs:

- ``route_pin_access.rst``: routing violations at the scoreboard and between the banks
- ``sram_clocks.rst``: SRAM clock pins ahead of the registers
- ``signoff_first.rst``: the first whole sign-off, IR drop and scan enable slew
- ``ir_drop.rst``: the power grid changes that brought the static drop within 2%
- ``signoff_pass.rst``: the second whole sign-off, which passed; its figures are in ``signoff.csv``
- ``signoff_clean_checkout.rst``: ``make signoff`` from a clean checkout, which passed with the same figures
- ``handoff_views.rst``: self-contained hand-off constraints, their read-back in a bare timer, and the committed views
- ``eco_first_layout.rst``: the first ECO layout, whose cones matched by random values alone, and the solver that decides since
- ``eco_signoff.rst``: the ECO sign-off, the cells that repair moved and the chain balance, and the passing run with its instance count
- ``release_1_0.rst``: ``make signoff`` from a clean checkout of release 1.0, and the release runs of both designs
- ``release_1_1.rst``: ``make signoff`` from a clean checkout of release 1.1, and the release runs of the three designs
- ``ring_eco.rst``: the ring ECO's cones, its five layouts (clock and scan enable copies, port buffers), the bench's run count, and its sign-off
- ``release_1_2.rst``: ``make signoff`` from a clean checkout of release 1.2, and the release runs of the four designs
- ``speed_grade.rst``: the 1.25 GHz speed grade's layouts, the strap widths that recovered its drop below M9 (drop maps ``drop_fast_before.png`` and ``drop_fast_after.png``, made by ``flow/scripts/drop_map.py``), its ports, synchronizers and sign-off, and its known weaknesses
- ``release_1_3.rst``: ``make signoff`` from a clean checkout of release 1.3, the full disk that stopped it at the derivative, the derivative's part run again, and the release runs of the five designs
- ``five_slot.rst``: the five-slot derivative's trial layouts, its first layout and sign-off, the drop map ``drop_five_slot.png``, its own checks and the recorded run
- ``five_slot_spares.rst``: the derivative's base with spare cells: the spare grid's three layouts, the spare flops held in low Vt, the RTL fix from the pipeline model, the recorded sign-off with its own checks, the trace of its setup loss against release 1.3, and its known weaknesses
- ``release_1_4.rst``: ``make signoff`` from a clean checkout of release 1.4, uninterrupted for all six designs, with its disk use, and the release runs of the six designs
- ``five_slot_metal_eco.rst``: the metal-only change: its changed cones, the two results that the wiring check refused, the nets and layers changed, the cell count of the revision pair, the recorded sign-off with its own checks, and the stage's known weaknesses
- ``compact.rst``: the compact outline's floorplan, its first placement with the picture and congestion map (``compact_first_place.png``, ``compact_first_congestion.png``), the spare flops held from routing on, the horizontal straps kept against the north edge with the drop maps (``drop_compact_first.png``, ``drop_compact.png``), the recorded sign-off with its own checks, and its known weaknesses
- ``release_1_5.rst``: two runs of ``make signoff`` from clean checkouts of release 1.5: the second passed uninterrupted for all seven designs, the first lost its metal-only sign-off to the kernel's out-of-memory killer beside three release runs; their memory and disk use, the release runs of the seven designs on each build, and the trace of the speed grade's port register skew
- ``low_power.rst``: the low-power part: where the ring ECO's power goes, by group, macro clock pin and register group, with each lever's estimate; the gated RTL and its proofs; the first layout, whose drop failed in the row above bank a, and the recorded one, with the drop maps (``drop_ring_eco.png``, ``drop_low_power_first.png``, ``drop_low_power.png``); the power after the gates; the pulse counts; and why no register gate was added
- ``release_1_6.rst``: ``make signoff`` from a clean checkout of release 1.6, uninterrupted for all eight designs, with its memory and disk use, and the release runs of the eight designs
- ``read_issue_and_stop.rst``: the read issue one cycle early and the stop cleared before a slot frees, in every level: causes, the bench memory's latency count, the new tests before and after, the four flow changes that the new layouts needed, the derivative's long-shootdown goal left open, and the sign-off of all eight levels
- ``long_shootdown_test.rst``: the derivative's long-shootdown test with each target's latency equal to its lead, the sign-offs of the derivative and its metal-only change that it closed, the two random rate cases that moved with it, and the own checks run after them
- ``metal_rules.rst``: the M7 straps of 0.64 um that broke the kit's width rule on the compact, the speed grade and the derivative, the own check of the rules that the flow's deck leaves out, the new layouts with 0.544 um straps, the metal-only splice change they needed, and the sign-offs and checks of the four levels
