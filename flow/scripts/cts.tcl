set corners {slow fast}
source flow/settings.tcl
source flow/scripts/platform.tcl
set_thread_count $::env(THREADS)
read_db $::env(RESULTS)/place.odb
read_sdc flow/constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)

# SRAM CLOCK PINS
# Known by Liberty's clock attribute. They are taken off the net before the
# tree is built, because the tree builder would balance them on a macro
# tree of their own, and are hung on the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
        set library_pin [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
        if {$library_pin ne "" && [get_property $library_pin is_clock]} {
            lappend sram_clock_pins $iterm
            $iterm disconnect
        }
    }
}
puts "sram clock pins: [llength $sram_clock_pins]"

# CLOCK TREE
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] \
    -max_sink_slew $clock_sink_slew -max_skew $clock_skew
estimate_parasitics -placement

# REGISTER ARRIVAL
set register_arrivals {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    lappend register_arrivals [get_property $pin arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts [format "clk_core registers: %d, mean arrival %.1f ps" [llength $register_arrivals] $register_mean]

# TREE PINS
# Every input pin on a net of the core tree, with its place and arrival.
# The arrival at a pin is what a new load nearby would see on that net.
set tree_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set clocked 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set clocked [expr {[get_full_name [get_property $pin clocks]] eq "clk_core"}]
        }
    }
    if {!$clocked} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        lassign [$iterm getAvgXY] found x y
        lappend tree_pins [list $net [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $arrival]
    }
}
puts "clk_core tree pins: [llength $tree_pins]"

# SRAM CLOCK BUFFERS
# Each macro gets a buffer of its own beside its clock pins, because a
# macro clock pin loads a net like dozens of registers. Both clocks of a
# register file hang on the one buffer, so they arrive together.
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set sram_buffers {}
set index 0
foreach iterm $sram_clock_pins {
    set inst [$iterm getInst]
    if {![dict exists $sram_buffers [$inst getName]]} {
        lassign [$iterm getAvgXY] found x y
        set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
        set net [odb::dbNet_create $block sram_clock_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        set gap [expr {round(2 * $macro_halo * $dbu)}]
        set box [$inst getBBox]
        if {$x > ([$box xMin] + [$box xMax]) / 2} {
            $buffer setLocation [expr {$x + $gap}] $y
        } else {
            $buffer setLocation [expr {$x - $gap - [$buffer_master getWidth]}] $y
        }
        $buffer setPlacementStatus PLACED
        dict set sram_buffers [$inst getName] $buffer
        dict set sram_clock_pin [$inst getName] [[$iterm getMTerm] getName]
        incr index
    }
    $iterm connect [[[dict get $sram_buffers [$inst getName]] findITerm Y] getNet]
}

# Each buffer input is joined to the tree net, within reach, whose nearby
# pin arrives closest to the planned lead ahead of the registers, less the
# buffer's own delay, first as set and then as measured. A macro that
# still misses the lead by over half leaves its net for another.
proc nearest_tree_net {x y reach target excluded} {
    set best ""
    set best_gap ""
    while {$best eq ""} {
        foreach entry $::tree_pins {
            lassign $entry net pin_x pin_y arrival
            if {abs($pin_x - $x) + abs($pin_y - $y) > $reach || $net in $excluded} continue
            set gap [expr {abs($arrival - $target)}]
            if {$best_gap eq "" || $gap < $best_gap} {
                set best $net
                set best_gap $gap
            }
        }
        set reach [expr {2 * $reach}]
    }
    return $best
}

set target [expr {$register_mean - $sram_clock_lead}]
set buffer_delay [dict create]
set excluded [dict create]
dict for {name buffer} $sram_buffers {
    dict set buffer_delay $name $sram_buffer_delay
    dict set excluded $name {}
}
set settled {}
for {set round 0} {$round < 10 && [llength $settled] < [dict size $sram_buffers]} {incr round} {
    dict for {name buffer} $sram_buffers {
        if {$name in $settled} continue
        lassign [$buffer getLocation] x y
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        set net [nearest_tree_net [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $sram_clock_reach \
            [expr {$target - [dict get $buffer_delay $name]}] [dict get $excluded $name]]
        $input connect $net
    }
    estimate_parasitics -placement
    set settled {}
    dict for {name buffer} $sram_buffers {
        set input [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
        set output [get_property [get_pins $name/[dict get $sram_clock_pin $name]] arrival_max_rise]
        dict set buffer_delay $name [expr {$output - $input}]
        if {abs($register_mean - $output - $sram_clock_lead) <= $sram_clock_lead / 2} {
            lappend settled $name
        } else {
            dict lappend excluded $name [[$buffer findITerm A] getNet]
        }
    }
    puts "sram clock round $round: [llength $settled] of [dict size $sram_buffers] macros within the lead"
}
set_dont_touch [get_cells sram_clock_buffer_*]
set_dont_touch [get_nets sram_clock_*]

# ARRIVALS
estimate_parasitics -placement
set file [open $reports/cts_sram_clocks.rpt w]
puts $file [format "clk_core registers: %d, mean arrival %.1f ps at the slow corner" [llength $register_arrivals] $register_mean]
foreach iterm $sram_clock_pins {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    puts $file [format "%-60s %7.1f ps, %5.1f ps ahead" [get_full_name $pin] $arrival [expr {$register_mean - $arrival}]]
}
close $file

# TIMING AFTER THE TREE
# Port budgets count from the mean register arrival once the tree stands,
# so the constraints are read again.
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency > $reports/cts_latency.rpt
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/cts_slack_before.rpt
report_worst_slack -min -digits 1 >> $reports/cts_slack_before.rpt

# REPAIR
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# SHIFT MODE HOLD
# The chains join each scan output to the next flop's scan input, a path
# that only the shift mode times. Its hold is repaired there, and the
# functional constraints are read back.
read_sdc flow/constraints/shift.sdc
repair_timing -hold -hold_margin $hold_margin
read_sdc flow/constraints/func.sdc
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/cts_slack.rpt
report_worst_slack -min -digits 1 >> $reports/cts_slack.rpt
report_tns -digits 1 >> $reports/cts_slack.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_design_area > $reports/cts_area.rpt
report_cell_usage > $reports/cts_cells.rpt

write_db $::env(RESULTS)/cts.odb
