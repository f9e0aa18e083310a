Five-slot base with spare cells
===============================

Release 1.4 gives the derivative's base spare cells and a metal revision
field (specification, Five-slot derivative, Spare cells and metal revision)
and lays it out again with ``make five-slot`` at 8 threads. Each layout
took about 1 min 30 s from synthesis to GDS.

Spare grid
----------

The first layout put a coarse grid of 8 by 2 points and a fine one of 8 by
2 over the control area, and moved each point that fell on a macro to the
nearest free place. Most coarse points landed in the staging band and were
pushed into the lane channels, and several coarse and fine points met in
the south band, so groups stood on top of each other (32 groups). The
second layout dropped points on macros instead, which gave 33 groups but
none in the north strip above the staging band: the remap port registers
there were 72.2 um from the nearest group, and the new floorplan check
failed its reach of 40 um.

The grid now works in microns. A coarse point of the 36 by 34 um grid that
falls on a macro moves up or down within its own row of the grid to the
nearest free place, which keeps a row of groups in the north strip, and the
fine grid of 20 by 16 um over the control area drops points on macros and
points within half a pitch of one already taken. The fine pitch was sized
on the 1.3 placement to about 1% of the cells (28 groups at 24 by 16 um, 31
at 20 by 16 um). The third layout had 32 groups, 416 cells, 1.08% of the
placed cells, with every control register within 46.6 um of a group, and
the reach was set to 50 um.

Spare flops
-----------

The review of the plan (R1.4-6) found that all 32 spare flops came out of
the routed base as ``SDFHx1_ASAP7_75t_R``, while the group mix names the
low-Vt flop, and the check then counted every group as broken. Holding the
flops from the clock tree on was not enough: the next base still had them
in regular Vt, already in the placed database, so repair after placement
changed them. They are now ``dont_touch`` from the stitch on, freed while
the tree builder clocks them and held again after it. The routed base keeps
all 32 in low Vt.

RTL fix
-------

Between the third and fourth layouts the scoreboard pipeline model found a
hang in the derivative's bank (Protocol models, Written test in the
derivative's bank), and the patch now takes the written test at the grant.
That adds two flip-flops a bank, so the chains hold 11,481 flops instead of
11,477, and the layout moved.

=================================== ============ ============ ============
layout                              third        RTL fix      final
=================================== ============ ============ ============
spare groups (cells)                32 (416)     32 (416)     32 (416)
spare share of placed cells         1.08%        --           1.08%
farthest control register           46.6 um      --           47.7 um
spare flops in low Vt               0 of 32      0 of 32      32 of 32
setup, flow's final report, SS      +134.9 ps    +106.4 ps    +74.1 ps
hold, flow's final report           +42.1 ps     +38.7 ps     +35.1 ps
router violations                   0            0            0
=================================== ============ ============ ============

The floorplan check was not run on the placed database of the layout with
the RTL fix, hence the two dashes.

The worst setup paths of the final base are the event counters of
``control_registers`` (``counter[1][8]`` to ``counter[1][31]``), the same
group as release 1.3's worst sign-off path. The flow's setup slack fell by 32 ps
between the layout with the RTL fix and the final one, whose only change
is the held spare flops. No spare flop lies on the counters' paths, and we
did not trace the cause further.

The layout was then changed once more: each revision partner got a net of
its own without a load (run record of the metal-only change, Cell count).
That moved nothing and left the flow's figures as above.

Sign-off
--------

The final base, with its views committed, was signed off with
``--record``, which wrote its 33 figures to ``signoff.csv``::

    N/A   record       33 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jarnsaxa_dma_five_slot: 29 passed; not applicable: frozen, antenna, levels, faults, record

=================================== ============================ ============================
figure                              release 1.3                  base with spares
=================================== ============================ ============================
setup, func, SS                     +167.9 ps                    +82.0 ps, ``counter[1][8]`` to
                                                                 ``counter[1][31]``
hold, FF                            +11.5 ps                     +10.3 ps, ``spare_3_flop`` to
                                                                 the next flop's scan input
port register skew, ``clk_core``    9.9 ps                       12.8 ps
clock slew, typical                 25.3 ps                      26.9 ps
static IR drop                      VDD 1.55%, VSS 1.65%         VDD 1.55%, VSS 1.65%
power, workload, typical            168.1 mW                     168.0 mW
cells at synthesis                  34,069                       34,118
utilization, synthesized netlist    56.5%                        56.5%
utilization, routed (flow)          64.0%                        64%
cell area                           7,431 um2                    7,477 um2
coverage                            99.85%, 99.68%               99.85%, 99.68%
mutants                             30 of 30, 17 of 20           30 of 30, 17 of 20
=================================== ============================ ============================

The worst hold path now runs from a spare flop to the next flop of its
chain, in both modes, and meets the 10 ps that hold repair aims at. The
drop is the same to two decimals. The spare gates do not switch, and only
the 32 spare flops take clock power.

Own checks
----------

On the final base the project's own checks passed (``make five-slot-checks``,
``make five-slot-xcheck``, the read-back of the hand-off constraints,
``make compare-five-slot-abstract`` and the placed netlist's equivalence):
floorplan and scan targets with the spare groups and revision pairs (32
groups, 1.08%, reach 47.7 um against 50 um, 4 pairs); 17 chains, 11,481 flops
on them, 0 wrong bits in the shift run; no super-low Vt cell; clocks at SS
and FF with the routed parasitics, ``clk_core`` skew 30.6 ps at SS; the
four-state run; 6 of 6 constraint files read back; the abstract equal to
the frozen design's, 1,741 pins; the placed netlist equal to the RTL.

Setup loss traced
-----------------

For release 1.5 we traced the fall from +167.9 to +82.0 ps on the two
committed bases, each rebuilt in a folder of its own and left unchanged:
release 1.3 (8d01f99) from a clean clone with ``make five-slot`` at 4
threads, and release 1.4 (cb940db) as the release run built it. Both were
timed on the sign-off's databases and extraction at SS.

The worst 1.4 endpoint, ``counter[1][31]`` from ``counter[1][8]``, has
+186.2 ps in 1.3. Its cells lie in the same patch of about 7 by 4 um in
both, with 32.9 um of routed wire in 1.3 and 35.7 um in 1.4, and launch
minus capture latency is 39.7 ps against 38.3 ps. The counters have no
clock gate, and their clock leaves drive no spare flop. The whole loss is
in the cells' threshold voltage.

=============================== ================ ================
figure                          release 1.3      release 1.4
=============================== ================ ================
slack, same endpoint            +186.2 ps        +82.0 ps
launch latency                  284.0 ps         269.9 ps
capture latency                 244.3 ps         231.6 ps
data delay, clock pin to D      754.8 ps         862.4 ps
path gates, low / regular Vt    15 / 4           7 / 11
cell-to-cell / routed length    27.5 / 32.9 um   30.7 / 35.7 um
=============================== ================ ================

Swapping only the Vt of the path's gates in a scratch timing session
moves the slack by the whole amount: the 11 regular-Vt gates of 1.4 in low
Vt give +208.2 ps, and the 15 low-Vt gates of 1.3 in regular Vt give +3.3
ps. In 1.4, 15 of the 18 gates were low Vt after placement repair, nine
were regular again after the clock tree stage, and routing left seven.

The repair sizes for slack and area together and turns paths that meet
back to regular Vt, down to about the slack of the worst path that it is
still working on. Scratch builds of cb940db, each with one change, split
the loss (flow's final slack, one build each, so the split is indicative):

===================================== =============== ====================
build                                 flow final      worst path
===================================== =============== ====================
release 1.3                           +160.7 ps       ``counter[2][30]``
1.4 without spares                    +113.2 ps       ``counter[6][30]``
1.4 with spares, flops never held     +110.1 ps       ``counter[4][31]``
1.4 as released, flops held           +74.1 ps        ``counter[1][31]``
===================================== =============== ====================

About 47 ps comes without any spare. There the scoreboard fix's new
``s1_written`` path is the worst at placement (+63.2 ps, against +123.8
ps in 1.3) and sets the level to which repair trims the counters. Holding
the 32 spare flops costs about 36 ps more, since from the tree on the held
build's repair stalls on ``s1_written`` at +54.5 ps while the free one goes
on with the counters. Placing the spares costs about 3 ps. Which repair
call made each swap was not isolated, and the dont_touch state of the
path's cells could not be read from the DEF. The tie cells and their nets
were on no counter path.

The 1.4 path, from the release run's setup report at SS (ns)::

    Startpoint: u_register_interface.u_control_registers.counter[1][8]$_DFFE_PP_
    Endpoint: u_register_interface.u_control_registers.counter[1][31]$_DFFE_PP_
        23   13.6810    0.0300    0.0473    0.2686 ^ clkbuf_leaf_45_clk_core/Y (BUFx8_ASAP7_75t_L)
         5    3.0316    0.0570    0.1082    0.3781 v .../counter[1][8]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
         4    2.7352    0.0250    0.0552    0.4333 v _38995_/Y (OR2x2_ASAP7_75t_R)
         3    2.1220    0.0345    0.0573    0.4907 v _38996_/Y (OR3x1_ASAP7_75t_R)
         3    1.7802    0.0421    0.0292    0.5199 ^ _38997_/Y (NOR2x1_ASAP7_75t_R)
         ... (14 more stages, 8 of them regular Vt)
         1    0.6947    0.0124    0.0265    1.1322 v _39281_/Y (AND2x2_ASAP7_75t_L)
                                            1.1323   data arrival time
                                            0.0820   slack (MET)

The same endpoint in 1.3, timed on its sign-off database and extraction
(ps)::

        24   14.1   30.5   43.4  283.2 ^ clkbuf_leaf_52_clk_core/Y (BUFx8_ASAP7_75t_L)
         4    2.6   52.7  104.5  388.5 v .../counter[1][8]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
         4    2.2   45.4   37.6  426.4 ^ _39008_/Y (INVx1_ASAP7_75t_R)
         3    2.3   34.6   40.7  467.4 ^ remap5586/Y (AND3x1_ASAP7_75t_L)
         3    2.1   26.2   19.2  486.8 v _39014_/Y (NAND2x1_ASAP7_75t_L)
         ... (15 more stages, 13 of them low Vt)
         1    0.6   17.6   46.4 1038.7 v _39101_/Y (AO32x1_ASAP7_75t_R)
                                1038.8   data arrival time
                                 186.2   slack (MET)

The base's slack is therefore not lost to a fault. It is margin that
repair spent on area and leakage, down to the level of an unrelated worst
path, and part of it is lost to the held spare flops. The compact outline's
flow takes this in (run record Compact outline, Spare flops).

Known weaknesses
----------------

The derivative's base meets every limit of its own at 1.0 GHz. These are
its weaknesses at release 1.5.

* Its SRAM clock pins arrive 10.8 to 73.2 ps ahead of the registers at SS
  (0.6 to 38.7 ps at FF), most of them by less than the planned 50 ps, as in
  the released designs. Hold at their inputs passes in sign-off.
* An acknowledgment reaches the scoreboard two cycles later than in the
  released part, and the recovery stage takes at most one every second
  cycle, against two per 128 cycles at full rate.
* The pipeline model is cut to stay under five minutes (274 s): one tag
  wait read per run, of entry 0 only, one read-done event and one write
  response per exchange, no reuse of an entry, and one-register port FIFOs
  (Protocol models). The bench case for its three file switches runs in the
  first pass after a core reset, not in the second pass over the store, so
  the wrapped allocation pointer is not exercised there. The case's printed
  offsets are wrong for its last seven rounds (about +1 to +7 cycles,
  printed as 1). Those switches and the second-acknowledgment case were not
  shown failing on broken RTL.
* The released scoreboard bank still takes its written test in stage 3
  against the allocation pointer, which the model showed to be unsafe for
  the derivative's tag wait. The released part has no tag wait, but its
  stale acknowledgment test uses the same compare. A stale acknowledgment
  that meets the append of its entry in the first pass after a core reset
  could therefore be counted instead of discarded, and STALE_ACKS would miss
  it. This is reasoning only. No model or run covers the released bank
  since the pipeline model moved to the derivative's, and the released RTL
  stays frozen.
* The four 64x64 register files are mostly empty. The store's high file
  holds 16 useful bits of 64, and each scoreboard file 32 of 64 rows (design
  review R1.3-8). The specification's macro area fixes them.
* It took the speed grade's wider M5 and M7 straps from its first layout. A
  scratch layout with the released widths read 1.58% on VDD and 1.67% on
  VSS, against 1.55% and 1.65%, and +127.3 ps of setup slack at SS against
  +82.0 ps (run record Five-slot derivative, IR drop). The wider straps buy
  almost no drop and may cost setup margin. One layout of each kind does not
  tell how much, and the released base keeps them.
* The three control mutants of the released designs survive in it too.
* Batches of one exchange are still limited by the status service over the
  ring, at about (R + T) / 5 cycles per exchange.
* Its setup slack at SS fell from +167.9 ps in release 1.3 to +82.0 ps. The
  trace found the counters' cells, wires and clock unchanged and the whole
  loss in their Vt (Setup loss traced above). Repair turns paths that meet
  back to regular Vt down to the slack of the worst path that it still works
  on, which the scoreboard fix lowered by about 47 ps and the spare flops
  held from the stitch on by about 36 ps more. The released base keeps its
  flow, and the split rests on one scratch build of each kind.
