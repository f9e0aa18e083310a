First whole sign-off
====================

The first whole sign-off ran on the layout of the SRAM clock buffers at
depth 3 (``signoff run signoff/jarnsaxa_dma.toml -j 8``, about 22 minutes).
Twenty-four checks passed, among them slack in both modes at both corners,
clocks, routing, drc, lvs, equivalence, power and the bench. The verdict::

    SIGNOFF FAIL jarnsaxa_dma (not signed off): 24 passed; failed: structure, crossings, ir, electrical, record
    figures: power_mw=133.16 period_ns=1 setup_slack_ns=0.17098 hold_slack_ns=0.010918 cell_area_um2=7099.4

The failures that belong to the layout:

- ``ir``: 26.5% on VDD at the east scoreboard file and 5.3% on VSS at a
  staging macro, against 2%::

      fail drop/VDD: 26.463 % (at most 2), 185 mV at u_batch_engine.u_scoreboard.g_bank[1].u_bank.u_regfile.u_macro (228.56, 18.048)
      fail drop/VSS: 5.3419 % (at most 2), 37.4 mV at u_copy_engine.bank_a.lanes[2].memory.macro (89.22, 81.984)

  The macro grids reached the M8 mesh only where a core M7 strap happened
  to cross a macro. No VDD strap crossed the east register file, 8.36 um
  wide under a 10.8 um strap pitch. The macro grids now carry M7 straps of
  their own at a quarter of the core pitch and join M8 directly, and the
  M8 and M9 mesh has half its former pitch.
- ``electrical``: 20 scan enable pins over the slow corner's 320 ps slew
  limit, such as ``u_copy_engine.drain.lane_registers[8].data[59]$_DFF_P_/SE``
  at 359 ps. Both modes hold ``scan_en`` by case analysis, which hid its
  buffer tree from repair. The routing stage now lifts that case while it
  repairs the design rules.
- ``record``: the project has no recorded row yet. The next whole run is
  made with ``--record``.

The other two are outside the layout. ``structure`` lists 37 unread inputs,
the reserved descriptor bits among them, that no allowance names yet, and
``crossings`` lists 75 register crossings without an entry.
