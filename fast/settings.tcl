source flow/settings.tcl

# FLOORPLAN
# The released outline, so that the speed grade drops in where the 1.0 GHz
# block stood.
set core_width 257.796
set core_height 102.870

# POWER GRID
# The faster clock draws a quarter more current, most of it in the rows
# between the staging lanes. The M5 straps are widened to 0.312 um. The M7
# straps stay at the released 0.544 um, the widest M7 that the kit's width
# rules allow (17 times the minimum width; rules M7.W.3 and M7.W.4 of the
# design rule manual, section 3.16). Wider M6 straps broke the V6 spacing
# rule in the via arrays. The M8 and M9 mesh stays as released.
set strap_widths {M5 0.312 M6 0.288 M7 0.544}

# CELLS
# Super-low Vt cells are free to setup repair alone, which works only on
# paths near the period.
set threshold_voltages {LVT RVT SLVT}
set setup_repair_cells {*_ASAP7_75t_SL}
lappend filler_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
