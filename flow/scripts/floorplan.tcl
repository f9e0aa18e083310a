source $::env(FLOW_SETTINGS)
source flow/scripts/platform.tcl
set_thread_count $::env(THREADS)

read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl

# OUTLINE
# Standard cells and macros are counted from the synthesized netlist, and the
# core takes the rows and sites nearest to the utilization and aspect ratio.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach library [[ord::get_db] getLibs] {
    set found [$library findSite asap7sc7p5t]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
if {![info exists core_width]} {
    set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
    set core_height [expr {round(sqrt($core_area / $core_aspect) / $row_height) * $row_height}]
    set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
}
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACROS, TAPS AND PINS
source flow/scripts/macros.tcl

tapcell -distance 20 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

source flow/scripts/pins.tcl

# DATABASE
report_design_area
write_db $::env(RESULTS)/floorplan.odb
