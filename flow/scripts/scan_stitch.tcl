set block [ord::get_db_block]
set db [ord::get_db]

# SETTINGS
set chains_of_clock {
    clk_core {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
    clk_ring {16}
}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set tie_masters {TIELOx1_ASAP7_75t_R TIELOx1_ASAP7_75t_L TIELOx1_ASAP7_75t_SL}

# Clock gates and buffers are passed through, so a gated flop belongs to
# the port clock behind its gate.
proc clock_source {net} {
    if {[dict exists $::scan_clock_of_net $net]} {
        return [dict get $::scan_clock_of_net $net]
    }
    set source ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set source [$bterm getName]
        }
    }
    set driver [$net getFirstOutput]
    if {$source eq "" && $driver ne "NULL"} {
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        set gate_clock [$inst findITerm CLK]
        if {[[$driver getMTerm] getName] eq "GCLK" && $gate_clock ne "NULL"} {
            set source [clock_source [$gate_clock getNet]]
        } elseif {[llength $inputs] == 1} {
            set source [clock_source [[lindex $inputs 0] getNet]]
        }
    }
    dict set ::scan_clock_of_net $net $source
    return $source
}

# Serpentine through the points in an even number of columns, so that a
# chain starts and ends at the bottom edge, where the scan ports are.
proc serpentine {points} {
    set count [llength $points]
    if {$count < 4} {
        return [lsort -real -index 1 $points]
    }
    set by_x [lsort -real -index 0 $points]
    set by_y [lsort -real -index 1 $points]
    set width [expr {[lindex $by_x end 0] - [lindex $by_x 0 0] + 1.0}]
    set height [expr {[lindex $by_y end 1] - [lindex $by_y 0 1] + 1.0}]
    set pitch [expr {sqrt(3.0 * $width * $height / $count)}]
    set columns [expr {2 * max(1, round($width / $pitch / 2.0))}]
    set columns [expr {min($columns, 2 * ($count / 4))}]

    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {$column * $count / $columns}]
        set last [expr {($column + 1) * $count / $columns - 1}]
        set slice [lsort -real -index 1 [lrange $by_x $first $last]]
        if {$column % 2} {
            set slice [lreverse $slice]
        }
        lappend order {*}$slice
    }
    return $order
}

# Reverses a stretch of the order wherever that shortens the path, trying
# stretches of up to 40 flops. The first and last flops stay in place.
proc untangle {order} {
    set count [llength $order]
    for {set pass 0} {$pass < 8} {incr pass} {
        set changed 0
        for {set i 0} {$i < $count - 3} {incr i} {
            lassign [lindex $order $i] ax ay
            lassign [lindex $order $i+1] bx by
            set last [expr {min($i + 40, $count - 2)}]
            for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
                lassign [lindex $order $j] cx cy
                lassign [lindex $order $j+1] dx dy
                set before [expr {abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy)}]
                set after [expr {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy)}]
                if {$after < $before} {
                    set order [lreplace $order [expr {$i + 1}] $j {*}[lreverse [lrange $order [expr {$i + 1}] $j]]]
                    lassign [lindex $order $i+1] bx by
                    set changed 1
                }
            }
        }
        if {!$changed} {
            break
        }
    }
    return $order
}

proc port_x {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0}]
}

proc place_near_port {inst name} {
    set block [ord::get_db_block]
    set box [[$block findBTerm $name] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# SCAN FLOPS BY CLOCK
set ::scan_clock_of_net [dict create]
set flops_of_clock [dict create]
set skipped 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        incr skipped
        continue
    }
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $chains_of_clock $clock]} {
        error "[$inst getName] is clocked by '$clock', which has no scan chain"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    dict lappend flops_of_clock $clock [list $x $y $inst]
}

# CHAIN ORDER
# Each clock's flops are cut into vertical strips of equal count, one for
# each of its chains, given to the chains in the order of their scan inputs
# along the edge.
set chain_order [dict create]
dict for {clock chains} $chains_of_clock {
    set flops [lsort -real -index 0 [dict get $flops_of_clock $clock]]
    set count [llength $flops]
    set by_port {}
    foreach chain $chains {
        lappend by_port [list $chain [port_x "scan_in\[$chain\]"]]
    }
    set by_port [lsort -real -index 1 $by_port]
    set strips [llength $chains]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set chain [lindex $by_port $strip 0]
        set first [expr {$strip * $count / $strips}]
        set last [expr {($strip + 1) * $count / $strips - 1}]
        set order [untangle [serpentine [lrange $flops $first $last]]]
        if {[port_x "scan_in\[$chain\]"] > [port_x "scan_out\[$chain\]"]} {
            set order [lreverse $order]
        }
        dict set chain_order $chain [list $clock $order]
    }
}

# STITCH
set list_file [open $::env(SCAN_CHAIN_LIST) w]
puts $list_file "chain\tposition\tflop\tclock\tparity"
set loose_nets {}
set removed 0
foreach chain [lsort -integer [dict keys $chain_order]] {
    lassign [dict get $chain_order $chain] clock order

    # Scan input through a port buffer
    set port "scan_in\[$chain\]"
    set port_net [[$block findBTerm $port] getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block $port]
        [$block findBTerm $port] connect $port_net
    }
    set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$input_buffer findITerm A] connect $port_net
    [$input_buffer findITerm Y] connect $previous
    place_near_port $input_buffer $port

    # Flops in order
    set position 0
    set length 0.0
    set last_x [port_x $port]
    set last_y 0.0
    foreach point $order {
        lassign $point x y inst
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_$position"]
            $output connect $previous
        }
        incr position
        set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
        set last_x $x
        set last_y $y
        puts $list_file "$chain\t$position\t[string map {\\ ""} [$inst getName]]\t$clock\t[expr {$position % 2}]"
    }

    # Scan output, taken off its tie cell. A buffer next to the port is
    # kept as the port buffer, and what drove it is cleared below.
    set port "scan_out\[$chain\]"
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    if {[$port_net getBTermCount] > 1} {
        $bterm disconnect
        lappend loose_nets $port_net
        set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
        $bterm connect $port_net
    }
    set driver [$port_net getFirstOutput]
    set output_buffer NULL
    if {$driver ne "NULL"} {
        set driver_inst [$driver getInst]
        if {[lsearch -exact $tie_masters [[$driver_inst getMaster] getName]] >= 0} {
            odb::dbInst_destroy $driver_inst
            incr removed
        } else {
            set output_buffer $driver_inst
            lappend loose_nets [[$output_buffer findITerm A] getNet]
            [$output_buffer findITerm A] disconnect
        }
    }
    if {$output_buffer eq "NULL"} {
        set output_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$output_buffer findITerm Y] connect $port_net
    }
    [$output_buffer findITerm A] connect $previous
    place_near_port $output_buffer $port

    set microns [expr {$length / [$block getDbUnitsPerMicron]}]
    puts [format "scan stitch: chain %2d  %-8s %5d flops  %7.0f um" $chain $clock $position $microns]
}
close $list_file

# TIE CELLS
# Nets that drove the scan outputs are removed with their drivers, back
# through any buffers to the tie cell, unless they still have other loads.
set cleared [dict create]
while {[llength $loose_nets]} {
    set net [lindex $loose_nets 0]
    set loose_nets [lrange $loose_nets 1 end]
    if {[dict exists $cleared $net]} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] > 0 || [$net getBTermCount] > 0} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input_net [$iterm getNet]
                $iterm disconnect
                lappend loose_nets $input_net
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
    odb::dbNet_destroy $net
    dict set cleared $net 1
}
puts "scan stitch: $removed cells that tied the scan outputs removed, $skipped scan flops already stitched"
