Read issue and stop
===================

Two faults of the copy control and the batcher were in every level. Reads
went out one cycle early, so that with a target whose latency equals its
read lead a beat could be held at the R port, and a stop cleared before a
slot freed left its batch open. We mended both in the RTL, added a test of
each to the bench, and laid out and signed off all eight levels again. This
record gives the causes, the tests before and after, the flow changes that
the new layouts needed, and the sign-off results.

Reads issued one cycle early
----------------------------

The interface counts READ_LEAD from the AR transfer to the first R beat.
The copy control compared ``lead_a`` and ``lead_b``, which were READ_LEAD +
4, with a drain count one cycle old. A page's first AR therefore went out
one cycle before the lead called for, and with a target whose latency
equals its lead the first beat could reach the fill path in the cycle of
the bank's last drain read, while ``bank_full`` was still set. The line
register held it, and ``m_axi_rready`` fell for two cycles. With R taking
the two IDs' beats in AR order that seldom costs anything, but with the
beats merged at random it holds the filling bank's beats. The reads now go
out at READ_LEAD + 3 lines left (commit 14a2068).

The bench's memory model returns its first beat one cycle after its latency
setting: an AR transferred in cycle 2210 with a setting of 60 gave its first
beat in cycle 2271 (workload run with a trace of the memory's AR and R
events, outside the project). The workload and every rate case had set the
memory's latency equal to the lead, so by the interface's count each lead
was one cycle short of its latency, and the early read issue made up for
that cycle exactly. The rate cases and the workload now count a latency as
the interface counts the lead and set the memory one cycle below it
(commit 7b657ed).

Workload runs (six full batches, rate over batches 2 to 6), outside the
project's bench on copies of it, with the target answering exactly at the
lead (setting 99 and 59 for leads of 100 and 60):

==============================================  ========================  ========================
R order, acknowledgments, B delay               lead + 4 (before)         lead + 3 (after)
==============================================  ========================  ========================
AR order, 40 to 60 cycles, 30 cycles            127.99, no beat held      127.99, no beat held
random, 40 to 60 cycles, 30 cycles              129.56, 440 beats held    127.99, no beat held
random, 10 cycles, 20 cycles                    129.95, 516 beats held    127.98, no beat held
==============================================  ========================  ========================

With the old setting, one cycle short of the lead, the workload read 127.99
before the change and 128.49 after it, no beat held either way.

The stop cleared before a slot frees
------------------------------------

The batcher closed the open batch on ``stop && !stage_valid &&
!head_holding``, the bit's level when the batch could close. Descriptors
that wait in the port for a slot reach their batch only when a slot frees,
and by then the bit may have been cleared, so the batch stayed open and
later descriptors joined it. The batcher now keeps the stop owed until the
first descriptor accepted after the clear, marks that descriptor to start a
batch as the idle timeout does, and closes the open batch once the
descriptors accepted before the stop are all in it (commit 14a2068).

New tests
---------

Both tests are in ``tb/jarnsaxa_dma_tests.svh``, at the end of the rates
and the stop runs, so that every earlier case keeps its draws.

* Rates: full batches with the two IDs' beats merged at random (the
  memory's interleave mode), acknowledgments after 10 cycles and each lead
  equal to its latency. The case fails above 128 cycles per exchange over
  batches 2 to 6 or on any held beat. It then runs full batches at a round
  trip of 24,000 cycles, failing more than 1% above 128 over batches 5 to 8
  or on any held beat.
* Stop: four single-exchange batches hold the slots with the first one's
  acknowledgments held, three descriptors of tag 0x99 wait in the port,
  CONTROL.stop is set and cleared 500 cycles later, two descriptors of the
  tag follow (none in a second pass), and the acknowledgments are released.
  The batch of three must close on the stop, BSTAT_HEAD reporting three
  exchanges of tag 0x99, and the two that follow must make a batch of two.

Each was run before and after the RTL change on the frozen RTL, the ring
ECO's sources and the derivative's sources:

==============================  ============================================  ===========================
case                            before                                        after
==============================  ============================================  ===========================
random merge, frozen RTL        fails: 506 beats held, 129.91                 128.00, none held
random merge, ring ECO          fails: 496 beats held, 129.82                 128.00, none held
random merge, derivative        fails: 486 beats held, 129.70                 128.00, none held
round trip 24,000, frozen RTL   fails: 642 beats held, 129.66                 129.05, none held
round trip 24,000, ring ECO     fails: 656 beats held, 129.90                 128.99, none held
round trip 24,000, derivative   fails: 704 beats held, 130.11                 128.00, none held
stop cleared, frozen RTL        fails: BSTAT_HEAD 8c050099 for 8c030099       passes
stop cleared, ring ECO          fails: BSTAT_HEAD 8c050099 for 8c030099       passes
stop cleared, derivative        fails: BSTAT_HEAD 94050099 for 94030099       passes
==============================  ============================================  ===========================

The before column was run with the old ``copy_control.sv`` and
``descriptor_batcher.sv`` in copies of the checkout, with the simulator's
error limit raised to see every failure. With no descriptor after the
clear, the old batcher failed with the three exchanges of tag 0x99 never
completing. With the old copy control alone the stop case passes, and with
the old batcher alone the rate cases pass. All 12 bench runs pass on the
frozen RTL and the derivative after the change, each in under 15 s. The
24,000 case passes at 129.05 against its bound of 129.28, a small margin.

The derivative's long shootdown
-------------------------------

The derivative's long-shootdown test is kept unchanged with its limits, and
it still sets READ_LEAD to the memory's latency setting, one cycle short of
the latency by the interface's count. With the reads issued at the lead, each
bank period loses that cycle, and the case reads 128.50 cycles per exchange
against its goal of 128.0 (128.00 before the change). The test's own bound of
128.5 still passes. The goal stands in ``signoff/pending`` for the derivative
and its metal-only change, whose sign-offs are therefore open, not passed.

Layouts
-------

Every level was laid out again from its synthesis, and the late change, the
ring ECO and the metal-only change again on their new start layouts. Four
things needed a change of the flow.

* The frozen design had sized its core from the synthesized area. The
  larger synthesis gave 259.362 x 105.3 um of die with every pin moved,
  outside the frozen die area. The released core, 257.796 x 102.870 um, is
  now set in ``flow/settings.tcl`` (commit fb6667d).
* The low-power part's tree stage found no one depth for the gated macro
  clocks within 0 to 100 ps ahead of the registers (depth 2: 49.7 to
  114.4 ps, depth 3: -5.2 to 70.4 ps). Each gate now joins at its own best
  depth where no one depth serves, which gave 50.1 to 84.0 ps (commit
  aa78e48). The other levels found one depth, as before.
* The metal-only change found no access point on input A2 of spare_1_ao0
  on the new derivative base, and the splice then refused an old M3 wire
  of the revision net that the router had pulled back by 3 nm to its new
  via. That cell is left out, and a line end pulled back by up to half a
  track's width is accepted, with the old wire kept whole (commit b7c43a8).
* The frozen design read 2.023% of VDD drop, 14.2 mV at repair buffer
  rebuffer2780 in the row above a bank-a staging macro. That row is now
  kept free of cells, as in the low-power part, and the drop is 1.61%
  (commit e6baba5).

Sign-off
--------

Each level's sign-off ran by itself with ``--record`` on the working build,
at most three at a time and at 4 or 5 threads. A fourth run beside three
others ran out of memory and was ended by the kernel, and was run again.
The figures are in ``runs/signoff.csv`` (commit 84c6b4b)::

    SIGNOFF PASS jarnsaxa_dma: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS jarnsaxa_dma_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS jarnsaxa_dma_ring_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS jarnsaxa_dma_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN jarnsaxa_dma_five_slot (not signed off): 28 passed; open: goals; ...
    SIGNOFF OPEN jarnsaxa_dma_five_slot_metal_eco (not signed off): 29 passed; open: goals; ...
    SIGNOFF PASS jarnsaxa_dma_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS jarnsaxa_dma_low_power: 29 passed; not applicable: frozen, antenna, levels, faults, record

==========================  =======  ======  ===============  ========  ======
level                       setup    hold    drop VDD, VSS    power     cells
==========================  =======  ======  ===============  ========  ======
frozen design               +144.2   +11.4   1.03%, 1.61%     133.5 mW  43,155
late change                 +80.3    +11.4   1.03%, 1.61%     133.6 mW  43,357
ring ECO                    +80.3    +12.3   1.03%, 1.62%     133.8 mW  43,583
speed grade, 0.8 ns         +69.2    +11.4   1.40%, 1.77%     166.0 mW  43,173
five-slot derivative        +159.0   +9.9    1.55%, 1.65%     168.1 mW  46,144
metal-only change           +158.9   +9.9    1.55%, 1.65%     168.1 mW  46,144
compact outline             +147.6   +10.0   1.74%, 1.48%     133.4 mW  43,452
low-power part              +166.1   +10.7   1.29%, 1.95%     118.0 mW  43,980
==========================  =======  ======  ===============  ========  ======

Setup is in ps at SS in mode func, hold in ps at FF, and the cells are
placed cells. The late change adds 426 cells and removes 224 against the
frozen layout, and the ring ECO adds 367 and removes 141 against the late
change's. The metal-only change adds, removes, resizes and moves no cell,
and uses four spare cells and one revision pair. The two ECOs' setup
slack, +80.3 ps, is 33.8 ps below that of their release 1.6 layouts; the
path was not traced.

The project's own checks ran by each level's own-checks target, or for the
two ECOs and the metal-only change by the same targets one by one, and all
passed: floorplan and scan checks, the clocks at SS and FF, the four-state
run, the read-back of the hand-off constraints, the abstracts (unchanged),
the equivalence proofs of the placed or routed netlists and of both ECOs,
and for the low-power part the gate proofs and the pulse count. The
compact's floorplan check first failed every spare group, because the
placement repair had put all 29 spare flops in the regular Vt, which the
route stage undoes; the check now counts such a flop as the mix's (commit
f1dded3) and passes.

What was not run
----------------

* ``make signoff`` from a clean clone was not run for this change, and so
  the sign-offs were not repeated with the record compared. No release run
  (``--release``) was made.
* The copy control's comment still counts the read lead to the first
  rvalid. The interface counts it to the first R beat, which the logic
  follows. Changing the comment would lay out every level again.
* The derivative's long-shootdown goal is open, as above.
* The 0.8 ns copy latency T was not measured again; the specification gives
  T at 1.0 ns alone.
* After its sign-off, the derivative's build folder was overwritten by a
  make call without its sources, and the derivative was laid out again from
  synthesis. Its rebuilt timing views equal the committed ones, and the
  metal-only change's read-back and abstract checks then passed on it.
* CI (``bash .ci/run``, 23 steps) passed on commit f1dded3 in 717 s and on
  commit 6aff3b0, which holds this record, in 726 s, each from a clean clone
  with an empty HOME.
