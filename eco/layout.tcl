set corners {slow fast}
source flow/settings.tcl
source flow/scripts/platform.tcl
set_thread_count $::env(THREADS)
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)
set results $::env(RESULTS)
file mkdir $reports $results

# START STATE
# Every cell of the signed-off layout with its master, and the nets that
# already carry wires, so that what the change adds, resizes or reroutes
# can be counted at the end.
set start_master [dict create]
foreach inst [$block getInsts] {
    dict set start_master [$inst getName] [[$inst getMaster] getName]
}
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}

# NAMES
# The layout escapes brackets in hierarchical names, the patch does not.
set inst_by_name [dict create]
foreach inst [$block getInsts] {
    dict set inst_by_name [string map {\\ ""} [$inst getName]] $inst
}

# INCREMENTAL ROUTING
# Fill is taken out so that new cells find free sites, and the global
# router records the routed state before the netlist changes.
remove_fillers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental

# PATCH
set new_insts {}
set new_registers {}
set touched_nets [dict create]
set old_nets {}
set tie_count 0
set net_count 0
set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco"}]

proc eco_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block ${::prefix}_net_[incr ::net_count]]
        $iterm connect $net
    }
    dict set ::touched_nets [$net getName] $net
    return $net
}

proc eco_find {name} {
    if {![dict exists $::inst_by_name $name]} {
        error "no cell $name in the layout"
    }
    return [dict get $::inst_by_name $name]
}

# An input port that the layout buffers is taken after its buffer, so that
# no new gate loads the port itself.
proc port_net {name} {
    set net [[$::block findBTerm $name] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

proc eco_source {reference} {
    lassign $reference kind name pin
    switch $kind {
        port {
            set net [port_net $name]
            dict set ::touched_nets [$net getName] $net
            return $net
        }
        layout {
            return [eco_net [eco_find $name] $pin]
        }
        new {
            return [eco_net [eco_find eco:$name] $pin]
        }
        constant {
            set master [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
            set tie [odb::dbInst_create $::block [$::db findMaster $master] ${::prefix}_tie_$::tie_count]
            incr ::tie_count
            lappend ::new_insts $tie
            return [eco_net $tie [expr {$name ? "H" : "L"}]]
        }
    }
    error "unknown reference $reference"
}

# Copied gates and new registers are known by their name in the changed
# synthesis while the patch runs, and get names of the change afterwards.
proc eco_cell {name master connections} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] ${::prefix}_cell_[llength $::new_insts]]
    dict set ::inst_by_name eco:$name $inst
    lappend ::new_insts $inst
    foreach {pin reference} $connections {
        [$inst findITerm $pin] connect [eco_source $reference]
    }
}

# New registers are scan flops from the start, with the same stored value
# at QN as the plain flop of the synthesis. Their names escape brackets as
# the layout's own do, so that the netlist, DEF and SPEF agree.
proc eco_register {name master clock} {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L)$} $master -> size vt]} {
        error "$name: no scan twin for $master"
    }
    set master [$::db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set inst [odb::dbInst_create $::block $master [string map {[ \\[ ] \\]} $name]]
    dict set ::inst_by_name eco:$name $inst
    dict set ::inst_by_name $name $inst
    lappend ::new_insts $inst
    lappend ::new_registers [list $inst $clock]
}

proc eco_connect {name pin reference} {
    set iterm [[eco_find $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::old_nets $old
        dict set ::touched_nets [$old getName] $old
    }
    $iterm connect [eco_source $reference]
}

proc eco_output {port reference} {
    set bterm [$::block findBTerm $port]
    set old [$bterm getNet]
    $bterm disconnect
    lappend ::old_nets $old
    dict set ::touched_nets [$old getName] $old
    $bterm connect [eco_source $reference]
}

source $::env(ECO_PATCH)
puts "eco: [llength $new_insts] cells created, [llength $new_registers] of them registers"

# SWEEP
# Gates of the old cones that now drive nothing are removed, back to the
# registers, ports and macros, which stay.
set removed {}
while {[llength $old_nets]} {
    set net [lindex $old_nets 0]
    set old_nets [lrange $old_nets 1 end]
    if {[catch {$net getName}]} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads || [$net getBTermCount]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match SDF* [$master getName]] || [string match DFF* [$master getName]]
            || [string match ICG* [$master getName]]} {
            continue
        }
        set outputs 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                incr outputs
            }
        }
        if {$outputs} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend old_nets [$iterm getNet]
                dict set touched_nets [[$iterm getNet] getName] [$iterm getNet]
                $iterm disconnect
            }
        }
        lappend removed [list [$inst getName] [$master getName]]
        odb::dbInst_destroy $inst
    }
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
}
puts "eco: [llength $removed] cells of the old cones removed"

# SCAN CHAINS
set chains {}
set file [open $::env(SCAN_CHAIN_LIST)]
gets $file header
while {[gets $file line] >= 0} {
    lassign [split $line "\t"] chain position flop clock parity
    dict lappend chains $chain [list $flop $clock]
}
close $file

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# PLACEMENT
# A new cell starts at the mean of the pins that it connects to, over a
# few passes so that chains of new cells settle between their ends. A
# change whose cones are long chains of new cells needs more passes than
# the read-error change's six. The detailed placer then takes free sites
# with every other cell locked.
set core [$block getCoreArea]
set passes [expr {[info exists ::env(ECO_PLACEMENT_PASSES)] ? $::env(ECO_PLACEMENT_PASSES) : 6}]
for {set pass 0} {$pass < $passes} {incr pass} {
    foreach inst $new_insts {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[$other_inst getPlacementStatus] eq "NONE" && $pass == 0} continue
                lassign [center $other_inst] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
                incr count
            }
        }
        if {$count == 0} {
            set sum_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
            set sum_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
            set count 1
        }
        set x [expr {min(max(round($sum_x / $count), [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
        set y [expr {min(max(round($sum_y / $count), [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

set new_names [dict create]
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}
proc lock_old_cells {} {
    set ::locked {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::locked $inst
        }
    }
}
proc unlock_old_cells {} {
    foreach inst $::locked {
        $inst setPlacementStatus PLACED
    }
}

# Repair adds cells of its own, which join the new ones before each
# legalization.
proc note_new_cells {} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_master $name] && ![dict exists $::new_names $name]} {
            dict set ::new_names $name 1
            lappend ::new_insts $inst
        }
    }
}

# Old cells stay locked from here to the end, through repair as well,
# since repair legalizes its own buffers by moving neighbours.
lock_old_cells
detailed_placement

# REGISTER CLOCKS
# The registers of the start layout by the root of their clock net, the
# output of a clock gate or the port, and each chain member's clock.
proc clock_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set master [[$driver getInst] getMaster]
        if {![string match BUF* [$master getName]] && ![string match CKINV* [$master getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

set leaf_registers [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $new_names [$inst getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} continue
    dict lappend leaf_registers [[clock_root $clock_net] getName] $inst
}

set member_clock [dict create]
dict for {chain members} $chains {
    foreach member $members {
        dict set member_clock [lindex $member 0] [lindex $member 1]
    }
}

proc clock_reference_net {reference} {
    lassign $reference kind name pin
    if {$kind eq "port"} {
        return [[$::block findBTerm $name] getNet]
    }
    return [[[eco_find $name] findITerm $pin] getNet]
}

proc register_clock {reference} {
    set root [clock_reference_net $reference]
    foreach flop [dict get $::leaf_registers [$root getName]] {
        set name [string map {\\ ""} [$flop getName]]
        if {[dict exists $::member_clock $name]} {
            return [dict get $::member_clock $name]
        }
    }
    error "no chain member is clocked from [$root getName]"
}

# CHAIN INSERTION
# Each new register goes between the two neighbouring flops that it
# lengthens least, in one of the shortest chains of its own clock, so that
# those chains stay within one flop of each other and the order of the
# others is kept. Its scan enable comes from the net of the next flop's own.
set chain_file [open $::env(ECO_CHAIN_LIST) w]
set enable_pins {}
set enable_new [dict create]
set enable_of [dict create]
puts $chain_file $header
foreach entry $new_registers {
    lassign $entry inst clock_reference
    set clock [register_clock $clock_reference]
    lassign [center $inst] x y
    set best ""
    set best_cost ""
    set shortest ""
    dict for {chain members} $chains {
        if {[lindex $members 0 1] eq $clock && ($shortest eq "" || [llength $members] < $shortest)} {
            set shortest [llength $members]
        }
    }
    dict for {chain members} $chains {
        if {[lindex $members 0 1] ne $clock || [llength $members] > $shortest} continue
        set previous ""
        set index 0
        foreach member $members {
            set flop [dict get $inst_by_name [lindex $member 0]]
            lassign [center $flop] fx fy
            if {$previous ne ""} {
                lassign $previous px py
                set cost [expr {abs($px - $x) + abs($py - $y) + abs($fx - $x) + abs($fy - $y)
                                - abs($px - $fx) - abs($py - $fy)}]
                if {$best_cost eq "" || $cost < $best_cost} {
                    set best_cost $cost
                    set best [list $chain $index]
                }
            }
            set previous [list $fx $fy]
            incr index
        }
    }
    lassign $best chain index
    set members [dict get $chains $chain]
    set next [dict get $inst_by_name [lindex $members $index 0]]
    set scan_in [$next findITerm SI]
    set chain_net [$scan_in getNet]
    $scan_in disconnect
    [$inst findITerm SI] connect $chain_net
    if {[dict exists $enable_of $next]} {
        set enable [dict get $enable_of $next]
    } else {
        set enable [[$next findITerm SE] getNet]
    }
    dict set enable_of $inst $enable
    lappend enable_pins [list $inst $enable]
    dict lappend enable_new [$enable getName] $inst
    $scan_in connect [eco_net $inst QN]
    dict set touched_nets [$chain_net getName] $chain_net
    dict set chains $chain [linsert $members $index [list [string map {\\ ""} [$inst getName]] $clock]]
    puts [format "eco: %s into chain %d ahead of %s, %.1f um of chain added" [$inst getName] $chain \
        [$next getName] [expr {$best_cost / $dbu}]]
}
dict for {chain members} $chains {
    set position 0
    foreach member $members {
        incr position
        puts $chain_file "$chain\t$position\t[lindex $member 0]\t[lindex $member 1]\t[expr {$position % 2}]"
    }
}
close $chain_file

# SCAN ENABLE
# A new register takes the scan enable net of the flop that follows it. A
# net whose load would pass a quarter over the largest scan enable load of
# the start layout instead gets copies of its driver on the driver's own
# input for those new registers, so that its slew stays as it was.
proc enable_load {net} {
    set load 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SE"} {
            incr load
        }
    }
    return $load
}

set largest_enable 0
foreach net [$block getNets] {
    set largest_enable [expr {max($largest_enable, [enable_load $net])}]
}

set enable_copies [dict create]
set enable_count 0
dict for {enable_name registers} $enable_new {
    set net [$block findNet $enable_name]
    set driver [$net getFirstOutput]
    if {[enable_load $net] + [llength $registers] <= 1.25 * $largest_enable || $driver eq "NULL"
        || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set input [[[$driver getInst] findITerm A] getNet]
    set groups [expr {int(ceil([llength $registers] / double($largest_enable)))}]
    set size [expr {int(ceil([llength $registers] / double($groups)))}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $registers [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] ${prefix}_enable_buffer_$enable_count]
        set copy [odb::dbNet_create $block ${prefix}_enable_net_$enable_count]
        incr enable_count
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $copy
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            lassign [center $member] mx my
            set sum_x [expr {$sum_x + $mx}]
            set sum_y [expr {$sum_y + $my}]
            dict set enable_copies $member $copy
        }
        $buffer setLocation [expr {round($sum_x / [llength $members])}] [expr {round($sum_y / [llength $members])}]
        $buffer setPlacementStatus PLACED
        lappend new_insts $buffer
        dict set new_names [$buffer getName] 1
        dict set touched_nets [$input getName] $input
        dict set touched_nets [$copy getName] $copy
        puts [format "eco: %s copies %s on %s for %d new registers of %s (largest scan enable load %d)" \
            [$buffer getName] [[$driver getInst] getName] [$input getName] [llength $members] $enable_name \
            $largest_enable]
    }
}

foreach entry $enable_pins {
    lassign $entry inst enable
    if {[dict exists $enable_copies $inst]} {
        set enable [dict get $enable_copies $inst]
    }
    [$inst findITerm SE] connect $enable
}

# CLOCKS
# A new register takes the clock net of the nearest register on the same
# branch, the output of its clock gate or the port, so it hangs on an
# existing leaf buffer and the tree is left as it was. A leaf whose load
# would pass a quarter over the largest leaf of its tree instead gets
# copies of that largest leaf's buffer on its own branch for its new
# registers, so that their latency matches the other leaves and the old
# registers on the leaf keep theirs.
proc net_load {net} {
    set load 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr load
        }
    }
    return $load
}

set chosen_leaf [dict create]
set leaf_new [dict create]
foreach entry $new_registers {
    lassign $entry inst clock_reference
    set root [clock_reference_net $clock_reference]
    lassign [center $inst] x y
    set best ""
    set best_distance ""
    foreach flop [dict get $leaf_registers [$root getName]] {
        lassign [center $flop] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    set leaf [[$best findITerm CLK] getNet]
    dict set chosen_leaf $inst [list $leaf $best $best_distance $root]
    dict lappend leaf_new [$leaf getName] $inst
}

set clock_copies [dict create]
set copy_count 0
dict for {leaf_name registers} $leaf_new {
    lassign [dict get $chosen_leaf [lindex $registers 0]] leaf best best_distance root
    set largest 0
    set largest_driver ""
    foreach flop [dict get $leaf_registers [$root getName]] {
        set flop_leaf [[$flop findITerm CLK] getNet]
        set load [net_load $flop_leaf]
        if {$load > $largest} {
            set largest $load
            set largest_driver [[$flop_leaf getFirstOutput] getInst]
        }
    }
    set driver [$leaf getFirstOutput]
    if {[net_load $leaf] + [llength $registers] <= 1.25 * $largest || $driver eq "NULL"} continue
    set branch [[[$driver getInst] findITerm A] getNet]
    set sorted [lsort -command {apply {{a b} {
        expr {[lindex [center $a] 0] < [lindex [center $b] 0] ? -1 : 1}
    }}} $registers]
    set groups [expr {int(ceil([llength $registers] / double($largest)))}]
    set size [expr {int(ceil([llength $sorted] / double($groups)))}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set buffer [odb::dbInst_create $block [$largest_driver getMaster] ${prefix}_clock_buffer_$copy_count]
        set net [odb::dbNet_create $block ${prefix}_clock_net_$copy_count]
        $net setSigType CLOCK
        incr copy_count
        [$buffer findITerm A] connect $branch
        [$buffer findITerm Y] connect $net
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            lassign [center $member] mx my
            set sum_x [expr {$sum_x + $mx}]
            set sum_y [expr {$sum_y + $my}]
            dict set clock_copies $member $net
        }
        $buffer setLocation [expr {round($sum_x / [llength $members])}] [expr {round($sum_y / [llength $members])}]
        $buffer setPlacementStatus PLACED
        lappend new_insts $buffer
        dict set new_names [$buffer getName] 1
        dict set touched_nets [$branch getName] $branch
        dict set touched_nets [$net getName] $net
        puts [format "eco: %s copies %s on %s for %d new registers of %s (largest leaf %d)" [$buffer getName] \
            [$largest_driver getName] [$branch getName] [llength $members] $leaf_name $largest]
    }
}

foreach entry $new_registers {
    lassign $entry inst clock_reference
    lassign [dict get $chosen_leaf $inst] leaf best best_distance root
    if {[dict exists $clock_copies $inst]} {
        set leaf [dict get $clock_copies $inst]
    }
    [$inst findITerm CLK] connect $leaf
    dict set touched_nets [$leaf getName] $leaf
    puts [format "eco: %s clocked from %s beside %s, %.1f um away" [$inst getName] [$leaf getName] \
        [$best getName] [expr {$best_distance / $dbu}]]
}
global_connect

# REPAIR SCOPE
# Cells and nets of the signed-off layout are left untouched by repair, so
# only the change's own paths get buffers and new sizes.
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $touched_nets $name] || ![dict exists $start_nets $name]} continue
    $net setDoNotTouch 1
}

# WIRES OF CHANGED NETS
# Every net that lost or gained a pin is routed again from scratch.
set rerouted 0
dict for {name net} $touched_nets {
    if {[catch {$net getWire} wire] || $wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr rerouted
}
puts "eco: wires of $rerouted changed nets removed"

# REPAIR ON GLOBAL ROUTES
# The scan enable is held by case analysis in both modes, which hides its
# slew from repair, so the case is lifted while the design rules are
# repaired, as in the main flow.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
read_sdc flow/constraints/func.sdc
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
read_sdc flow/constraints/shift.sdc
repair_timing -hold -hold_margin $hold_margin
read_sdc flow/constraints/func.sdc
note_new_cells
detailed_placement
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/eco_global_slack.rpt
report_worst_slack -min -digits 1 >> $reports/eco_global_slack.rpt

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/eco_route_drc.rpt

set spef $results/route.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
report_worst_slack -max -digits 1 > $reports/eco_extracted_slack.rpt
report_worst_slack -min -digits 1 >> $reports/eco_extracted_slack.rpt

# REPAIR ON EXTRACTED WIRES
# A second round on the routed metal, again on the change's own paths.
# Nets that repair splits or whose cells it resizes are routed again.
proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net isDoNotTouch] || [$net isSpecial]} continue
        set list {}
        foreach iterm [$net getITerms] {
            lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]/[[[$iterm getInst] getMaster] getName]"
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

set pins_before [net_pins]
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
read_sdc flow/constraints/func.sdc
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
read_sdc flow/constraints/shift.sdc
repair_timing -hold -hold_margin $hold_margin
read_sdc flow/constraints/func.sdc
note_new_cells
detailed_placement
set changed_again 0
dict for {name pins} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr changed_again
    }
}
puts "eco: wires of $changed_again nets removed after repair on extracted wires"
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/eco_route_drc.rpt

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
report_worst_slack -max -digits 1 >> $reports/eco_extracted_slack.rpt
report_worst_slack -min -digits 1 >> $reports/eco_extracted_slack.rpt

# ANTENNAS
check_antennas -report_file $reports/eco_antennas.rpt

# FILL
filler_placement $filler_cells
global_connect
check_placement

# COUNTS
set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $filler_cells $master] >= 0} continue
    if {![dict exists $start_master $name]} {
        lappend added [list $name $master]
    } elseif {[dict get $start_master $name] ne $master} {
        lappend resized [list $name [dict get $start_master $name] $master]
    }
}
set file [open $reports/eco_cells.rpt w]
puts $file "added [llength $added]"
puts $file "resized [llength $resized]"
puts $file "removed [llength $removed]"
puts $file "nets rerouted $rerouted"
foreach entry $added {
    puts $file "added [join $entry]"
}
foreach entry $resized {
    puts $file "resized [join $entry]"
}
foreach entry $removed {
    puts $file "removed [join $entry]"
}
close $file
puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $removed] removed"

unlock_old_cells
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
write_db $results/route.odb
write_def $results/final.def
