Release 1.5
===========

Release 1.5 is commit 39cf4d4. It adds the compact outline
(``jarnsaxa_dma_compact``) beside the six earlier designs. ``make
signoff`` ran twice on it from a clean checkout. The first run lost the
metal-only level's sign-off to a lack of memory, with three release runs
beside it (from "First make signoff" below). The second, from a clean
clone of the record's commit 55147c1, passed uninterrupted for all seven
designs. Commit 55147c1 differs from 39cf4d4 only in README.md,
doc/specification.rst (one paragraph rewrapped) and runs/, none of which
is an input of any build or check step.

Second make signoff
-------------------

We cloned commit 55147c1 into an empty folder, with the build folder a new
empty link and the locked limits' copy reachable beside the clone, and
started ``make signoff`` at 04:22, early in a session. Its three chains
(the frozen design and its two changes; the speed grade, the derivative and
its metal-only change; the compact outline) ran side by side at 5 threads
each. The target rebuilt all seven designs from synthesis or from their
start databases, with their views, ran the whole sign-off and every check
of the project on each, and ended after 146 min 41 s with exit status 0::

    SIGNOFF PASS jarnsaxa_dma: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS jarnsaxa_dma_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS jarnsaxa_dma_ring_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS jarnsaxa_dma_fast: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS jarnsaxa_dma_five_slot: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS jarnsaxa_dma_five_slot_metal_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS jarnsaxa_dma_compact: 30 passed; not applicable: frozen, antenna, levels, faults
    chains exit: released 0, derived 0, compact 0

Every sign-off compared the lock and passed it. The project's own checks
passed on every design, the same list as in the first run below: among
them 17 of 17 scan chains shifted on each design, and the compact's
north-edge check found 1,502 of 1,502 north pins where the frozen abstract
has them. The final DEFs of the six earlier designs are byte for byte
those of the rebuild of release 1.4 (commit cb940db), and the compact's is
byte for byte that of its recorded sign-off, compared with ``cmp``. The
checkout was still clean afterwards.

A release run of a configuration could start once ``make signoff`` had
printed that design's verdict, but only one for each chain that had ended,
and only while the machine's used memory was under 28 GB; after ``make
signoff`` ended, up to three ran at a time. Each ran at 5 threads. The
frozen design's release run started at 05:03, once the compact's chain had
ended, beside the two chains still running; the speed grade's and the
compact's followed it one at a time; the read-error ECO's and the base's
started at 06:35, once a second chain had ended; and the ring ECO's and
the metal-only change's after ``make signoff`` ended at 06:49.

A script beside the run read the used memory of the whole machine, the
build folder's size and the free disk every 30 s.

====================================== =================
figure                                 peak
====================================== =================
used memory, ``make signoff`` alone    34.7 GB (04:32)
used memory, with one release run      32.3 GB (05:19)
used memory, after ``make signoff``    32.6 GB (06:54)
build folder, ``make signoff``         28.7 GB
build folder, with release runs        33.1 GB
free disk, lowest                      57 GB
``make signoff``, wall time            146 min 41 s
====================================== =================

``make signoff`` alone peaked at 34.7 GB ten minutes in, when the three
chains' first sign-off runs overlapped, above the 32.2 GB read
in the first run. Three release runs side by side, after ``make signoff``
had ended, reached 32.6 GB, about 11 GB each at their peaks. One beside
``make signoff`` fitted in the machine's 47 GB; three, in the first run,
did not.

Release runs on the second build
--------------------------------

``signoff run CONFIG --release -j 5 --out build/signoff/release_CONFIG`` on
each configuration ran every check again on the same build with the
release bars, the committed recorded figures and the lock included. Each
took 30 to 34 minutes::

    PASS  lock         3 of 3 items passed, 3 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  lock         2 of 2 items passed, 2 s
    PASS  frozen       5 of 5 items passed, 213 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma_eco: 31 passed; not applicable: antenna, levels, faults

    PASS  lock         2 of 2 items passed, 2 s
    PASS  frozen       5 of 5 items passed, 235 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma_ring_eco: 31 passed; not applicable: antenna, levels, faults

    PASS  lock         3 of 3 items passed, 2 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma_fast: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma_five_slot: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  lock         2 of 2 items passed, 2 s
    PASS  frozen       18 of 18 items passed, 223 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma_five_slot_metal_eco: 31 passed; not applicable: antenna, levels, faults

    PASS  lock         3 of 3 items passed, 2 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma_compact: 30 passed; not applicable: frozen, antenna, levels, faults

Their figures equal those of the first build's release runs, in the table
at the end of this record.

The speed grade's port register skew
------------------------------------

The first build's record gave the speed grade's port register skew at SS as
13.4 ps against 10.7 ps in release 1.4 on the same DEF, and left it
untraced. We traced it. The 13.4 ps was the sign-off's figure
``port_skew_ns``, the largest spread of ``clk_core``'s port registers over
all corners, which for the speed grade lies at FF. The release 1.4 table
read the SS item of the clocks check. The second build's release run gives
the items::

    port_skew/func/SS/clk_core 0.010668 ns (at most 0.04), u_batch_engine.u_shootdown.u_ack.capture_data[5]$_DFF_P_/CLK at 0.2561, mean 0.2668; 0 of 1519 port registers over
    port_skew/func/TT/clk_core 0.0125 ns (at most 0.04), u_copy_engine.fill.port_lanes[4].data[1]$_DFF_P_/CLK at 0.1811, mean 0.1936; 0 of 1519 port registers over
    port_skew/func/FF/clk_core 0.013409 ns (at most 0.04), u_copy_engine.fill.port_lanes[4].data[1]$_DFF_P_/CLK at 0.1394, mean 0.1528; 0 of 1519 port registers over

The clocks check alone (``--only clocks``) on the release 1.4 rebuild's
speed grade, with the same sign-off command, gives the same items, 10.7 ps
at SS and 13.4 ps at FF, and the same 13.4 ps figure.
Nothing moved: the speed grade's skew is 10.7 ps at SS and 13.4 ps at FF in
both releases. For the six other designs the largest spread lies at SS, so
their figures were read alike. The table below now gives the SS item for
every design, and the FF item beside it.

First make signoff
------------------

We cloned commit 39cf4d4 into
an empty folder, with the build folder a new empty link, and ran ``make
signoff``, whose three chains (the frozen design and its two changes; the
speed grade, the derivative and its metal-only change; the compact outline)
ran side by side at 5 threads each. Older build folders of this project had
been removed, which left 93 GB free. A first start of the same run was
stopped after one minute, to add the compact's outline bad input (the
commit above), and started again from an empty build folder at 00:53.

The sign-off command's release run of each configuration started once
``make signoff`` had printed that design's verdict, at first two and later
three at a time, at 3 threads each. That was one run too many for the
machine's memory, and ``make signoff`` did not pass uninterrupted.

The target rebuilt all seven designs from synthesis or from their start
databases, with their views, and ran every check on each. It ended after
151 min 39 s with exit status 2::

    SIGNOFF PASS jarnsaxa_dma: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS jarnsaxa_dma_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS jarnsaxa_dma_ring_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS jarnsaxa_dma_fast: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS jarnsaxa_dma_five_slot: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS jarnsaxa_dma_compact: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    chains exit: released 0, derived 2, compact 0

The metal-only level's sign-off was killed by the kernel for lack of memory
after its slack check, at 03:07, while the ring ECO's sign-off and three
release runs ran beside it and the machine's used memory read 46.1 of 47 GB
(``Out of memory: Killed process ... (python3)``, 6.4 GB resident). Its own
checks, which the chain ran next, passed: floorplan and scan targets with
the spare groups and revision pairs, 17 of 17 chains shifted, the clocks,
the four-state run, the three equivalence proofs, the read-back of the
hand-off constraints and the abstract comparison. We did not run the whole
``make signoff`` again, since that would have taken the rest of the
session. The level's release run below, a whole sign-off with the release
bars on the same build, passed.

The clone stood in a folder without the locked limits' copy beside it, so
the first three sign-offs to run (the frozen design, the speed grade and the
compact) reported the lock comparison as not applicable and counted 29
checks. A link to the locked copy was then put beside the clone, and the
later sign-offs and all seven release runs compared the lock and passed
it. Two release runs that had started just before the link were stopped
and started again.

The project's own checks passed on every design: floorplan and scan
targets (with the spare groups on the derivative's base, the metal-only
level and the compact, and the revision pairs on the first two), the scan
shift through 17 chains (17 passed, 0 failed on each), the super-low Vt
share, the clocks at SS and FF, the four-state run, the read-back of the
hand-off constraints, the abstract comparisons, the compact's north-edge
check (1,502 of 1,502 pins), both equivalence proofs of each released ECO,
the three of the metal-only change and the compact's placed netlist. The
checks' bad inputs, the north-edge check's moved pin among them, run in CI
and not in ``make signoff``.

The final DEFs of the frozen design, the read-error ECO, the ring ECO, the
speed grade, the derivative's base and its metal-only change are byte for
byte those of release 1.4. We compared them with ``cmp`` against a rebuild
of commit cb940db in a folder of its own, whose base and metal-only DEFs
have the hashes that release 1.4's recorded sign-offs read. The compact's
final DEF is byte for byte that of its recorded sign-off.

Its disk, memory and time
-------------------------

A script beside the run read the used memory of the whole machine, the
build folder's size and the free disk every 30 s.

====================================== =================
figure                                 peak
====================================== =================
used memory, ``make signoff`` alone    32.2 GB (01:27)
used memory, with release runs         46.1 GB (03:07)
build folder, with release runs        30.7 GB
free disk, lowest                      59 GB
``make signoff``, wall time            151 min 39 s
====================================== =================

``make signoff`` alone, three chains at 5 threads, stays near 32 GB, so it
leaves room for one release run at a time beside it but not for three.

Release runs on the first build
-------------------------------

``signoff run CONFIG --release`` on each configuration ran every check
again on the same build with the release bars, the committed recorded
figures and the lock included. The metal-only level's run started by hand
once the others were done with memory, at 8 threads, and the ring ECO's at
6::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  frozen       5 of 5 items passed, 194 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma_eco: 31 passed; not applicable: antenna, levels, faults

    PASS  frozen       5 of 5 items passed, 242 s
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma_ring_eco: 31 passed; not applicable: antenna, levels, faults

    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma_fast: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma_five_slot: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  frozen       18 of 18 items passed, 208 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma_five_slot_metal_eco: 31 passed; not applicable: antenna, levels, faults

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma_compact: 30 passed; not applicable: frozen, antenna, levels, faults

Each release run took 20 to 54 minutes, the longer ones with two chains
and two other runs beside them. The compact's goals held its die at 23,934
um2 against the 24,000 um2 limit.

=============================== ========== ========== ========== ========== ========== ========== ==========
figure (release runs, both)     frozen     read-error ring ECO   speed      five-slot  metal-only compact
                                design     ECO                   grade      base       change     outline
=============================== ========== ========== ========== ========== ========== ========== ==========
die (um2)                       27,303     27,303     27,303     27,303     27,303     27,303     23,934
setup slack, func, SS           +162.5 ps  +114.1 ps  +114.1 ps  +48.9 ps   +82.0 ps   +81.9 ps   +112.3 ps
hold slack, FF                  +10.3 ps   +10.3 ps   +10.3 ps   +11.6 ps   +10.3 ps   +10.3 ps   +11.1 ps
static IR drop, VDD             1.40%      1.40%      1.41%      1.22%      1.55%      1.55%      1.20%
static IR drop, VSS             1.67%      1.67%      1.67%      1.81%      1.65%      1.65%      1.48%
clock slew at registers, TT     26.1 ps    26.4 ps    27.6 ps    26.8 ps    26.9 ps    26.9 ps    27.2 ps
port register skew, SS          17.2 ps    17.3 ps    17.1 ps    10.7 ps    12.8 ps    12.8 ps    11.3 ps
port register skew, FF          13.4 ps    13.5 ps    13.4 ps    13.4 ps    11.2 ps    11.2 ps    9.8 ps
cell area (um2)                 7,090      7,117      7,160      7,246      7,477      7,477      7,192
cycles per exchange, workload   127.99     127.99     127.99     127.99     127.99     127.99     127.99
forwarded ring flits            --         --         1.000      1.000      1.000      1.000      1.000
workload power, typical (mW)    133.2      133.3      133.5      165.8      168.0      168.0      133.3
coverage, lines                 99.84%     99.84%     99.85%     99.85%     99.85%     99.85%     99.85%
coverage, branches              99.47%     99.48%     99.66%     99.66%     99.68%     99.68%     99.66%
mutants, drawn                  30 of 30   30 of 30   30 of 30   30 of 30   30 of 30   30 of 30   30 of 30
mutants, control                17 of 20   17 of 20   17 of 20   18 of 20   17 of 20   17 of 20   17 of 20
=============================== ========== ========== ========== ========== ========== ========== ==========

The release runs of both builds gave these figures alike, but for the FF
row of port register skew, which is read from the second build's release
runs alone (the first build's reports had been removed by then). The
figures of the six earlier designs are release 1.4's. The first version of
this record gave the speed grade's port register skew at SS as 13.4 ps,
which is its FF item (traced above); the SS row now gives the SS item of
each design.

The checkout was still clean afterwards. CI (``bash .ci/run``) on a clean
clone of commit dc15eed, which has the release's CI steps but for the
compact's outline bad input, passed its 20 steps in 16 min 9 s beside a
sign-off run, and on a clean clone of the record's commit 7e76052, with
nothing else running, in 11 min 57 s. On a clean clone of commit 2e8f580,
with nothing else running, it passed its 20 steps in 11 min 4 s.
