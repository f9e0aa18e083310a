set corners {slow fast}
source $::env(FLOW_SETTINGS)
source flow/scripts/platform.tcl
set_thread_count $::env(THREADS)
read_db $::env(RESULTS)/place.odb
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)

# SRAM CLOCK PINS
# Known by Liberty's clock attribute. They are taken off the net before the
# tree is built, because the tree builder would balance them on a macro
# tree of their own, and are hung on the register tree afterwards. Where
# each pin has a clock gate of its own, the gate's clock input is taken off
# instead, and the gate is hung in place of the buffer.
set sram_clock_pins {}
set sram_clock_nets {}
set sram_clock_gates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
        set library_pin [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
        if {$library_pin ne "" && [get_property $library_pin is_clock]} {
            lappend sram_clock_pins $iterm
            if {[info exists sram_clock_gate]} {
                set gate [[[$iterm getNet] getFirstOutput] getInst]
                set gate_clock [$gate findITerm CLK]
                lappend sram_clock_gates $gate
                lappend sram_clock_nets [$gate_clock getNet]
                $gate_clock disconnect
            } else {
                lappend sram_clock_nets [$iterm getNet]
                $iterm disconnect
            }
        }
    }
}
puts "sram clock pins: [llength $sram_clock_pins]"

# CLOCK TREE
# Spare flops are held in their kind from the stitch on, since repair
# would change their threshold voltage. They are freed while the tree is
# built, because the tree builder stops on a flop that it may not touch,
# and held again once it has clocked them, unless the settings hold them
# from routing on.
set spare_flops [get_cells -quiet spare_*_flop]
if {[llength $spare_flops]} {
    unset_dont_touch $spare_flops
}
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] \
    -max_sink_slew $clock_sink_slew -max_skew $clock_skew
estimate_parasitics -placement

# REGISTER ARRIVAL
proc register_mean {} {
    set arrivals {}
    foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
        if {![get_property [$pin instance] is_macro]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

set register_mean [register_mean]
puts [format "clk_core registers: mean arrival %.1f ps" $register_mean]

# TREE PINS
# Every input pin on the nets that the tree builder made of the SRAMs' own
# clock net, through its buffers alone, with its place and the depth of its
# net in the tree. Nets behind a clock gate are left out, since they stop
# while the gate is off.
set tree_pins {}
set nets [lsort -unique $sram_clock_nets]
set depth [dict create]
foreach net $nets {
    dict set depth $net 0
}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        lassign [$iterm getAvgXY] found x y
        lappend tree_pins [list $net [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set child [[$inst findITerm Y] getNet]
            dict set depth $child [expr {[dict get $depth $net] + 1}]
            lappend nets $child
        }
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
if {[info exists sram_clock_gate]} {
    set sram_clock_pins {}
}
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
set sram_input A

# SRAM CLOCK GATES
# Each gate moves beside the macro clock pin that it drives, as a buffer
# would, and takes the stronger drive. The pin is named by the gate, so
# that the lead is measured behind each gate.
if {[info exists sram_clock_gate]} {
    set gate_master [[ord::get_db] findMaster $sram_clock_gate]
    set sram_input CLK
    foreach gate $sram_clock_gates {
        set output [[$gate findITerm GCLK] getNet]
        foreach iterm [$output getITerms] {
            if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
                set macro [$iterm getInst]
                set macro_pin $iterm
            }
        }
        $gate swapMaster $gate_master
        lassign [$macro_pin getAvgXY] found x y
        set gap [expr {round(2 * $macro_halo * $dbu)}]
        set box [$macro getBBox]
        if {$x > ([$box xMin] + [$box xMax]) / 2} {
            $gate setLocation [expr {$x + $gap}] $y
        } else {
            $gate setLocation [expr {$x - $gap - [$gate_master getWidth]}] $y
        }
        $gate setPlacementStatus PLACED
        lappend sram_clock_pins $macro_pin
        dict set sram_buffers [$gate getName] $gate
        dict set sram_clock_pin [$gate getName] "[$macro getName]/[[$macro_pin getMTerm] getName]"
    }
}

# The pin behind a buffer is named by its macro and behind a gate in full.
proc sram_pin_name {name} {
    set pin [dict get $::sram_clock_pin $name]
    if {[string first / $pin] < 0} {
        set pin $name/$pin
    }
    return $pin
}

# All buffer inputs join the tree at one depth, each on the net of that
# depth with a pin nearest to it, so that the new loads spread evenly over
# the tree. Every depth is tried, from the root down, and the one that
# keeps every macro ahead of the registers, within twice the planned lead,
# and nearest the lead on average, is kept. A buffer named in levels joins
# at its own depth instead.
proc hang_buffers {level {levels {}}} {
    global sram_buffers tree_pins depth dbu
    dict for {name buffer} $sram_buffers {
        set buffer_level $level
        if {[dict exists $levels $name]} {
            set buffer_level [dict get $levels $name]
        }
        lassign [$buffer getLocation] x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        set best ""
        set best_distance ""
        foreach entry $tree_pins {
            lassign $entry net pin_x pin_y
            if {[dict get $depth $net] != $buffer_level} continue
            set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        set input [$buffer findITerm $::sram_input]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $best
    }
    estimate_parasitics -placement
    set mean [register_mean]
    set leads {}
    dict for {name buffer} $sram_buffers {
        lappend leads [expr {$mean - [get_property [get_pins [sram_pin_name $name]] arrival_max_rise]}]
    }
    return $leads
}

set best_level ""
set best_gap ""
set level_leads {}
for {set level 0} {$level <= [tcl::mathfunc::max {*}[dict values $depth]]} {incr level} {
    dict set level_leads $level [hang_buffers $level]
    set leads [lsort -real [dict get $level_leads $level]]
    set average [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]
    puts [format "sram clock depth %d: lead %.1f to %.1f ps, mean %.1f" $level [lindex $leads 0] [lindex $leads end] $average]
    if {[lindex $leads 0] <= 0 || [lindex $leads end] > 2 * $sram_clock_lead} continue
    set gap [expr {abs($average - $sram_clock_lead)}]
    if {$best_gap eq "" || $gap < $best_gap} {
        set best_level $level
        set best_gap $gap
    }
}

# DEPTH BY MACRO
# Where no one depth keeps every macro within bounds, each buffer takes the
# depth at which its own lead came nearest the planned one, and the leads
# are measured again with all of them hung.
if {$best_level eq ""} {
    set buffer_levels {}
    set index 0
    dict for {name buffer} $sram_buffers {
        set best_gap ""
        dict for {level leads} $level_leads {
            set lead [lindex $leads $index]
            if {$lead <= 0 || $lead > 2 * $sram_clock_lead} continue
            set gap [expr {abs($lead - $sram_clock_lead)}]
            if {$best_gap eq "" || $gap < $best_gap} {
                dict set buffer_levels $name $level
                set best_gap $gap
            }
        }
        if {$best_gap eq ""} {
            error "no depth of the tree keeps the clock of $name within twice the lead ahead of the registers"
        }
        incr index
    }
    set leads [lsort -real [hang_buffers 0 $buffer_levels]]
    set average [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]
    puts [format "sram clock depth by macro (%s): lead %.1f to %.1f ps, mean %.1f" \
        [lsort -integer [lsort -unique [dict values $buffer_levels]]] [lindex $leads 0] [lindex $leads end] $average]
    if {[lindex $leads 0] <= 0 || [lindex $leads end] > 2 * $sram_clock_lead} {
        error "no depth of the tree keeps every SRAM clock within twice the lead ahead of the registers"
    }
} else {
    hang_buffers $best_level
}
set register_mean [register_mean]
set_dont_touch [get_cells -quiet sram_clock_buffer_*]
set_dont_touch [get_nets -quiet sram_clock_*]
foreach gate $sram_clock_gates {
    $gate setDoNotTouch 1
    [[$gate findITerm GCLK] getNet] setDoNotTouch 1
}

if {[llength $spare_flops] && $spare_flops_held_from eq "stitch"} {
    set_dont_touch $spare_flops
}

# ARRIVALS
estimate_parasitics -placement
set file [open $reports/cts_sram_clocks.rpt w]
puts $file [format "clk_core registers: mean arrival %.1f ps at the slow corner" $register_mean]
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
read_sdc $::env(FUNC_SDC)
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency > $reports/cts_latency.rpt
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/cts_slack_before.rpt
report_worst_slack -min -digits 1 >> $reports/cts_slack_before.rpt

# REPAIR
repair_design
repair_setup
repair_timing -hold -hold_margin $hold_margin

# SHIFT MODE HOLD
# The chains join each scan output to the next flop's scan input, a path
# that only the shift mode times. Its hold is repaired there, and the
# functional constraints are read back.
read_sdc $::env(SHIFT_SDC)
repair_timing -hold -hold_margin $hold_margin
read_sdc $::env(FUNC_SDC)
repair_setup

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
