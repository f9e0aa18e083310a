ECO: sign-off
=============

The ECO database was signed off in two whole runs of the ECO configuration
(``signoff run signoff/jarnsaxa_dma_eco.toml``) on the second and third
layouts, with the project's own checks beside them.

Second layout
-------------

With the cones proved by the solver and the new registers named as the
layout names its own, the run in ``build/signoff/eco-second`` failed on two
checks::

    FAIL  frozen   fail placement: 5 changes: _47615_ (was 133.488 45.36 R0, is 133.38 45.36 R0),
                   _48164_ (was 133.866 45.9 MY, is 133.812 45.9 MY), _48909_ (was 154.332 38.61 MX,
                   is 154.062 38.61 MX), _48931_ (...), _48935_ (...)
    ERROR record   runs/signoff.csv has no row for jarnsaxa_dma_eco

Every other check passed, the equivalence, RTL comparison and gate-level
bench among them. The project's scan check failed as well::

    FAIL  core chains from 673 to 683 flops

* The five inverters drive nets that the change loads. Repair legalizes the
  buffers that it inserts by moving neighbours a few sites, and the old
  cells were locked only around the detailed placer, so repair moved them
  by 0.05 to 0.32 um.
* Each new flop went into the chain that it lengthened least, and the new
  flops lie mostly in the south band between x 80 and 155 um, so chain 10
  took 9 of the 19.

Fix
---

* The old cells are locked from the first placement of the new cells to the
  end of the stage, through both rounds of repair.
* A new flop goes into one of the shortest core chains, at the place in
  it that adds least wire. The chains end at 674 and 675 flops. The longest
  insertion adds 211 um of chain wire.

Third layout
------------

The run in ``build/signoff/eco-third`` (``--record``, inputs of commit
2f87806) passed::

    PASS  frozen       5 of 5 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS jarnsaxa_dma_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check was not applicable because the run wrote the first row of
the ECO into ``runs/signoff.csv``. The committed views were not listed yet
(rebuilt). The own checks on the same database passed: floorplan, scan
chains (core chains 674 to 675 flops, 11,024 flops on chains), scan shift
through all 17 chains with no wrong bit, SLVT 0.0%, clock tree in both modes
and at both corners, and the four-state run of the patched sources. Both
equivalence proofs of ``make eco-equivalence`` passed. The ECO's hand-off
views were built from the same database, and ``make compare-abstracts``
found the two abstract LEFs alike in outline and in each of the 1,741 pins
with its layer and place::

    pass: the outline and every pin are unchanged

========================================= ============== ==============
figure                                    frozen         ECO
========================================= ============== ==============
setup slack, func, SS (ps)                +162.5         +114.1
hold slack, FF (ps)                       +10.3          +10.3
setup slack, shift, SS (ps)               +754.3         +754.3
static IR drop, worse rail                1.67%          1.67%
clock skew, clk_core, sign-off (ps)       27.9           28.0
port register skew (ps)                   17.2           17.3
clk_core insertion, SS, own check (ps)    261.7 to 293.6 262.6 to 294.8
clk_core skew, SS, own check (ps)         31.9           32.2
placed cells                              42,962         43,174
cells added / resized / removed / moved   --             434 / 0 / 222 / 0
nets rerouted (sign-off count)            --             1,085
workload power, typical (mW)              133.2          133.3
cycles per exchange, workload run         127.99         127.99
DRC markers judged, router violations     0, 0           0, 0
========================================= ============== ==============

The frozen figures are those of the second whole sign-off and of the own
clock check on the frozen database with its parasitics. The new flops load
existing leaf nets, which moves the latest register arrival by 1.2 ps and
the own check's skew by 0.3 ps at the slow corner. The sign-off's clock
skew and port register skew move by 0.1 ps or less, and the port registers
stay 17.3 ps from the mean against the sign-off's 50 ps. The worst clock
slew at a register pin is now at a new flop of the B response queue,
26.4 ps at the typical corner against 26.1 ps before and a limit of 60 ps.

ECO instances
-------------

The budget is 1.5% of the frozen design's 42,962 placed cells, or 644
instances, which the ECO configuration holds as the ``cells_added`` goal. We count the cells of the ECO database whose name is not in the
signed-off database (added) or whose master changed (resized), with fill
left out. The stage's own report (``eco_cells.rpt``) and the sign-off's
``cells_added`` figure both give 434 added and 0 resized, which is 1.01%.

====================================== =====
cells added                            count
====================================== =====
copied gates                           312
new scan flops                         19
buffers for slew and load              51
buffers and inverters of rebuffering   36
hold buffers                           10
gates restructured by repair           6
====================================== =====

Repair on the change's paths restructured six copied gates, which carry
repair's names. The cells sit mostly in the south band of
copy control and the scoreboard (x 80 to 155 um, y 21 to 42 um), with the
chain and clock hookups elsewhere.

Not checked
-----------

* The record check was not applicable in this run. The next run checks the
  committed rows.
* The hand-off views of the ECO were not yet committed, so rebuilt was not
  applicable.
