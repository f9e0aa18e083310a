Whole sign-off after the grid changes
=====================================

The whole sign-off ran again on the layout with the macro grids joined to
M8 and the mesh at 5.4 um (``signoff run signoff/jarnsaxa_dma.toml -j 8
--record``, about 25 minutes), and passed::

    SIGNOFF PASS jarnsaxa_dma: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    figures: cell_area_um2=7090.2 power_mw=133.21 period_ns=1 setup_slack_ns=0.16254 hold_slack_ns=0.010254

Its figures are in ``signoff.csv`` beside this record, which later runs are
held to. The structure and crossing entries that failed at the first run
had been added to the configuration in the meantime.

==========================  ===============  ===============
Figure                      First sign-off   This run
==========================  ===============  ===============
Verdict                     FAIL             PASS
Setup slack                 +171.0 ps        +162.5 ps
Hold slack                  +10.9 ps         +10.3 ps
Static drop, VDD and VSS    26.46%, 5.34%    1.40%, 1.67%
Scan enable pins over slew  20               0
Cell area                   7,099.4 um2      7,090.2 um2
Power                       133.16 mW        133.21 mW
==========================  ===============  ===============

The static drop in this table for this run comes from the ``--only ir``
run on the same layout. Paths through the SRAM macros rest on their
typical-only views and are estimates. The hold slack keeps 10 ps, the
margin that repair aims at, and no more.
