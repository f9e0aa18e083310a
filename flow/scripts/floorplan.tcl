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

# ROWS ABOVE THE STAGING MACROS
# The rail of the first row above a staging macro's halo meets the straps
# only beside the macro, so the drop peaks there. Where the settings ask,
# that many rows over each macro stay free of cells, but for their taps.
if {[info exists staging_top_rows]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set core_bottom [[$block getCoreArea] yMin]
    set halo [expr {round($macro_halo * $dbu)}]
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macro_boxes [$inst getBBox]
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![regexp $staging_pattern [string map {\\ ""} [$inst getName]]]} continue
        set box [$inst getBBox]
        set rows_below [expr {int(ceil(([$box yMax] + $halo - $core_bottom) / double($row_height)))}]
        set y0 [expr {$core_bottom + $rows_below * $row_height}]
        set y1 [expr {$y0 + $staging_top_rows * $row_height}]
        set covered 0
        foreach other $macro_boxes {
            if {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin] && [$other yMin] - $halo < $y1 && [$other yMax] > $y0} {
                set covered 1
            }
        }
        if {$covered} continue
        set x0 [$box xMin]
        set taps {}
        foreach tap [$block getInsts] {
            set tap_box [$tap getBBox]
            if {[string match TAPCELL* [[$tap getMaster] getName]] && [$tap_box yMin] < $y1 && [$tap_box yMax] > $y0
                && [$tap_box xMax] > [$box xMin] && [$tap_box xMin] < [$box xMax]} {
                lappend taps [list [$tap_box xMin] [$tap_box xMax]]
            }
        }
        foreach tap [lsort -integer -index 0 $taps] {
            if {[lindex $tap 0] > $x0} {
                odb::dbBlockage_create $block $x0 $y0 [lindex $tap 0] $y1
            }
            set x0 [expr {max($x0, [lindex $tap 1])}]
        }
        if {$x0 < [$box xMax]} {
            odb::dbBlockage_create $block $x0 $y0 [$box xMax] $y1
        }
        puts [format "rows kept free above %s: %.3f to %.3f um, %d taps left in them" [$inst getName] \
            [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] [llength $taps]]
    }
}

source flow/scripts/pins.tcl

# DATABASE
report_design_area
write_db $::env(RESULTS)/floorplan.odb
