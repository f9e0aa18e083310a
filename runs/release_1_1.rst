Release 1.1
===========

Release 1.1 is commit c5056f6. We cloned it into an empty folder, with the
build folder a new empty link, ran ``make signoff`` on 8 threads, and then
the sign-off command's release run on each of the three configurations,
the frozen design's while ``make signoff`` was still on the ECOs and the two
ECOs' side by side after it, at 4 to 6 threads each.

make signoff
------------

The target rebuilt the frozen design from synthesis to GDS and its views,
the read-error ECO on the frozen routed database and its views, and the
ring ECO on the read-error routed database and its views, and ran every
check on all three. It no longer writes ``runs/signoff.csv``, so each
sign-off compared its figures with the committed record. It took 78 minutes
40 seconds and ended with exit code 0::

    SIGNOFF PASS jarnsaxa_dma: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS jarnsaxa_dma_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS jarnsaxa_dma_ring_eco: 31 passed; not applicable: antenna, levels, faults

The final DEFs of the frozen design and the read-error ECO are byte for byte
those of the release 1.0 builds, and the ring ECO's is byte for byte that
of the build that its run record describes. The checkout was still clean
afterwards.

=========================================== ================= ================= =================
check                                       frozen design     read-error ECO    ring ECO
=========================================== ================= ================= =================
floorplan and scan targets                  pass              pass              pass
scan chains                                 16 x 673 or 674,  16 x 674 or 675,  16 x 674 or 675,
                                            230               230               298
scan shift, 17 chains                       0 wrong bits      0 wrong bits      0 wrong bits
SLVT share                                  0.0%              0.0%              0.0%
clock tree, both modes, SS and FF           pass              pass              pass, within the
                                                                                read-error trees
four-state run after reset                  passed            passed            passed
hand-off constraints read back              6 of 6 equal      6 of 6 equal      6 of 6 equal
abstracts compared                          --                outline and pins  outline and pins
                                                              unchanged         unchanged
equivalence, synthesis against patched RTL  --                equivalent        equivalent
equivalence, layout against synthesis       --                equivalent        equivalent
=========================================== ================= ================= =================

Release runs
------------

``signoff run CONFIG --release`` on each configuration ran every check
again on the same build with the release bars, the committed recorded
figures included::

    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  frozen       5 of 5 items passed, 166 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma_eco: 31 passed; not applicable: antenna, levels, faults

    PASS  frozen       5 of 5 items passed, 144 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma_ring_eco: 31 passed; not applicable: antenna, levels, faults

The frozen comparison does not apply to the frozen design itself. The kit
has no antenna rules, no design has a hardened block below it, and no
configuration lists a fault run.

=================================== ================= ================= =================
figure (release runs)               frozen design     read-error ECO    ring ECO
=================================== ================= ================= =================
setup slack, func, SS               +162.5 ps         +114.1 ps         +114.1 ps
hold slack, FF                      +10.3 ps          +10.3 ps          +10.3 ps
static IR drop, VDD and VSS         1.40%, 1.67%      1.40%, 1.67%      1.41%, 1.67%
clock slew at registers, TT         26.1 ps           26.4 ps           27.6 ps
port register skew, SS              17.2 ps           17.3 ps           17.1 ps
cell area                           7,090 um2         7,117 um2         7,160 um2
cells added (the change's own)      --                434               368
cycles per exchange, workload       127.99            127.99            127.99
forwarded ring flits a ring cycle   --                --                1.000
workload power, typical             133.2 mW          133.3 mW          133.5 mW
coverage, lines and branches        99.84%, 99.47%    99.84%, 99.48%    99.85%, 99.66%
mutants, drawn and control          30 of 30, 17/20   30 of 30, 17/20   30 of 30, 17/20
=================================== ================= ================= =================

CI (``bash .ci/run``, 4 threads, empty home folder) passed on a clean clone
of the same commit in 8 minutes 38 seconds: 7 passed, 0 failed, the ring
ECO's lock, design and bench among them. Commits after c5056f6 change only
documents and run records.
