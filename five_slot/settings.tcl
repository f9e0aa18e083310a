source flow/settings.tcl

# FLOORPLAN
# The released outline, so that the derivative drops in where the released
# block stands. The outline is fixed while the cells and the SRAMs grow, so
# the synthesized netlist fills more of the core than the released 52%.
# The floorplan check holds the netlist to this share.
set core_width 257.796
set core_height 102.870
set core_utilization 0.566

# MACROS
# The store's entries 256 to 319 sit in two register files, bits 63:0 and
# 127:64, and each scoreboard bank has a second file for its rows 128 to 159.
set store_file_pattern {u_store\.u_regfile_(low|high)\.}
set macro_counts {fakeram7_128x64 18 fakeram_256x128 1 fakeregfile_128x64 2 fakeregfile_64x64 4}

# CLOCK TREE
# Every register file has a read and a write clock.
set sram_clock_pins 31

# POWER GRID
# The four new register files stand outside the staging band, and the
# released drop scaled by the SRAM power reaches about 1.86% on VSS. The
# M5 straps are widened as in the speed grade, and the M7 straps stay at
# the released 0.544 um, the widest that the kit's width rules allow. The
# M8 and M9 mesh stays as released.
set strap_widths {M5 0.312 M6 0.288 M7 0.544}

# SPARE CELLS
# Groups of one mix, about 1% of the placed cells, for a later change in
# metal alone. A coarse grid covers the core and a fine one the control
# logic, and each group keeps this far clear of the macro halos.
set spare_mix {
    nand NAND2x1_ASAP7_75t_L 2
    nor NOR2x1_ASAP7_75t_L 2
    inv INVx1_ASAP7_75t_L 2
    aoi AOI22x1_ASAP7_75t_L 1
    oai OAI22x1_ASAP7_75t_L 1
    ao AO22x1_ASAP7_75t_L 1
    xor XOR2x1_ASAP7_75t_L 1
    buf BUFx2_ASAP7_75t_L 1
}
set spare_flop_master SDFHx1_ASAP7_75t_L
set spare_coarse_pitch {36.0 34.0}
set spare_dense_pitch {20.0 16.0}
set spare_dense_pattern {^u_(register_interface|batch_engine)\.}
set spare_clearance 2.0
set spare_reach 50.0

# METAL REVISION
set revision_tie_pattern {\.g_revision\[\d\]\.u_bit\.g_(low|high)\.tie$}
set revision_bits 4
