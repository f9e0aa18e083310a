Release 1.6
===========

Release 1.6 is commit d19ba7e. It adds the low-power part
(``jarnsaxa_dma_low_power``) beside the seven earlier designs, which stay
as released. One uninterrupted ``make signoff`` from a clean clone of
d19ba7e passed for all eight designs, and the sign-off command's release
run then passed on each.

make signoff
------------

We cloned commit d19ba7e into an empty folder, with the build folder a new
empty link and the locked limits' copy reachable beside the clone, and
started ``make signoff`` at 11:09, early in a session. Its three chains
(the frozen design and its two changes; the speed grade, the derivative and
its metal-only change; the compact outline and the low-power part) ran
side by side at 5 threads each. The target rebuilt all eight designs from
synthesis or from their start databases, with their views, ran the whole
sign-off and every check of the project on each, and ended after 142 min
38 s with exit status 0::

    SIGNOFF PASS jarnsaxa_dma: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS jarnsaxa_dma_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS jarnsaxa_dma_ring_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS jarnsaxa_dma_fast: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS jarnsaxa_dma_five_slot: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS jarnsaxa_dma_five_slot_metal_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS jarnsaxa_dma_compact: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS jarnsaxa_dma_low_power: 30 passed; not applicable: frozen, antenna, levels, faults
    chains exit: released 0, derived 0, later 0

Every sign-off compared the lock and passed it, and the low-power part's
compared its recorded figures. The project's own checks passed on every
design, as in release 1.5, and on the low-power part: the floorplan and
scan targets with its 36 spare groups and 4 revision pairs, 17 of 17
chains shifted, the super-low Vt share, the clocks at SS and FF, the
four-state run, the read-back of the hand-off constraints, the abstract
compared with the frozen design's (unchanged), the placed netlist's proof,
the proof of its RTL against the ring ECO's with the SRAM wrappers as boxes
(39 box pins taken off, both jobs equivalent), the four gate proofs
(staging 3 s, store 11 s, scoreboard 7 s, bank busy 26 s) and the pulse
count (23 pins, no excess, no idle pulse, no unknown clock). The checks'
bad inputs run in CI and by their own targets, not in ``make signoff``.

The chains ended at 12:36 (compact and low-power part, 86 minutes), 13:25
(the frozen design and its changes) and 13:32 (the speed grade and the
derivative). The final DEFs of all eight designs are byte for byte those
of the project's working build folder, compared with ``cmp``: the seven
earlier designs' were built there on 26 December, before release 1.5, and
the compact's was rebuilt there on the day of this release, with the flow's
changed tree and floorplan scripts, and compared equal to release 1.5's
build before that build was removed. The low-power part's is that of its
recorded sign-off. The checkout was still clean afterwards.

Its disk, memory and time
-------------------------

A script beside the run read the used memory of the whole machine, the
build folder's size and the free disk every 30 s.

====================================== =================
figure                                 peak
====================================== =================
used memory, ``make signoff`` alone    39.1 GB (12:05)
used memory, with one release run      33.1 GB
used memory, after ``make signoff``    34.2 GB (14:14)
build folder, ``make signoff``         27.4 GB
build folder, with release runs        38.0 GB
free disk, lowest                      50 GB
``make signoff``, wall time            142 min 38 s
====================================== =================

``make signoff`` alone reached 39.1 GB in one sample, 56 minutes in, while
the three chains' sign-offs overlapped (the low-power part's, the read-error
ECO's and the derivative's), against 34.7 GB for seven designs in release
1.5, and stayed under 33 GB otherwise. One release run beside it would not
have fitted at that moment, so release runs waited for a chain to end and
for the used memory to fall under 28 GB, as in release 1.5. With one beside
it, the peak was 33.1 GB.

Release runs
------------

``signoff run CONFIG --release -j 5 --out build/signoff/release_CONFIG`` on
each configuration ran every check again on the same build with the
release bars, the committed recorded figures and the lock included. A
script started each once ``make signoff`` had printed that design's
verdict, beside ``make signoff`` one for each chain that had ended and
only while the used memory was under 28 GB, and up to three at a time
after it. The compact's started at 12:36, the low-power part's at 13:05,
the frozen design's at 13:25 and the speed grade's at 13:32; the others
followed once ``make signoff`` had ended, and the last ended at 14:39.
Each took 28 to 32 minutes::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  lock         2 of 2 items passed, 2 s
    PASS  frozen       5 of 5 items passed, 207 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma_eco: 31 passed; not applicable: antenna, levels, faults

    PASS  lock         2 of 2 items passed, 2 s
    PASS  frozen       5 of 5 items passed, 192 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma_ring_eco: 31 passed; not applicable: antenna, levels, faults

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma_fast: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  lock         3 of 3 items passed, 1 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma_five_slot: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       18 of 18 items passed, 193 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma_five_slot_metal_eco: 31 passed; not applicable: antenna, levels, faults

    PASS  lock         3 of 3 items passed, 2 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma_compact: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma_low_power: 30 passed; not applicable: frozen, antenna, levels, faults

=============================== ========== ========== ========== ========== ========== ========== ========== ==========
figure (release runs)           frozen     read-error ring ECO   speed      five-slot  metal-only compact    low-power
                                design     ECO                   grade      base       change     outline    part
=============================== ========== ========== ========== ========== ========== ========== ========== ==========
die (um2)                       27,303     27,303     27,303     27,303     27,303     27,303     23,934     27,303
setup slack, func, SS           +162.5 ps  +114.1 ps  +114.1 ps  +48.9 ps   +82.0 ps   +81.9 ps   +112.3 ps  +156.8 ps
hold slack, FF                  +10.3 ps   +10.3 ps   +10.3 ps   +11.6 ps   +10.3 ps   +10.3 ps   +11.1 ps   +10.6 ps
static IR drop, VDD             1.40%      1.40%      1.41%      1.22%      1.55%      1.55%      1.20%      1.11%
static IR drop, VSS             1.67%      1.67%      1.67%      1.81%      1.65%      1.65%      1.48%      1.59%
clock slew at registers, TT     26.1 ps    26.4 ps    27.6 ps    26.8 ps    26.9 ps    26.9 ps    27.2 ps    25.4 ps
port register skew, SS          17.2 ps    17.3 ps    17.1 ps    10.7 ps    12.8 ps    12.8 ps    11.3 ps    12.0 ps
port register skew, FF          13.4 ps    13.5 ps    13.4 ps    13.4 ps    11.2 ps    11.2 ps    9.8 ps     9.4 ps
cell area (um2)                 7,090      7,117      7,160      7,246      7,477      7,477      7,192      7,229
cycles per exchange, workload   127.99     127.99     127.99     127.99     127.99     127.99     127.99     127.99
forwarded ring flits            --         --         1.000      1.000      1.000      1.000      1.000      1.000
workload power, typical (mW)    133.2      133.3      133.5      165.8      168.0      168.0      133.3      118.3
coverage, lines                 99.84%     99.84%     99.85%     99.85%     99.85%     99.85%     99.85%     99.85%
coverage, branches              99.47%     99.48%     99.66%     99.66%     99.68%     99.68%     99.66%     99.66%
mutants, drawn                  30 of 30   30 of 30   30 of 30   30 of 30   30 of 30   30 of 30   30 of 30   30 of 30
mutants, control                17 of 20   17 of 20   17 of 20   18 of 20   17 of 20   17 of 20   17 of 20   17 of 20
=============================== ========== ========== ========== ========== ========== ========== ========== ==========

The seven earlier designs' figures are release 1.5's, and the low-power
part's are those of its recorded sign-off. Its goals held the die at
27,303 um2 within the released outline's 27,300 to 27,306 um2, and the
workload power at 118.3 mW against the goal of at most 123.0 mW, 15.15 mW
(11.4%) below the ring ECO.

CI (``bash .ci/run``) on a clean clone of commit aedc6c0, which has the
release's CI steps, passed its 23 steps in 14 min 29 s, with two short
checks of the low-power part running beside it. The release commit adds
only the gate proofs' make file and tools, which ``make signoff`` ran
above, and documents. On a clean clone of the record's commit 9a47261,
with nothing else running, CI passed its 23 steps in 11 min 25 s.
