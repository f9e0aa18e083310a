ECO: first layout
=================

The first ECO layout copied the changed cones into the signed-off database
with the cone matching done by random values alone. A net of the changed
synthesis whose values on 8,192 random boundary values equalled those of a
layout net was taken from the layout, and a compare point whose values
agreed was taken as unchanged.

What it gave
------------

The stage ran to GDS in two and a half minutes with 0 routing violations.

=====================================  ==============
figure                                 first layout
=====================================  ==============
compare points changed                 178 of 13,852
gates copied, new registers            169, 19
cells removed from the old cones       118
cells added, with repair               238
setup slack, extracted, slow (ps)      +29.2
hold slack, extracted, worse corner    +9.5
=====================================  ==============

The equivalence check of the layout's netlist against the changed
synthesis failed::

    Found difference for PO: m_axi_awvalid (index 0)
    diagnosis: points that differ, with registers paired by name or behaviour (1):
        u_copy_engine.control.drain_slot[3]$_DFFE_PP_:data
    Verdict: NOT-EQUIVALENT (exit 1)

A whole sign-off run of the ECO configuration on that layout
(``build/signoff/eco-first``) agreed, and showed two more faults::

    FAIL  equiv       fail registers: 77 of 11036 registers' next states differ from the synthesised netlist
    FAIL  rtl         fail registers: 79 of 11032 registers' next states differ from the RTL
    FAIL  gatesim     fail final/test=errors: BENCH FAIL at 932.5 ns: AW ID 3 of exchange 4:
                      address 61d5988006000, expected 61d5988008000
    FAIL  parasitics  fail SS: 71 of 45171 loaded nets have no or partial parasitics
    ERROR ir          the parasitics do not fit the layout (instance
                      u_copy_engine.control.response_slot\[0\]\[3\]$_DFFE_PP_:SI not found)
    FAIL  frozen      fail placement: 119 changes: _47575_ (removed), _47576_ (removed), ...

That run was stopped after those checks, since the next layout was already
being built.

Diagnosis
---------

* Random values miss rare differences. A SAT solver, run on every point
  whose values agreed, refuted 66 of them. 55 lie in the B response queue of
  copy control (its slots, output register, count and pointers), whose new
  push of a skipped completion needs a condition that few random values
  meet. The rest are the response, write and drain slot registers. The
  solver also refuted 104 of the matches by values.
* The new registers were created with their plain names, while the layout
  escapes the brackets of its own (``g_entry\[0\]``). The DEF, the netlist
  and the SPEF then named them differently, so the 71 nets on the new flops
  lost their parasitics in sign-off and the IR analysis stopped.
* The cells removed from the old cones were not listed as exceptions of the
  frozen comparison.

Fix
---

* ``eco/cones.py`` takes values only as candidates. Each unchanged point and
  each reused net is proved by the solver on the two cones, and a candidate
  that it refutes or cannot decide is copied.
* New registers get the layout's escaped names, and new nets numbered names.
* ``make eco-frozen-table`` writes the removed cells into the ECO's
  ``[frozen]`` table.

=====================================  ==============  ==============
figure                                 first layout    second layout
=====================================  ==============  ==============
compare points changed                 178             244
gates copied, new registers            169, 19         316, 19
cells removed from the old cones       118             222
cells added, with repair               238             422
setup slack, extracted, slow (ps)      +29.2           +68.1
hold slack, extracted (ps)             +9.5            +10.2
equivalence, layout against synthesis  not equivalent  equivalent
=====================================  ==============  ==============

The second layout added a second round of repair on the extracted wires.
Its sign-off is recorded in ``eco_signoff.rst``.
