source flow/settings.tcl

# FLOORPLAN
# The released outline, so that the part drops in where the released block
# stands. The floorplan check holds the netlist to this share of the core.
set core_width 257.796
set core_height 102.870
set core_utilization 0.52

# The first row above each staging macro of bank a stays free of cells. Its
# rail meets the straps only beside the macro, and a tree's root buffer
# placed there in the first layout read 2.12% of VDD drop against 2%.
set staging_top_rows 1

# CLOCK TREE
# Each SRAM clock pin is driven by its own clock gate from the RTL. The tree
# stage hangs the gates where the released tree hung the macros' clock
# buffers and gives them this drive, since a macro clock pin loads a gate
# like dozens of registers.
set sram_clock_gate ICGx4_ASAP7_75t_R

# SPARE CELLS
# The derivative base's mix and grids, about 1% of the placed cells, for a
# later change in metal alone.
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
