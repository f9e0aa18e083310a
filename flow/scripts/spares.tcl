set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SPARE MIX
# Kinds and masters of one group, in the order in which they are placed.
# The tie cell of the group ties every input, the flop's data too.
set group_tie [$db findMaster TIELOx1_ASAP7_75t_L]
set group_cells {}
foreach {kind master count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
        lappend group_cells $kind$index [$db findMaster $master]
    }
}
set spare_flop [$db findMaster $spare_flop_master]

# BLOCKED AREA
# Macros with their halos, and the hard placement blockages.
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {round(($macro_halo + $spare_clearance) * $dbu)}]
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc free_point {x y} {
    foreach box $::blocked {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 0
        }
    }
    return 1
}

# CONTROL AREA
# The register and batch control logic, as placed, sets the dense part of
# the grid: the box that holds the middle 80% of its cells on each axis.
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {[regexp $spare_dense_pattern [string map {\\ ""} [$inst getName]]] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
if {[llength $xs] < 100} {
    error "only [llength $xs] cells match the control pattern '$spare_dense_pattern'"
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set low [expr {[llength $xs] / 10}]
set high [expr {[llength $xs] * 9 / 10}]
set dense_box [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]

# GRID POINTS
# A coarse grid over the core and a fine one over the control area, both
# in microns. A coarse point on a macro or its halo moves up or down within
# its own row of the grid to the nearest free place, which keeps a group in
# the north strip and the south band. A fine point on a macro is dropped,
# and so is one within half a fine pitch of a point already taken.
proc free_in_band {x y low high} {
    set step [expr {round(0.5 * $::dbu)}]
    for {set offset 0} {$y - $offset >= $low || $y + $offset <= $high} {incr offset $step} {
        foreach candidate [list [expr {$y + $offset}] [expr {$y - $offset}]] {
            if {$candidate >= $low && $candidate <= $high && [free_point $x $candidate]} {
                return $candidate
            }
        }
    }
    return ""
}

set core [$block getCoreArea]
set margin [expr {round(2.0 * $dbu)}]
set points {}
foreach {box pitches snap} [list \
        [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] $spare_coarse_pitch 1 \
        $dense_box $spare_dense_pitch 0] {
    lassign $box x0 y0 x1 y1
    lassign $pitches pitch_x pitch_y
    set columns [expr {max(1, round(($x1 - $x0) / ($pitch_x * $dbu)))}]
    set rows [expr {max(1, round(($y1 - $y0) / ($pitch_y * $dbu)))}]
    set step_x [expr {($x1 - $x0) / double($columns)}]
    set step_y [expr {($y1 - $y0) / double($rows)}]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {round($x0 + ($column + 0.5) * $step_x)}]
            set y [expr {round($y0 + ($row + 0.5) * $step_y)}]
            if {$snap} {
                set low [expr {round($y0 + $row * $step_y) + $margin}]
                set high [expr {round($y0 + ($row + 1) * $step_y) - $margin}]
                set free_y [free_in_band $x $y $low $high]

                # Where the settings allow, a point whose column is blocked
                # over the whole row moves sideways within its own column
                # to the nearest free place.
                if {$free_y eq "" && [info exists spare_sideways] && $spare_sideways} {
                    set step [expr {round(0.5 * $dbu)}]
                    for {set offset $step} {$offset < $step_x / 2 && $free_y eq ""} {incr offset $step} {
                        foreach candidate [list [expr {$x + $offset}] [expr {$x - $offset}]] {
                            if {$candidate <= [$core xMin] + $margin || $candidate >= [$core xMax] - $margin} continue
                            set free_y [free_in_band $candidate $y $low $high]
                            if {$free_y ne ""} {
                                set x $candidate
                                break
                            }
                        }
                    }
                }
                if {$free_y eq ""} continue
                set y $free_y
            } elseif {![free_point $x $y]} {
                continue
            }
            set near 0
            foreach point $points {
                lassign $point px py
                if {abs($px - $x) < $step_x / 2 && abs($py - $y) < $step_y / 2} {
                    set near 1
                }
            }
            if {!$near} {
                lappend points [list $x $y]
            }
        }
    }
}

# GROUPS
# Each group's cells stand in one run along a row, left to right, and are
# legalized with the rest of the design.
set scan_enable [[$block findBTerm scan_en] getNet]
set core_clock [[$block findBTerm clk_core] getNet]
set group 0
set spares {}
set ties {}
foreach point $points {
    lassign $point x y
    set prefix "spare_$group"

    set tie [odb::dbInst_create $block $group_tie "${prefix}_tie"]
    set tie_net [odb::dbNet_create $block "${prefix}_tie_low"]
    [$tie findITerm L] connect $tie_net
    lappend ties $tie

    set cells [list $tie]
    foreach {kind master} $group_cells {
        set inst [odb::dbInst_create $block $master "${prefix}_$kind"]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        lappend cells $inst
        lappend spares $inst
    }

    # The flop is clocked from the ungated core clock and enabled for
    # shift, and the stitch puts it into the nearest chain.
    set flop [odb::dbInst_create $block $spare_flop "${prefix}_flop"]
    [$flop findITerm D] connect $tie_net
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm CLK] connect $core_clock
    lappend cells $flop

    set width 0
    foreach inst $cells {
        set width [expr {$width + [[$inst getMaster] getWidth]}]
    }
    set left [expr {$x - $width / 2}]
    foreach inst $cells {
        $inst setLocation $left [expr {$y - [[$inst getMaster] getHeight] / 2}]
        $inst setPlacementStatus PLACED
        set left [expr {$left + [[$inst getMaster] getWidth]}]
    }
    incr group
}

# REVISION PAIRS
# Each bit of the metal revision field is a tie cell of the RTL. A tie cell
# of the other value stands beside it, on a net of its own without a load,
# so that a metal change can swap the two cells' nets. Each cell of a pair
# then keeps a net in every netlist, and a netlist comparison finds both.
set pairs 0
if {[info exists revision_tie_pattern]} {
    foreach inst [$block getInsts] {
        if {![regexp $revision_tie_pattern [string map {\\ ""} [$inst getName]]]} continue
        set master [[$inst getMaster] getName]
        if {[string match TIELO* $master]} {
            set other [$db findMaster [string map {TIELO TIEHI} $master]]
        } else {
            set other [$db findMaster [string map {TIEHI TIELO} $master]]
        }
        set partner [odb::dbInst_create $block $other "spare_revision_$pairs"]
        foreach iterm [$partner getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect [odb::dbNet_create $block "spare_revision_${pairs}_open"]
            }
        }
        set location [$inst getLocation]
        $partner setLocation [expr {[lindex $location 0] + [[$inst getMaster] getWidth]}] [lindex $location 1]
        $partner setPlacementStatus PLACED
        lappend ties $inst $partner
        incr pairs
    }
    if {$pairs != $revision_bits} {
        error "$pairs revision tie cells match '$revision_tie_pattern', wanted $revision_bits"
    }
}

# The gates and ties keep their form through repair. The flops are held
# once they are stitched (see the clock tree step).
foreach inst [concat $spares $ties] {
    $inst setDoNotTouch 1
}
foreach inst $ties {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
}
global_connect

puts [format "spares: %d groups of %d cells, %d revision pairs, dense area %.1f %.1f %.1f %.1f um" \
    $group [expr {[llength $group_cells] / 2 + 2}] $pairs \
    {*}[lmap value $dense_box {expr {$value / double($dbu)}}]]
