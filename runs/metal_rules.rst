Metal rules beyond the flow's deck
==================================

The compact's GDS broke rule M7.W.3 of the ASAP7 design rule manual, which
sign-off had not shown, and so did the speed grade's and the derivative's.
This record covers how the rule was missed, the project's own check of the
rules that the flow's deck leaves out, the grid change on the three levels,
their new layouts, and the sign-offs and checks run on them.

The fault
---------

Rules W.3 and W.4 of M4 to M7 (design rule manual, sections 3.14 and
3.16) allow a line to be 1, 5, 9, 13 or 17 times the minimum width across
its routing direction: not an even multiple (W.3), and not an odd multiple
that spans an even number of tracks (W.4). The width tables of the kit's
technology LEF list the same widths. The speed grade's M7 straps were
0.64 um, 20 times 32 nm, which is M7.W.2's maximum width but breaks W.3,
and the derivative and the compact had the same straps. The released
0.544 um straps are 17 times 32 nm and pass.

The flow's deck tests M7.W.3 only on the horizontal edges of width pairs
under 0.641 um, so it tests a vertical strap only where a piece of it is
shorter than that. On the compact it flags 4 short pieces of core strap under the
descriptor store, the first at (2.58, 5.70) um, and passes the 145 long
ones. Sign-off reads 52 of the compact's 260 windows of 10 um; with
``--only drc --seed 9`` they include that place, and the run (before the
change, on the layout of commit 3d0be8b) failed ``rule/M7.W.3`` with those
4 markers.

The deck also leaves gaps at short edges unjudged. Its M1 to M3 rules S.2
to S.5 (section 3.12) take the pairs of a space check and drop each whose
marker touches an edge longer than the class, and a line's tip always
touches its two long sides, so none of them can fire on a line end.

The own check
-------------

``checks/metal_rules.drc`` (``make check-metal-rules``, in every level's own
checks) codes those rules over the whole die:

* M4 to M7, W.3 and W.4: the length of every edge across a line of the
  merged layer, for a vertical layer its horizontal edges. An even multiple
  fails W.3, 3, 7, 11 ... times the minimum fails W.4, and a length that is
  no multiple fails W.4-grid. M4 inside a macro's outline is left out: the
  SRAMs are empty cells in the GDS, their supply pins are the kit's M4
  bars of 0.096 um, and the grid's M4 to M5 via pads (0.12 by 0.08 um,
  7,519 on the compact) lie on those bars. The outlines come from the
  macros' LEF files.
* M1 to M3, S.2 to S.5: the gap between facing edges (projection metric) by
  the lengths of the two edges, as the manual's figures draw them.
* Counted, not judged: gaps under those values between edges that do not
  face each other, which the deck judges as corner-to-corner spacing
  (20 nm, S.6), and facing runs under 44 nm between M4 to M7 lines less
  than a track apart (S.5 of sections 3.14 and 3.16), which sign-off counts
  as stock markers since the technology LEF gives the router no such rule.

Read with the Euclidean metric instead, S.4 would also flag tips on
adjacent tracks 18 nm apart and 20 nm offset (26.9 nm corner to corner):
12 such on M2 and 249 on M3 of the compact before the change. The check
counts them under "corners" and does not judge them, since the manual
draws S.2 to S.5 between facing edges and gives corners their own rule,
S.6, which they meet. This is our reading of the manual, not a ruling
from it.

``make checks-negative-metal-rules`` writes a good and a bad input
(``tests/cases/metal_rules_cases.py``). The good one passes every rule; the
bad one fails M7.W.3 (a 0.64 um strap), M5.W.4 (0.168 um), M2.S.2 (a tip
20 nm from a side) and M3.S.4 (tips 25 nm apart), each where the good one
passes. CI runs the pair.

On the layouts of commit 3d0be8b, before the change:

==================  ===========================  =============================
level               M7.W.3                       other judged rules
==================  ===========================  =============================
frozen design       pass                         pass
compact outline     298 edges, 149 straps        pass
speed grade         312 edges, 156 straps        pass
derivative          312 edges, 156 straps        pass
==================  ===========================  =============================

The change
----------

``strap_widths`` of the compact, the speed grade and the derivative now
give M7 0.544 um, the released width and the widest that W.3 and W.4
allow under W.2's 0.64 um (commit 407f391). Their M5 straps stay at
0.312 um (13 times 24 nm, which passes). The three levels were laid out
again from their floorplan stage, whose key holds the settings, at 8
threads; their abstracts came out unchanged and their timing views were
committed. The metal-only change,
made again on the derivative's new base, stopped at its splice: the revision
bit's tie net had an M3 wire running down to a via of the cut stub, and
the router gave it back ending at its new via, 99 nm shorter at the freed
end. The splice now keeps such a wire whole (commit 4120444; nine cases in
``tests/cases/metal_splice_split.py``, run in CI), and the change then
passed its wiring check: 6 nets changed, 4 new, no M5 to M9 or V4 to V9
element changed, no router violation.

The metal rules check passes on all four new layouts and on the frozen
design's.

Sign-off
--------

``signoff run --record`` on the new layouts, the first three side by side
at 4 threads each, then the metal-only change at 6 (figures in
``signoff.csv``):

=================  =======  =======  =========  ========  ============  =================
level              verdict  time     setup, SS  hold, FF  port skew     IR drop VDD, VSS
=================  =======  =======  =========  ========  ============  =================
compact outline    PASS     1,704 s  +147.8 ps  +10.3 ps  14.6 ps       1.62%, 1.60%
speed grade        PASS     1,946 s  +37.5 ps   +11.5 ps  9.3 ps        1.49%, 1.82%
derivative         PASS     1,997 s  +160.0 ps  +9.9 ps   16.6 ps       1.57%, 1.67%
metal-only change  PASS     1,460 s  +160.0 ps  +9.9 ps   16.6 ps       1.57%, 1.67%
=================  =======  =======  =========  ========  ============  =================

Before the change the same levels read +147.6, +69.2, +159.0 and
+158.9 ps of setup, and VDD 1.74%, 1.40%, 1.55% and 1.55%, VSS 1.48%, 1.77%,
1.65% and 1.65% of drop. Every level stays within its limits. The speed
grade lost 31.7 ps of setup slack at its 0.8 ns period; no bench figure
moved on any level.

After the change, ``--only drc --seed 9`` on the compact passed in 685 s,
with the place of the first marker among its 52 windows.

Own checks
----------

Each level's own checks ran after its sign-off and passed: ``make
compact-own-checks``, ``make fast-own-checks`` and ``make
five-slot-own-checks`` (floorplan, scan, clock, Vt and metal rules checks,
the X check, the views' read-back, the abstract or north-edge check and,
for the compact, the placed netlist's proof), and the parts of ``make
five-slot-metal-eco-signoff`` after the sign-off command (checks, X check,
both equivalence proofs, the views' read-back and the abstract against the
base's). The speed grade's super-low Vt share is now 0.9% (400 cells). The
clock figures of the integration notes come from these runs and from
``make clock-latency`` on the speed grade; the derivative's ``clk_core``
skew at SS is now 41.0 ps (30.6 before), with its SRAM clock pins 27.3 to
92.8 ps ahead of its registers.

The metal rules check also ran on the frozen design, the late change, the
ring ECO and the low-power part, built on this machine from their
unchanged inputs. All eight levels pass its 24 judged rules. Its counts,
which it does not judge:

====================  ==================================  ==============
level                 facing runs under 44 nm, M4 to M7   corner gaps,
                                                          M2 and M3
====================  ==================================  ==============
frozen design         1,852, 454, 256, 22                 15, 205
late change           2,198, 474, 286, 24                 16, 222
ring ECO              2,390, 524, 310, 24                 16, 233
speed grade           2,194, 508, 258, 28                 14, 214
derivative            2,520, 680, 360, 42                 10, 253
metal-only change     2,520, 680, 360, 42                 10, 253
compact outline       2,318, 538, 314, 42                 5, 249
low-power part        1,942, 468, 266, 16                 16, 203
====================  ==================================  ==============

Not run
-------

* The frozen design, the late change, the ring ECO and the low-power part
  were not signed off again with ``--record``, since none of their inputs
  changed; ``make signoff`` below compared them with their recorded
  figures.
* No release run (``signoff run --release``) was made.

Continuous integration
----------------------

``.ci/run`` from a clean clone of commit 3d0c8c7, with an empty HOME:
25 of 25 steps passed in 741 s, the metal rules check's and the metal-only
splice's bad inputs among them.

make signoff from a clean clone
-------------------------------

We cloned commit 3d0c8c7 into an empty folder, with the build folder a new
empty link, and ran ``make signoff`` at 16:52 with nothing else running.
Its three chains rebuilt all eight levels and ran the whole sign-off and
every own check and proof on each, the metal rules check among them. All
eight gave SIGNOFF PASS, each comparing its figures with ``signoff.csv``,
and the chains exited 0. It took 9,179 s (2 h 33 min). The machine's used
memory, sampled every 30 s, peaked at 34,014 MiB, and the build folder
holds 22 GB. The later commits change only this record and the README.
