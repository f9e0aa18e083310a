source $::env(FLOW_SETTINGS)
source flow/scripts/platform.tcl
set_thread_count $::env(THREADS)
read_db $::env(RESULTS)/scan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row, and straps on M5 to M9 at one pitch,
# whose M9 straps are the block's supply pins. VDD and VSS straps alternate
# at half the pitch on every layer.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach layer {M5 M6 M7} {
    set width [dict get $strap_widths $layer]
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $strap_pitch -spacing [expr {$strap_pitch / 2 - $width}] \
        -offset [dict get $strap_offsets $layer]
}
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $strap_pitch -spacing [expr {$strap_pitch / 2 - $mesh_width}] \
    -offset [dict get $strap_offsets M8]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $strap_pitch -spacing [expr {$strap_pitch / 2 - $mesh_width}] \
    -offset [dict get $strap_offsets M9] -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's via spacing rules above M6 need wider cut pitches than the grid
# generator takes by default.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The SRAM supply pins are horizontal M4 bars. M5 and M7 straps cross them
# at half the core pitch, with M6 between, and M7 joins the M8 mesh
# directly. At the first sign-off the macro grids reached the mesh only
# through core M7 straps, and the east register file, which no VDD strap
# crossed, dropped 26%. Every macro master that the flow reads gets one.
define_pdn_grid -name macros -macro -voltage_domains CORE -halo {0 0 0 0} -cells $macros
add_pdn_stripe -grid macros -layer M5 -width 0.12 -pitch [expr {$strap_pitch / 2}] -spacing [expr {$strap_pitch / 4 - 0.12}] -offset 0.6
add_pdn_stripe -grid macros -layer M6 -width 0.288 -pitch [expr {$strap_pitch / 2}] -spacing [expr {$strap_pitch / 4 - 0.288}] -offset 0.6
add_pdn_stripe -grid macros -layer M7 -width 0.544 -pitch [expr {$strap_pitch / 2}] -spacing [expr {$strap_pitch / 4 - 0.544}] -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(RESULTS)/grid.odb
