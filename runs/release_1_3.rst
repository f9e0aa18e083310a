Release 1.3
===========

Release 1.3 is commit 8d01f99. It adds the five-slot derivative
(``jarnsaxa_dma_five_slot``) beside the four released designs. We cloned it
into an empty folder, with the build folder a new empty link, ran
``make signoff`` on 8 threads, and then the sign-off command's release run
on each of the five configurations at 4 threads, each started once
``make signoff`` had finished with that design's build, beside the rest of
``make signoff``.

make signoff
------------

The target rebuilt the frozen design from synthesis to GDS and its views,
the read-error ECO on the frozen routed database, the ring ECO on the
read-error routed database, and the speed grade and the derivative from
their own synthesis, each with its views, and ran every check on all five.
Each sign-off compared its figures with the committed record. The four
released designs passed::

    SIGNOFF PASS jarnsaxa_dma: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS jarnsaxa_dma_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS jarnsaxa_dma_ring_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS jarnsaxa_dma_fast: 30 passed; not applicable: frozen, antenna, levels, faults

After 119 minutes, while the derivative's sign-off ran, the machine's disk
filled (older build folders of this project held about 60 GB of it), and the
sign-off command stopped with ``OSError: [Errno 28] No space left on
device``. Its bench, routing, gatesim, power, ir, coverage and mutants
checks could not build or write their reports, so ``make signoff`` ended
with exit status 2 at the derivative. The release runs of the speed grade
and the derivative, which ran beside it, failed the same way (the speed
grade's in mutants and drc, after its record check had passed 32 of 32).

We removed the older build folders, which freed 60 GB, and ran the
derivative's part of ``make signoff`` again on the same build in the same
clone, ``make five-slot-signoff``, which signs it off and runs its own
checks, and the two failed release runs again. Every other part of
``make signoff`` had passed and was not repeated.

It took 25 minutes 34 seconds and passed, the sign-off comparing the
derivative's figures with the committed record::

    SIGNOFF PASS jarnsaxa_dma_five_slot: 30 passed; not applicable: frozen, antenna, levels, faults


The final DEFs of the frozen design, the read-error ECO, the ring ECO and
the speed grade are byte for byte those of the release 1.2 build, compared
with ``cmp``. The derivative's is byte for byte that of the build that its
run record describes. The checkout was still clean afterwards.

=================================== ========== ========== ========== ========== ==========
check                               frozen     read-error ring ECO   speed      five-slot
                                    design     ECO                   grade      derivative
=================================== ========== ========== ========== ========== ==========
floorplan and scan targets          pass       pass       pass       pass       pass
scan shift, 17 chains               0 wrong    0 wrong    0 wrong    0 wrong    0 wrong
super-low Vt share                  0.0%       0.0%       0.0%       1.7%       0.0%
clock tree, both modes, SS and FF   pass       pass       pass       pass       pass
four-state run after reset          passed     passed     passed     passed     passed
hand-off constraints read back      6 of 6     6 of 6     6 of 6     6 of 6     6 of 6
abstract compared                   --         pass       pass       pass       pass
equivalence of each ECO, twice      --         equivalent equivalent --         --
=================================== ========== ========== ========== ========== ==========

Release runs
------------

``signoff run CONFIG --release`` on each configuration ran every check
again on the same build with the release bars, the committed recorded
figures included::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  frozen       5 of 5 items passed, 169 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma_eco: 31 passed; not applicable: antenna, levels, faults

    PASS  frozen       5 of 5 items passed, 212 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma_ring_eco: 31 passed; not applicable: antenna, levels, faults

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma_fast: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma_five_slot: 30 passed; not applicable: frozen, antenna, levels, faults

The speed grade's and the derivative's lines are those of their second
release runs, made after the disk was cleared.

The frozen comparison does not apply to the frozen design, the speed grade
or the derivative, which are laid out from synthesis. The kit has no
antenna rules, no design has a hardened block below it, and no
configuration lists a fault run.

=================================== ========== ========== ========== ========== ==========
figure (release runs)               frozen     read-error ring ECO   speed      five-slot
                                    design     ECO                   grade      derivative
=================================== ========== ========== ========== ========== ==========
core clock                          1.0 ns     1.0 ns     1.0 ns     0.8 ns     1.0 ns
setup slack, func, SS               +162.5 ps  +114.1 ps  +114.1 ps  +48.9 ps   +167.9 ps
hold slack, FF                      +10.3 ps   +10.3 ps   +10.3 ps   +11.6 ps   +11.5 ps
static IR drop, VDD                 1.40%      1.40%      1.41%      1.22%      1.55%
static IR drop, VSS                 1.67%      1.67%      1.67%      1.81%      1.65%
clock slew at registers, TT         26.1 ps    26.4 ps    27.6 ps    26.8 ps    25.3 ps
port register skew, SS              17.2 ps    17.3 ps    17.1 ps    10.7 ps    9.9 ps
cell area (um2)                     7,090      7,117      7,160      7,246      7,431
cycles per exchange, workload       127.99     127.99     127.99     127.99     127.99
cycles per exchange, 30,000-cycle   --         --         --         --         128.00
round trip, second pass
forwarded ring flits a ring cycle   --         --         1.000      1.000      1.000
workload power, typical (mW)        133.2      133.3      133.5      165.8      168.1
coverage, lines                     99.84%     99.84%     99.85%     99.85%     99.85%
coverage, branches                  99.47%     99.48%     99.66%     99.66%     99.68%
mutants, drawn                      30 of 30   30 of 30   30 of 30   30 of 30   30 of 30
mutants, control                    17 of 20   17 of 20   17 of 20   18 of 20   17 of 20
=================================== ========== ========== ========== ========== ==========

Commits after 8d01f99 changed only documents and run records until the work
on release 1.4 began, with commit e039ddf.
