Hand-off views and self-contained constraints
=============================================

Jarnsaxa-DMA goes to integration as GDS, a netlist without fill and taps,
SPEF, an abstract LEF, Liberty at the slow, typical and fast corners, and
constraints for each mode. ``make views`` builds the set from the frozen
layout into ``build/flow/views``, and ``make eco-views`` builds the same set
from the late change's layout into ``build/eco/views``. Both targets come
from one make function. The abstract and the three Liberty files of the
frozen layout are committed under ``views/jarnsaxa_dma``, and sign-off
proves them equal to the ones just built.

Cause
-----

The hand-off constraints used to be copies of the flow's own. Those source
the sign-off command's port budget procedures from an absolute path on this
machine, and choose the reference register of every port budget (the one
nearest the mean clock arrival) only when they are read against this
layout. An integrator's timer has neither the file nor the layout.

Fix
---

Each mode's hand-off file is now the flow's constraints as the timer
resolved them, written by OpenSTA's ``write_sdc`` after the flow's file was
read on the views' netlist and parasitics. It sources nothing, names every
reference pin, and states its units (ps and fF). The timing views are made
from the functional file of their corner without its input drivers.

We tried two other ways first, and both missed the flow by a fraction of a
picosecond on the functional setup path, which ends on a port at the
typical and fast corners:

- One file for each mode, written by the layout tool with all three corners
  loaded, names the register nearest the mean at all of them. Each corner
  read alone chooses another register, as sign-off's own resolved
  constraints show (three different registers at SS, TT and FF), so the
  budgets moved.
- One file for each mode and corner, written by the layout tool from the
  routed database. Its timer places clock arrivals up to half a picosecond
  apart from OpenSTA's (306.958 against 305.265 ps of fast setup under the
  same constraints), so it chose another register again.

Functional setup slack in ps, flow's constraints against the hand-off file,
each read in a bare timer session on the views:

==============================  ===========  ===========  ===========
Hand-off file                   Slow         Typical      Fast
==============================  ===========  ===========  ===========
Flow's constraints              153.249      264.800      306.958
Per mode, layout tool           153.249      265.498      307.375
Per mode and corner, layout     153.249      264.557      306.850
Per mode and corner, OpenSTA    153.249      264.800      306.958
==============================  ===========  ===========  ===========

On an earlier build of the late change's layout (``final.v`` with MD5
``934bea2ff58a``), the layout tool's file was 0.537 ps off at the typical
corner. Hold was equal in every try.

Read-back
---------

``make check-views`` (and ``check-eco-views``) times each hand-off file in
a plain ``sta`` session that loads nothing else, on the view netlist and
SPEF. It compares the file with the flow's constraints, read the same way
in the session that wrote it. The target fails if the file defines the
port budget procedures (so it sourced them), has another number of clocks,
or gives another worst setup or hold slack, or another slack at any port's
worst path on either side.

Frozen layout, worst slack in ps. Sign-off figures are from the passing
whole run on the same DEF, which extracts its own parasitics, so its setup
at SS reads 9.3 ps better on the same worst path.

=====  =======  ===============  ===============  ==============
Mode   Corner   Setup, flow and  Setup,           Hold, flow and
                read-back        sign-off         read-back
                                                  (sign-off)
=====  =======  ===============  ===============  ==============
func   slow     153.249          162.545          39.125 (38.386)
func   typical  264.800          266.350          21.406 (21.178)
func   fast     306.958          307.473          10.295 (10.254)
shift  slow     750.723          754.343          39.125 (38.386)
shift  typical  837.981          840.291          21.406 (21.178)
shift  fast     883.157          884.722          10.295 (10.254)
=====  =======  ===============  ===============  ==============

The layout tool's final report on the same database reads 153.2 ps of setup
and 39.1 ps of hold at the slow corner.

Late change, on the build of its layout whose ``final.v`` has MD5
``e4b3da177a61``, worst slack in ps. No sign-off figures exist for it yet.

=====  =======  ===============  ==============
Mode   Corner   Setup, flow and  Hold, flow and
                read-back        read-back
=====  =======  ===============  ==============
func   slow     89.527           39.684
func   typical  264.424          21.406
func   fast     306.771          10.295
shift  slow     750.721          39.684
shift  typical  837.981          21.406
shift  fast     883.156          10.295
=====  =======  ===============  ==============

The late change costs 63.7 ps of functional setup at the slow corner on
that build. Its layout was rebuilt three times during this work, and the
read-back passed on each build that it was run on (setup at the slow corner
70.994 ps on the build before, ``546423871b6d``), so these figures hold for
that build alone.

We fed the check three bad files made from the frozen functional file,
and it failed on each:

================================  ==================================================
Bad file                          Result
================================  ==================================================
``source`` line added             FAIL, the file sources the port budget procedures
Ring clock definition removed     FAIL, one clock of two, 2720 lines of port slack differ
380 ps output budgets at 390 ps   FAIL, 765 lines of port slack differ
================================  ==================================================

The worst slack was equal in all three, since the worst paths are inside
the core clock, so worst slack alone would have passed the last two.

Abstracts and committed views
-----------------------------

``make compare-abstracts`` compares the late change's abstract with the
committed frozen one: outline, origin, and each pin's direction, layers and
rectangles. It passed on 1,741 pins with the outline at 259.956 by 105.03
um. ``make compare-abstracts-negative`` moves one descriptor pin by one
track (the case in ``tests/cases``) and expects the comparison to fail,
which it does on that pin alone.

``signoff run --only rebuilt`` passed on the four committed views. The check
compares a LEF byte for byte and a Liberty file entry by entry. A probe
with a different first comment failed on the LEF and passed on the Liberty
file, so each make rule writes the comment that names its target into the
built file, and the committed file is a plain copy. The timing views made
from the new constraints are equal byte for byte to those made from the old
copy of the flow's file.

One corner in each view
-----------------------

A timer with several corners loaded can give a view of the fast corner the
slow corner's clock-to-output delays, which would hide hold misses at the
top. Each view here is written in a session that loads the Liberty of its
own corner only (``flow/scripts/views.tcl``, ``flow/scripts/platform.tcl``
with ``corners`` set to that one corner). In release 1.5 we read the first
entry of the rising clock-to-output table of ``desc_ready`` in each
committed view (ps, fast, typical and slow):

============================================ ========= ========= =========
view folder                                  fast      typical   slow
============================================ ========= ========= =========
``views/jarnsaxa_dma``                       239.89    312.93    442.2
``views/jarnsaxa_dma_eco``                   241.98    315.8     446.45
``views/jarnsaxa_dma_ring_eco``              245.64    320.79    453.21
``views/jarnsaxa_dma_fast``                  253.06    327.11    458.66
``views/jarnsaxa_dma_five_slot``             264.34    353.45    509.86
``views/jarnsaxa_dma_five_slot_metal_eco``   264.34    353.45    509.86
``views/jarnsaxa_dma_compact``               265.47    345.7     488.29
============================================ ========= ========= =========

Each fast view carries about 55% of the slow view's delay, so no slow delays
entered it. This is a reading of one arc in each file, not a check that
the project runs.

Commands and what was not run
-----------------------------

The figures come from commit 2a1e0db (the frozen ones also from 2c58cec
and a249139, equal to the last digit), by
``make -j4 THREADS=1 views check-views eco-views check-eco-views
compare-abstracts``, with ``-o`` on each routed database, netlist, SPEF,
GDS, DEF and abstract of both layouts so that neither layout was rebuilt.

- The late change's views are built but not committed, since its layout
  was still changing. ``make copy-eco-views`` copies them into
  ``views/jarnsaxa_dma_eco`` once it is final.
- The read-back is not part of ``make signoff``. It takes about two minutes
  for each layout with four sessions at a time.
- The GDS, netlist and SPEF are plain copies of the flow's files and were
  not checked again. The Liberty views were not timed against the netlist.
