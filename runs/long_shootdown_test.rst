Long-shootdown test of the derivative
=====================================

The derivative's long-shootdown test gave each target a latency one cycle
longer than its read lead, so with the mended read issue
(``read_issue_and_stop.rst``) it read 128.50 cycles per exchange against the
derivative's goal of at most 128.0, and the derivative and its metal-only
change gave SIGNOFF OPEN. This record covers the corrected test, the two
sign-offs run again on the unchanged layouts, the checks run with them, and
a ``make signoff`` of all eight levels from a clean clone.

The test's input
----------------

The interface counts READ_LEAD from the AR transfer to the first R beat,
and the bench memory's first R beat transfers one cycle after its latency
setting. ``test_long_shootdown`` in ``tb/five_slot_tests.svh`` called
``set_reads(100, 60)``, which writes the leads and gives the memory the same
settings, so the targets answered 101 and 61 cycles after the AR transfer.
The file now sets the memory's latencies to 99 and 59 right after that
call, as the workload and the rate cases of the main test file do, so each
target answers exactly at its lead (commit fb8bbee). The goal and the
test's own 128.5 bound are unchanged. The goal's row was taken out of the
pending list, which is now empty and removed (commit 557a325).

No RTL, constraint, flow or layout file changed. The derivative's source
stage was applied again with the new test file; its synthesis and layout
stage keys, and those of the metal-only change, came out equal to the
previous ones, so no layout stage ran. ``make five-slot-views
five-slot-metal-eco-views`` wrote the metal-only change's views again, since
its results had been written after them, and every committed view of both
levels equals the one built (``cmp``).

Sign-off
--------

``signoff run --record`` on ``jarnsaxa_dma_five_slot`` and
``jarnsaxa_dma_five_slot_metal_eco``, at 6 threads each, side by side, on
commit 557a325 (figures committed in 7eb5db7):

=================================  ===========  =======  =========  ========  ======================
level                              verdict      time     setup, SS  hold, FF  long shootdown
=================================  ===========  =======  =========  ========  ======================
five-slot derivative               SIGNOFF      1,699 s  +159.0 ps  +9.9 ps   128.00 (was 128.50)
                                   PASS
metal-only change                  SIGNOFF      1,674 s  +158.9 ps  +9.9 ps   128.00 (was 128.50)
                                   PASS
=================================  ===========  =======  =========  ========  ======================

The three long-shootdown figures (first pass, copy rate and rate over
exchanges 320 to 639) read 128.00 on both levels. Two other figures moved,
on both levels: jitter 24 from 131.74 to 134.39 and the batches of 8 at
round trips of 1,000 to 3,000 cycles from 148.61 to 158.70. Both cases draw
their latencies or round trips at random, and in the derivative's rates run
they take their draws after the long-shootdown case, so the change to that
case moved them. No other figure in ``signoff.csv`` moved.

To see how far those two figures follow the draws, the sign-off's bench
binary of the derivative ran ``+test=rates`` at seeds 1 to 5, with and
without ``+first=long_shootdown``, outside sign-off (seed 1 with the case
is the sign-off's own run):

==========  ====================  ====================  =====================
seed        long shootdown        jitter 24             batches of 8
==========  ====================  ====================  =====================
1           128.00 (128.00)       134.39 (132.65)       158.70 (128.00)
2           128.00                132.97 (132.61)       128.00 (128.00)
3           128.00                133.23 (131.87)       128.00 (188.96)
4           128.00                133.32 (133.52)       128.00 (131.00)
5           128.00                133.77 (131.77)       128.00 (128.00)
==========  ====================  ====================  =====================

The figures in brackets come from the runs without the long-shootdown case.
Every run passed. The batches of 8 run only three batches of 8 exchanges
each, and a single long round trip in the draw sets their figure; the
specification predicts 128 only once the rate is steady and sets no limit
for the case. Jitter 24 stays within the specification's 140.

Own checks
----------

Both levels' own checks ran after the sign-offs and passed: ``make
five-slot-own-checks`` (floorplan, scan, clock and Vt checks, the X check,
the views' read-back and the abstract against the frozen design's) and the
parts of ``five-slot-metal-eco-signoff`` after the sign-off command
(checks, X check, both equivalence proofs, the views' read-back and the
abstract against the base's). The read-back gives the same slack from the
views as from the flow in all six mode and corner cases, for example
func_slow setup +153.06 ps on the derivative and +153.04 ps on the
metal-only change (flow timing, not sign-off's).

A first attempt at these checks, from a script outside the project, ran the
metal-only views check with the frozen design's RTL file list against the
derivative's build folder. That changed the derivative's synthesis key, and
the next make of the derivative, run by the other checks beside it,
synthesized and laid it out again from its own sources. The new
``final.def`` is byte for byte the one signed off, the committed views of
both levels equal those built, and the metal-only change, made again on it,
passed its wiring check (6 nets changed, 4 new, nothing on M5 to M9) with a
``final.def`` of the same size as before. The checks above were then run again from the
start, with the right file list, and no layout stage ran.

Continuous integration
----------------------

``.ci/run`` from a clean clone of commit bd3ed88, with an empty HOME:
23 of 23 steps passed in 800 s, the bench check of every level among them.
The same run on commit c07b0f4, which adds only the clean-clone run below to
this record and the README, passed 23 of 23 steps in 1,024 s.

make signoff from a clean clone
-------------------------------

We cloned commit bd3ed88 into an empty folder, with the build folder a new
empty link and the locked limits' copy reachable beside the clone, and ran
``make signoff`` at 05:06, after the CI run, with nothing else running. Its
three chains ran side by side at 5 threads each, rebuilt all eight levels
from synthesis or their start databases, with their views, and ran the
whole sign-off and every own check and proof on each. It ended after
8,321 s (138 min 41 s) with exit status 0::

    SIGNOFF PASS jarnsaxa_dma: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS jarnsaxa_dma_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS jarnsaxa_dma_ring_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS jarnsaxa_dma_fast: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS jarnsaxa_dma_five_slot: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS jarnsaxa_dma_five_slot_metal_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS jarnsaxa_dma_compact: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS jarnsaxa_dma_low_power: 30 passed; not applicable: frozen, antenna, levels, faults
    chains exit: released 0, derived 0, later 0

Each run compared its figures with ``signoff.csv`` at this commit, and the
record check passed on all eight (32 to 39 items each). This is the first
such comparison since the layouts of the mended RTL were recorded one by
one. A sampler outside the project read the used memory and the build
folder's size once a minute: memory peaked at 32.0 GB (05:17, about 1.0 GB
before the start), and the build folder ended at 21.8 GB.

Not run
-------

- The other six levels were not signed off again with ``--record``; the
  clean-clone run above compared them with their recorded figures.
- No release run (``signoff run --release``) was made of this state.
