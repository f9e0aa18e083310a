Release 1.4
===========

Release 1.4 is commit cb940db. It gives the five-slot derivative's base
spare cells and a metal revision field, and adds its metal-only change
(``jarnsaxa_dma_five_slot_metal_eco``) beside the four released designs. We
cloned it into an empty folder, with the build folder a new empty link, and
ran ``make signoff`` on 8 threads. The sign-off command's release run of
each configuration, at 4 threads, started once ``make signoff`` had printed
that design's verdict; the metal-only level's started when ``make signoff``
began its sign-off run, whose build and views were complete by then. Before
the run, older build folders of this project were removed, which left
97 GB free.

make signoff
------------

The target rebuilt all six designs from synthesis or from their start
databases, with their views, and ran every check on each. Each sign-off
compared its figures with the committed record. It ran without a break
and exited with status 0 after 192 min 42 s::

    SIGNOFF PASS jarnsaxa_dma: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS jarnsaxa_dma_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS jarnsaxa_dma_ring_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS jarnsaxa_dma_fast: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS jarnsaxa_dma_five_slot: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS jarnsaxa_dma_five_slot_metal_eco: 31 passed; not applicable: antenna, levels, faults

The project's own checks passed on every design: floorplan and scan
targets (with the spare groups and revision pairs on the base and the
metal-only level), the scan shift through 17 chains (17 passed, 0 failed on
each), the super-low Vt share, the clocks at SS and FF, the four-state run,
the read-back of the hand-off constraints, the abstract comparisons
(1,741 pins each), both equivalence proofs of each released ECO and the
three of the metal-only change.

The final DEFs of the frozen design, the read-error ECO, the ring ECO and
the speed grade are byte for byte those of the working build, which we had
compared with the release 1.3 build before, so they are those of release
1.3. The base's and the metal-only level's are byte for byte those of the
builds that their run records describe. All six were compared with ``cmp``.

Disk and time
-------------

A script beside the run read the build folder's size every 30 s. Its peaks:

=================================== ==========
folder                              peak (MB)
=================================== ==========
layout builds, six designs          4,683
sign-off of ``make signoff``, six   12,391
release runs, six                   12,180
whole build folder                  28,784
=================================== ==========

Each design's layout build takes 0.7 to 0.8 GB and each sign-off 1.8 to
2.2 GB, and no folder is removed during the run. ``make signoff`` alone
therefore needs about 17 GB and, with the release runs beside it, about
29 GB; the disk never had less than 68 GB free. No stage's output needed to
be removed to stay within the disk, so none is.

Release runs
------------

``signoff run CONFIG --release`` on each configuration ran every check
again on the same build with the release bars, the committed recorded
figures included::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  frozen       5 of 5 items passed, 191 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma_eco: 31 passed; not applicable: antenna, levels, faults

    PASS  frozen       5 of 5 items passed, 170 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma_ring_eco: 31 passed; not applicable: antenna, levels, faults

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma_fast: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma_five_slot: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  frozen       18 of 18 items passed, 207 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma_five_slot_metal_eco: 31 passed; not applicable: antenna, levels, faults

Each release run took 31 to 36 minutes. The frozen comparison does not
apply to the frozen design, the speed grade or the base, which are laid out
from synthesis. The metal-only level's frozen table passed all 18 items,
and its goals held cells added, removed, resized and moved at 0. The kit has
no antenna rules, no design has a hardened block below it, and no
configuration lists a fault run.

=================================== =========== =========== =========== =========== =========== ===========
figure (release runs)               frozen      read-error  ring ECO    speed       five-slot   metal-only
                                    design      ECO                     grade       base        change
=================================== =========== =========== =========== =========== =========== ===========
core clock                          1.0 ns      1.0 ns      1.0 ns      0.8 ns      1.0 ns      1.0 ns
setup slack, func, SS               +162.5 ps   +114.1 ps   +114.1 ps   +48.9 ps    +82.0 ps    +81.9 ps
hold slack, FF                      +10.3 ps    +10.3 ps    +10.3 ps    +11.6 ps    +10.3 ps    +10.3 ps
static IR drop, VDD                 1.40%       1.40%       1.41%       1.22%       1.55%       1.55%
static IR drop, VSS                 1.67%       1.67%       1.67%       1.81%       1.65%       1.65%
clock slew at registers, TT         26.1 ps     26.4 ps     27.6 ps     26.8 ps     26.9 ps     26.9 ps
port register skew, SS              17.2 ps     17.3 ps     17.1 ps     10.7 ps     12.8 ps     12.8 ps
cell area (um2)                     7,090       7,117       7,160       7,246       7,477       7,477
cycles per exchange, workload       127.99      127.99      127.99      127.99      127.99      127.99
cycles per exchange, 30,000-cycle   --          --          --          --          128.00      128.00
round trip, second pass             
forwarded ring flits a ring cycle   --          --          1.000       1.000       1.000       1.000
workload power, typical (mW)        133.2       133.3       133.5       165.8       168.0       168.0
coverage, lines                     99.84%      99.84%      99.85%      99.85%      99.85%      99.85%
coverage, branches                  99.47%      99.48%      99.66%      99.66%      99.68%      99.68%
mutants, drawn                      30 of 30    30 of 30    30 of 30    30 of 30    30 of 30    30 of 30
mutants, control                    17 of 20    17 of 20    17 of 20    18 of 20    17 of 20    17 of 20
=================================== =========== =========== =========== =========== =========== ===========

The checkout was still clean afterwards. CI (``bash .ci/run``) on a clean
clone of commit 7602522, which has the release's CI steps, passed its 16
steps in 21 min 12 s, with two sign-off runs beside it. Commits after
cb940db changed only documents and run records until the compact outline's
limits were added, with commit d3c433a.
