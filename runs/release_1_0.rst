Release 1.0
===========

Release 1.0 is commit 22ed391. We cloned it into an empty folder, with the
build folder a new empty link, and ran ``make signoff`` and then the sign-off
command's release run on both configurations, one after the other, on
8 threads.

make signoff
------------

The target rebuilt the frozen design from synthesis to GDS and its views,
then the ECO on the frozen routed database and its views, and ran every
check on both. It took 49 minutes 43 seconds and ended with exit code 0::

    SIGNOFF PASS jarnsaxa_dma: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS jarnsaxa_dma_eco: 30 passed; not applicable: antenna, levels, faults, record

The record check was not applicable because these runs wrote the figures
(``--record``). The rows that they wrote equal the committed
``runs/signoff.csv`` exactly, and both final DEFs are byte for byte those of
the builds that the run records describe.

The project's own checks passed on both databases.

=========================================== ============================= =============================
check                                       frozen design                 ECO
=========================================== ============================= =============================
floorplan and scan targets                  pass                          pass
scan chains                                 16 x 673 or 674, 230          16 x 674 or 675, 230
scan shift, 17 chains                       0 wrong bits                  0 wrong bits
SLVT share                                  0.0%                          0.0%
clock tree, both modes, SS and FF           pass                          pass
four-state run after reset                  passed                        passed
hand-off constraints read back              6 of 6 equal to the flow      6 of 6 equal to the flow
abstracts compared                          --                            outline and every pin unchanged
equivalence, synthesis against patched RTL  --                            equivalent
equivalence, layout against synthesis       --                            equivalent
=========================================== ============================= =============================

Release runs
------------

``signoff run signoff/jarnsaxa_dma.toml --release`` and then the same for
``signoff/jarnsaxa_dma_eco.toml`` ran every check again on the same build
with the release bars, the committed recorded figures included::

    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  frozen       5 of 5 items passed, 136 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS jarnsaxa_dma_eco: 31 passed; not applicable: antenna, levels, faults

The frozen comparison does not apply to the frozen design itself. The kit
has no antenna rules, neither design has a hardened block below it, and
neither configuration lists a fault run.

=================================== ================= =================
figure (release runs)               frozen design     ECO
=================================== ================= =================
setup slack, func, SS               +162.5 ps         +114.1 ps
hold slack, FF                      +10.3 ps          +10.3 ps
static IR drop, VDD and VSS         1.40%, 1.67%      1.40%, 1.67%
clock slew at registers, TT         26.1 ps           26.4 ps
port register skew, SS              17.2 ps           17.3 ps
placed cells, utilization           42,962, 59.2%     43,174, 59.3%
cells added, resized, removed       --                434, 0, 222
cells of the frozen layout moved    --                0
cycles per exchange, workload       127.99            127.99
workload power, typical             133.2 mW          133.3 mW
coverage, lines and branches        99.84%, 99.47%    99.84%, 99.48%
mutants, drawn and control          30 of 30, 17/20   30 of 30, 17/20
=================================== ================= =================

Paths through the SRAM macros rest on their typical-only timing views, so
their figures are estimates. Commits after 22ed391 change only documents and
run records.
