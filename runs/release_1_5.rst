Release 1.5
===========

Release 1.5 is commit 39cf4d4. It adds the compact outline
(``jarnsaxa_dma_compact``) beside the six earlier designs. We cloned it into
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

make signoff
------------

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
check (1,502 of 1,502 pins) with its bad inputs, both equivalence proofs
of each released ECO, the three of the metal-only change and the compact's
placed netlist.

The final DEFs of the frozen design, the read-error ECO, the ring ECO, the
speed grade, the derivative's base and its metal-only change are byte for
byte those of release 1.4. We compared them with ``cmp`` against a rebuild
of commit cb940db in a folder of its own, whose base and metal-only DEFs
have the hashes that release 1.4's recorded sign-offs read. The compact's
final DEF is byte for byte that of its recorded sign-off.

Disk, memory and time
---------------------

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

Release runs
------------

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
figure (release runs)           frozen     read-error ring ECO   speed      five-slot  metal-only compact
                                design     ECO                   grade      base       change     outline
=============================== ========== ========== ========== ========== ========== ========== ==========
die (um2)                       27,303     27,303     27,303     27,303     27,303     27,303     23,934
setup slack, func, SS           +162.5 ps  +114.1 ps  +114.1 ps  +48.9 ps   +82.0 ps   +81.9 ps   +112.3 ps
hold slack, FF                  +10.3 ps   +10.3 ps   +10.3 ps   +11.6 ps   +10.3 ps   +10.3 ps   +11.1 ps
static IR drop, VDD             1.40%      1.40%      1.41%      1.22%      1.55%      1.55%      1.20%
static IR drop, VSS             1.67%      1.67%      1.67%      1.81%      1.65%      1.65%      1.48%
clock slew at registers, TT     26.1 ps    26.4 ps    27.6 ps    26.8 ps    26.9 ps    26.9 ps    27.2 ps
port register skew, SS          17.2 ps    17.3 ps    17.1 ps    13.4 ps    12.8 ps    12.8 ps    11.3 ps
cell area (um2)                 7,090      7,117      7,160      7,246      7,477      7,477      7,192
cycles per exchange, workload   127.99     127.99     127.99     127.99     127.99     127.99     127.99
forwarded ring flits            --         --         1.000      1.000      1.000      1.000      1.000
workload power, typical (mW)    133.2      133.3      133.5      165.8      168.0      168.0      133.3
coverage, lines                 99.84%     99.84%     99.85%     99.85%     99.85%     99.85%     99.85%
coverage, branches              99.47%     99.48%     99.66%     99.66%     99.68%     99.68%     99.66%
mutants, drawn                  30 of 30   30 of 30   30 of 30   30 of 30   30 of 30   30 of 30   30 of 30
mutants, control                17 of 20   17 of 20   17 of 20   18 of 20   17 of 20   17 of 20   17 of 20
=============================== ========== ========== ========== ========== ========== ========== ==========

The figures of the six earlier designs are release 1.4's but one: the
speed grade's port register skew read 13.4 ps, against 10.7 ps in release
1.4, on a byte-identical DEF. The record comparison passed within its bars,
and we did not trace the difference.

The checkout was still clean afterwards. CI (``bash .ci/run``) on a clean
clone of commit dc15eed, which has the release's CI steps but for the
compact's outline bad input, passed its 20 steps in 16 min 9 s beside a
sign-off run, and on a clean clone of the record's commit 7e76052, with
nothing else running, in 11 min 57 s.
