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
