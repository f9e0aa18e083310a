Whole sign-off from a clean checkout
====================================

We cloned commit 45e4cb3 into an empty folder and ran ``make signoff``
with eight threads. Make rebuilt every stage from the committed files
(synthesis through GDS and the hand-off views in about two minutes), ran
the whole sign-off with ``--record`` (about 24 minutes), then the project's
own checks. The make call exited 0::

    SIGNOFF PASS jarnsaxa_dma: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    17 passed, 0 failed
    xcheck passed

The recorded figures equal those of the earlier passing run to the last
digit (``signoff.csv`` is unchanged), so the layout rebuilds exactly from
the repository.

=====================================  ==================================
Figure                                 Value
=====================================  ==================================
Setup slack, func, SS                  +162.5 ps
Hold slack, func, FF                   +10.3 ps
Setup slack, shift, SS                 +754.3 ps
Static drop, VDD and VSS               1.40%, 1.67%
Port register skew                     17.2 ps
Clock slew at registers, typical       26.1 ps
Cells placed, cell area                42,962, 7,090.2 um2
Utilization                            59.2%
Power, workload run, typical           133.2 mW
Scan chains                            16 of 673 or 674 flops, 1 of 230
Super-low Vt share                     0.0%
=====================================  ==================================

The own checks were the floorplan and scan targets, the scan chain trace,
the scan shift simulation on the final netlist (17 chains passed), the
super-low Vt share, the clock tree check in both modes at both corners
(all 23 SRAM clock pins 14 to 40 ps ahead of the registers) and the
four-state check after reset. Paths through the SRAM macros rest on their
typical-only views and are estimates.
