Release 1.2
===========

Release 1.2 is commit cf6f44a. It adds the 1.25 GHz speed grade
(``jarnsaxa_dma_fast``) beside the three released designs. We cloned it into
an empty folder, with the build folder a new empty link, ran
``make signoff`` on 8 threads, and then the sign-off command's release run
on each of the four configurations at 4 threads, each started once
``make signoff`` had finished with that design's build, beside the rest of
``make signoff``.

make signoff
------------

The target rebuilt the frozen design from synthesis to GDS and its views,
the read-error ECO on the frozen routed database, the ring ECO on the
read-error routed database, and the speed grade from its own synthesis, each
with its views, and ran every check on all four. Each sign-off compared its
figures with the committed record. It took 129 minutes 17 seconds, slowed
by the release runs beside it, and no step failed::

    SIGNOFF PASS jarnsaxa_dma: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS jarnsaxa_dma_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS jarnsaxa_dma_ring_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS jarnsaxa_dma_fast: 30 passed; not applicable: frozen, antenna, levels, faults

The stage scripts now take each level's settings and constraints from make.
The final DEFs of the frozen design, the read-error ECO and the ring ECO are
byte for byte those of the release 1.1 builds, and the speed grade's is byte
for byte that of the build that its run record describes. The checkout was
still clean afterwards.

=================================== ============== ============== ============== ==============
check                               frozen design  read-error ECO ring ECO       speed grade
=================================== ============== ============== ============== ==============
floorplan and scan targets          pass           pass           pass           pass
scan shift, 17 chains               0 wrong bits   0 wrong bits   0 wrong bits   0 wrong bits
super-low Vt share                  0.0%           0.0%           0.0%           1.7%
clock tree, both modes, SS and FF   pass           pass           pass, each     pass
                                                                  clock against
                                                                  its own start
four-state run after reset          passed         passed         passed         passed
hand-off constraints read back      6 of 6 equal   6 of 6 equal   6 of 6 equal   6 of 6 equal
abstracts compared                  --             outline and    outline and    outline and
                                                   pins           pins           pins against
                                                   unchanged      unchanged      the frozen
                                                                                 design's,
                                                                                 supply pins
                                                                                 included
equivalence of each ECO, twice      --             equivalent     equivalent     --
=================================== ============== ============== ============== ==============

Release runs
------------

``signoff run CONFIG --release`` on each configuration ran every check
again on the same build with the release bars, the committed recorded
figures included::

    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  frozen       5 of 5 items passed, 190 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma_eco: 31 passed; not applicable: antenna, levels, faults

    PASS  frozen       5 of 5 items passed, 186 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma_ring_eco: 31 passed; not applicable: antenna, levels, faults

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma_fast: 30 passed; not applicable: frozen, antenna, levels, faults

The frozen comparison does not apply to the frozen design or the speed
grade, which is laid out from synthesis. The kit has no antenna rules, no
design has a hardened block below it, and no configuration lists a fault
run.

=================================== ============== ============== ============== ==============
figure (release runs)               frozen design  read-error ECO ring ECO       speed grade
=================================== ============== ============== ============== ==============
core clock                          1.0 ns         1.0 ns         1.0 ns         0.8 ns
setup slack, func, SS               +162.5 ps      +114.1 ps      +114.1 ps      +48.9 ps
hold slack, FF                      +10.3 ps       +10.3 ps       +10.3 ps       +11.6 ps
static IR drop, VDD and VSS         1.40%, 1.67%   1.40%, 1.67%   1.41%, 1.67%   1.22%, 1.81%
clock slew at registers, TT         26.1 ps        26.4 ps        27.6 ps        26.8 ps
port register skew, SS              17.2 ps        17.3 ps        17.1 ps        10.7 ps
cell area                           7,090 um2      7,117 um2      7,160 um2      7,246 um2
super-low Vt cells                  0              0              0              744 (1.7%)
cycles per exchange, workload       127.99         127.99         127.99         127.99
forwarded ring flits a ring cycle   --             --             1.000          1.000
workload power, typical             133.2 mW       133.3 mW       133.5 mW       165.8 mW
coverage, lines and branches        99.84%, 99.47% 99.84%, 99.48% 99.85%, 99.66% 99.85%, 99.66%
mutants, drawn and control          30 of 30,      30 of 30,      30 of 30,      30 of 30,
                                    17 of 20       17 of 20       17 of 20       18 of 20
=================================== ============== ============== ============== ==============

CI (``bash .ci/run``, 4 threads, empty home folder) passed on a clean clone
of the same commit in 16 minutes 10 seconds, beside ``make signoff``:
10 passed, 0 failed, the speed grade's lock, design and bench and its flow
through global placement with the equivalence check and the early
sign-off among them. Commits after cf6f44a change only documents and run
records.
