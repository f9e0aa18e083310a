Power grid: static drop
=======================

The first whole sign-off read 26.5% of drop on VDD and 5.3% on VSS,
against the specification's 2% per rail, with the macros' estimated power
and the supplies fed at points on the M9 straps 30 um apart. Three changes
to the grid followed, each judged by the sign-off command's ``ir`` check
alone (``--only ir``, or with the layout checks beside it).

- Macro grids up to M8. The macro grids had reached the mesh only where a
  core M7 strap crossed a macro, and none of VDD crossed the east register
  file. They now carry M7 straps of their own and join M8 directly.
- Core straps at 5.4 um. The worst cells were then in rows next to the
  macros. Halving the pitch of the M5 to M7 straps gained little.
- M8 and M9 at 5.4 um. M9 is thin, and each feed point serves 30 um of
  strap, so the mesh carried most of the drop. Straps of 2.0 um broke the
  kit's 1 um spacing for wide M8 and M9 metal (131 router markers), so the
  mesh keeps 1.6 um straps at half its former pitch. The drop fell within
  the limit::

      PASS  ir           2 of 2 items passed, 595 s
      Worstcase IR drop: 9.83e-03 V   Percentage drop  : 1.40 %    (VDD)
      Worstcase IR drop: 1.17e-02 V   Percentage drop  : 1.67 %    (VSS)

==========================  ==========  ==========  =============================
Grid                        VDD drop    VSS drop    Worst place
==========================  ==========  ==========  =============================
First sign-off              26.46%      5.34%       east scoreboard file
Macro grids up to M8        3.17%       2.51%       lane channel, staging band
Core straps at 5.4 um       2.90%       2.26%       rows beside the staging banks
M8 and M9 at 5.4 um         1.40%       1.67%       --
==========================  ==========  ==========  =============================

The drop is static, at the typical corner, with the block's own power of
133 mW from the bench's sustained workload. The macros' power figures are
the specification's estimates, so the drop near the macros is an estimate
too.
