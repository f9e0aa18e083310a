source $::env(CHECK_SETTINGS)
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc judge {passed text} {
    if {$passed} {
        puts "ok    $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

proc microns {value} {
    expr {$value / double($::dbu)}
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_width / $die_height}]
judge [expr {abs($aspect - $core_aspect) <= 0.05}] \
    [format "outline %.2f x %.2f um, aspect %.3f, wanted %.2f with the long edge north" $die_width $die_height $aspect $core_aspect]

# UTILIZATION
# The outline is sized for the synthesized netlist. The placed design,
# with scan, taps and buffers, is reported beside it.
set master_area [dict create]
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        dict set master_area [$master getName] [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set synthesized_area 0.0
set file [open $::env(CHECK_NETLIST)]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\(} $line match master] && [dict exists $master_area $master]} {
        set synthesized_area [expr {$synthesized_area + [dict get $master_area $master]}]
    }
}
close $file
set placed_area 0.0
foreach inst [$block getInsts] {
    set placed_area [expr {$placed_area + [dict get $master_area [[$inst getMaster] getName]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $synthesized_area / $core_area}]
judge [expr {abs($utilization - 100.0 * $core_utilization) <= 2.0}] \
    [format "utilization of the synthesized netlist %.1f%%, wanted %.1f%%" $utilization [expr {100.0 * $core_utilization}]]
puts [format "info  utilization of the placed design %.1f%%" [expr {100.0 * $placed_area / $core_area}]]

# MACRO LIST
# Every macro of the settings' list, by master, and no other.
set macros {}
set found [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        dict incr found [[$inst getMaster] getName]
    }
}
set wanted [dict create {*}$macro_counts]
judge [expr {[lsort -stride 2 $found] eq [lsort -stride 2 $wanted]}] \
    "macros [join [lmap {master count} [lsort -stride 2 $found] {list $count $master}] {, }], wanted [join [lmap {master count} [lsort -stride 2 $wanted] {list $count $master}] {, }]"

# MACRO KEEP-OUTS
set blockages [$block getBlockages]
foreach macro $macros {
    set box [$macro getBBox]
    set halo [$macro getHalo]
    set kept 0
    if {$halo ne "NULL"} {
        set kept [expr {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) >= $macro_halo * $dbu - 1}]
    } else {
        # Without a halo, hard blockages must cover a ring around the macro
        set covered 0
        foreach blockage $blockages {
            set area [$blockage getBBox]
            if {![$blockage isSoft]
                && [$area xMin] <= [$box xMin] - $macro_halo * $dbu && [$area xMax] >= [$box xMax] + $macro_halo * $dbu
                && [$area yMin] <= [$box yMin] - $macro_halo * $dbu && [$area yMax] >= [$box yMax] + $macro_halo * $dbu} {
                set covered 1
            }
        }
        set kept $covered
    }
    judge $kept [format "keep-out of %.1f um around %s" $macro_halo [string map {\\ ""} [$macro getName]]]
}

# MACRO PINS AND CHANNELS
# The signal pins' centre gives the side that a macro's pins face, and the
# free space in front of that side, up to the next macro or the core edge,
# is its channel.
foreach macro $macros {
    set box [$macro getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
        set pin [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    set pin_x [expr {$sum_x / $count}]
    set pin_y [expr {$sum_y / $count}]
    set distances [dict create \
        west [expr {$pin_x - [$box xMin]}] east [expr {[$box xMax] - $pin_x}] \
        south [expr {$pin_y - [$box yMin]}] north [expr {[$box yMax] - $pin_y}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]

    switch $side {
        west  { set free [expr {[$box xMin] - [$core xMin]}] }
        east  { set free [expr {[$core xMax] - [$box xMax]}] }
        south { set free [expr {[$box yMin] - [$core yMin]}] }
        north { set free [expr {[$core yMax] - [$box yMax]}] }
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set facing [$other getBBox]
        set beside [expr {[$facing yMin] < [$box yMax] && [$facing yMax] > [$box yMin]}]
        set above [expr {[$facing xMin] < [$box xMax] && [$facing xMax] > [$box xMin]}]
        if {$side eq "west" && $beside && [$facing xMax] <= [$box xMin]} {
            set free [expr {min($free, [$box xMin] - [$facing xMax])}]
        } elseif {$side eq "east" && $beside && [$facing xMin] >= [$box xMax]} {
            set free [expr {min($free, [$facing xMin] - [$box xMax])}]
        } elseif {$side eq "south" && $above && [$facing yMax] <= [$box yMin]} {
            set free [expr {min($free, [$box yMin] - [$facing yMax])}]
        } elseif {$side eq "north" && $above && [$facing yMin] >= [$box yMax]} {
            set free [expr {min($free, [$facing yMin] - [$box yMax])}]
        }
    }
    judge [expr {[microns $free] >= 10.0}] \
        [format "%s (%s) has its pins to the %s facing %.1f um of channel" \
            [string map {\\ ""} [$macro getName]] [$macro getOrient] $side [microns $free]]

    # The pin edge's phase on the 0.144 um period common to the M3 and M5
    # tracks is reported. At the first layout the router could not reach
    # the pins of a file that stood 0.02 um off the phase of its neighbours.
    if {$side in {west east}} {
        set edge [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
        set period [expr {round(0.144 * $dbu)}]
        puts [format "info  %s pin edge at x %.3f um, phase %d of %d nm" \
            [string map {\\ ""} [$macro getName]] [microns $edge] [expr {$edge % $period}] $period]
    }
}

# PIN SIDES
set sides {
    m_axi_* north desc_* north remap_* north
    inval_* east
    ring_* west clk_ring west rst_ring_n west
    clk_core south rst_core_n south scan_* south
}
set misplaced {}
set counts [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    set pin [$bterm getBBox]
    set edges [dict create \
        west [expr {[$pin xMin] - [$die xMin]}] east [expr {[$die xMax] - [$pin xMax]}] \
        south [expr {[$pin yMin] - [$die yMin]}] north [expr {[$die yMax] - [$pin yMax]}]]
    set side [lindex [lsort -real -stride 2 -index 1 $edges] 0]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || $side ne $wanted} {
        lappend misplaced "$name ($side, wanted $wanted)"
    }
    dict incr counts $side
}
judge [expr {[llength $misplaced] == 0}] \
    "pins on their edges ([join [lmap {side count} $counts {list $side $count}] {, }]), [llength $misplaced] misplaced"
foreach text [lrange $misplaced 0 9] {
    puts "      $text"
}

set clock_pin [[$block findBTerm clk_core] getBBox]
set clock_x [microns [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2 - [$die xMin]}]]
judge [expr {abs($clock_x - $die_width / 2) <= 0.05 * $die_width}] \
    [format "clk_core at %.1f um of the %.1f um south edge, wanted the centre" $clock_x $die_width]

# ROUTING LAYERS
# Signals and clocks stay on M1 to M7, leaving M8 and M9 to the grid.
set allowed {M1 M2 M3 M4 M5 M6 M7}
set layer_settings [list signal_layers $signal_layers clock_layers $clock_layers \
    north_pin_layers $north_pin_layers side_pin_layers $side_pin_layers south_pin_layers $south_pin_layers]
if {[info exists west_pin_layers]} {
    lappend layer_settings west_pin_layers $west_pin_layers
}
foreach {name value} $layer_settings {
    set layers {}
    foreach part $value {
        if {[regexp {^M(\d)-M(\d)$} $part match low high]} {
            for {set level $low} {$level <= $high} {incr level} {
                lappend layers M$level
            }
        } else {
            lappend layers $part
        }
    }
    set outside [lmap layer $layers {expr {$layer in $allowed ? [continue] : $layer}}]
    judge [expr {[llength $outside] == 0}] "$name $value within M1 to M7"
}

# SPARE GROUPS
# Every group holds the settings' mix and its scan flop, stands on the rows
# clear of the macro halos, and ties each input of an unused cell to its
# own tie cell with the output open. A cell that a metal change has taken
# is counted as used.
if {[info exists spare_mix]} {
    set wanted_mix [dict create]
    foreach {kind master count} $spare_mix {
        dict incr wanted_mix $master $count
    }
    dict incr wanted_mix $spare_flop_master
    dict incr wanted_mix TIELOx1_ASAP7_75t_L

    set halos {}
    foreach macro $macros {
        set box [$macro getBBox]
        set halo [expr {round($macro_halo * $dbu)}]
        lappend halos [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }

    set groups [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^spare_(\d+)_} [$inst getName] match group]} {
            dict lappend groups $group $inst
        }
    }
    set logic_cells 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE"} {
            incr logic_cells
        }
    }

    set bad_mix {}
    set bad_place {}
    set bad_tie {}
    set bad_flop {}
    set used {}
    set spare_cells 0
    set centres {}
    dict for {group cells} $groups {
        set mix [dict create]
        set tie_net NULL
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $cells {
            set master [[$inst getMaster] getName]

            # Flops held only from routing on may stand in another Vt
            # until the route stage puts them back to the mix's.
            if {[info exists spare_flops_held_from] && $spare_flops_held_from eq "routing"
                && [regsub {_(L|R|SL)$} $master ""] eq [regsub {_(L|R|SL)$} $spare_flop_master ""]} {
                set master $spare_flop_master
            }
            dict incr mix $master
            incr spare_cells
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            if {[string match TIELO* [[$inst getMaster] getName]]} {
                set tie_net [[$inst findITerm L] getNet]
            }
            if {![$core contains [$box getBox]]} {
                lappend bad_place [$inst getName]
            }
            foreach halo $halos {
                lassign $halo x0 y0 x1 y1
                if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                    lappend bad_place [$inst getName]
                }
            }
        }
        lappend centres [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}] $group]
        if {[lsort -stride 2 $mix] ne [lsort -stride 2 $wanted_mix]} {
            lappend bad_mix "spare_$group"
        }
        foreach inst $cells {
            set master [[$inst getMaster] getName]
            if {[string match TIELO* $master]} continue
            set tied 1
            set open 1
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set pin [[$iterm getMTerm] getName]
                if {[string match SDFH* $master] && $pin in {SI SE CLK QN}} continue
                if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} {
                    set tied 0
                }
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
                    && [llength [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? 1 : [continue]}}]]} {
                    set open 0
                }
            }
            if {!$open || ([string match SDFH* $master] && !$tied)} {
                lappend used [$inst getName]
            } elseif {!$tied} {
                lappend bad_tie [$inst getName]
            }
            if {[string match SDFH* $master]} {
                set clock [[$inst findITerm CLK] getNet]
                set driver [$clock getFirstOutput]
                while {$driver ne "NULL" && [regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
                    set clock [[[$driver getInst] findITerm A] getNet]
                    set driver [$clock getFirstOutput]
                }
                set clock_port [lmap bterm [$clock getBTerms] {$bterm getName}]
                set enable_port [lmap bterm [[[$inst findITerm SE] getNet] getBTerms] {$bterm getName}]
                set enable_driver [[[$inst findITerm SE] getNet] getFirstOutput]
                if {$clock_port ne "clk_core" || [[$inst findITerm SI] getNet] eq "NULL"
                    || ($enable_port ne "scan_en" && $enable_driver eq "NULL")} {
                    lappend bad_flop [$inst getName]
                }
            }
        }
    }
    set share [expr {100.0 * $spare_cells / max(1, $logic_cells)}]
    judge [expr {[dict size $groups] > 0 && [llength $bad_mix] == 0}] \
        [format "%d spare groups of the settings' mix, %d cells, %.2f%% of %d placed cells" \
            [dict size $groups] $spare_cells $share $logic_cells]
    judge [expr {$share >= 0.7 && $share <= 1.3}] [format "spare share %.2f%%, wanted about 1%%" $share]
    judge [expr {[llength $bad_place] == 0}] \
        "spare cells inside the core and clear of the macro halos, [llength $bad_place] not"
    judge [expr {[llength $bad_tie] == 0}] \
        "spare inputs on their group's tie cell with outputs open, [llength $bad_tie] not, [llength $used] used by a change"
    judge [expr {[llength $bad_flop] == 0}] \
        "spare flops clocked from clk_core without a gate and stitched into a chain, [llength $bad_flop] not"
    foreach name [lrange [concat $bad_mix $bad_place $bad_tie $bad_flop] 0 9] {
        puts "      $name"
    }
    foreach name $used {
        puts "info  spare used: [string map {\\ ""} $name]"
    }

    # Manhattan distance from each control register to its nearest group
    set farthest 0.0
    set farthest_name ""
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {![regexp $spare_dense_pattern $name] || ![[$inst getMaster] isSequential]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set nearest 1e12
        foreach centre $centres {
            lassign $centre cx cy
            set nearest [expr {min($nearest, abs($cx - $x) + abs($cy - $y))}]
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_name $name
        }
    }
    judge [expr {[microns $farthest] <= $spare_reach}] \
        [format "every control register within %.1f um of a spare group (farthest %s), wanted %.1f um" \
            [microns $farthest] $farthest_name $spare_reach]

    # Revision pairs, each tie cell with a partner of its own
    if {[info exists revision_tie_pattern]} {
        set pairs 0
        set bad_pairs {}
        set claimed [dict create]
        foreach inst [$block getInsts] {
            set name [string map {\\ ""} [$inst getName]]
            if {![regexp $revision_tie_pattern $name]} continue
            set box [$inst getBBox]
            set partner NULL
            set best [expr {round(5.0 * $dbu)}]
            foreach other [$block getInsts] {
                if {![string match spare_revision_* [$other getName]] || [dict exists $claimed $other]} continue
                set other_box [$other getBBox]
                set distance [expr {abs([$other_box xMin] - [$box xMin]) + abs([$other_box yMin] - [$box yMin])}]
                if {$distance <= $best} {
                    set partner $other
                    set best $distance
                }
            }
            if {$partner ne "NULL"} {
                dict set claimed $partner 1
            }
            set values [lsort [list [string range [[$inst getMaster] getName] 0 4] \
                [expr {$partner eq "NULL" ? "none" : [string range [[$partner getMaster] getName] 0 4]}]]]
            if {$values eq {TIEHI TIELO}} {
                incr pairs
            } else {
                lappend bad_pairs $name
            }
        }
        judge [expr {$pairs == $revision_bits && [llength $bad_pairs] == 0}] \
            "$pairs revision tie cells with a tie cell of the other value within 5 um, wanted $revision_bits"
        foreach name $bad_pairs {
            puts "      $name"
        }
    }
}

# VERDICT
puts "floorplan: $failures failed"
if {$failures > 0} {
    exit 1
}
