Clock tree: SRAM clock pins ahead of the registers
==================================================

The plan clocks the 23 SRAM clock pins about 50 ps ahead of the registers.
The pins are taken off the clock net before the tree is built and joined
to the register tree afterwards.

Joined straight to tree nets, the pins came out late, up to 64 ps behind
the register mean. A macro clock pin loads a net as much as dozens of
registers, so each macro now has a buffer of its own beside its clock pins,
and both clocks of a register file share one buffer.

Choosing each buffer's net by the arrival of a nearby pin did not settle.
Every round moved other macros by up to 100 ps, because several buffers
piled onto the same upper nets and slowed their whole subtrees. One round
also picked a net behind a clock gate, which would stop the macro's clock
with the gate. The tree walk now follows buffers only, from the macros'
own clock net.

The script now joins every buffer at one depth of the tree, on the nearest
net of that depth, and keeps the depth that holds every macro ahead of the
registers within twice the lead. On estimated wires at the slow corner:

==========================  =================  ==========
Buffer, depth               Lead               Mean lead
==========================  =================  ==========
BUFx4, depth 2              52.7 to 91.9 ps    80.0 ps
BUFx2, depth 2              -2.4 to 69.7 ps    55.1 ps
BUFx8, depth 3              27.2 to 53.9 ps    42.3 ps
==========================  =================  ==========

BUFx2 left the register files with a clock slew of 122 ps at the slow
corner, and BUFx4 67 ps, so BUFx8 at depth 3 was kept (37 ps at the macros,
67 ps at the register files, slow corner).

On the routed layout the tree is faster than its estimate, and the lead
shrinks with it. The clock check on extracted wires reads:

=============  ===============  ============  ==============
Corner         Insertion        Skew          SRAM lead
=============  ===============  ============  ==============
Slow           155.8 to 193.9   38.1 ps       22.2 to 39.7
Fast           90.5 to 109.0    18.5 ps       14.2 to 22.5
=============  ===============  ============  ==============

Every SRAM pin arrives ahead of the register mean at both corners, and the
two clocks of each register file arrive together. The lead is below the
planned 50 ps, because the clock wire estimate is slower than the routed
metal. The ring clock has 236 registers, 58.2 to 67.2 ps at the slow
corner.

Later the clock check was found to extract the parasitics in its own
session, which read the insertion about 100 ps short. Given the routed
layout's SPEF, as ``make signoff`` now does, the same database reads:

=============  ===============  ============  ==============
Corner         Insertion        Skew          SRAM lead
=============  ===============  ============  ==============
Slow           261.7 to 293.6   31.9 ps       27.6 to 53.4
Fast           147.5 to 169.0   21.5 ps       16.0 to 31.0
=============  ===============  ============  ==============

The lead is still below the planned 50 ps for every macro but one register
file (52.8 and 53.4 ps at its two clocks), and every
pin still arrives ahead of the registers (release 1.0, run record Release
1.0). The figures of the earlier table were 5 to 14 ps short. Hold passes at
every corner, with 10.3 ps of slack at FF, the margin that repair aims at
and no more.
