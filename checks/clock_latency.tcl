set corners $::env(CLOCK_CORNER)
source flow/settings.tcl
source flow/scripts/platform.tcl
set_thread_count $::env(THREADS)
read_db $::env(CLOCK_DATABASE)
read_spef $::env(CLOCK_SPEF)

# CONSTRAINTS
# The functional mode's own file, with its 5% derates. Each pin's latency
# is taken midway between its early and late arrival, which is also the
# reference that the port budgets are given against.
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]

# LATENCY BY CLOCK
# Registers are the rising-edge flops of each clock. The SRAM clock pins
# are scheduled ahead of them on purpose, so they are reported apart and
# kept out of the skew.
set failures 0
foreach clock {clk_core clk_ring} {
    set registers {}
    set sram_pins {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        lappend registers [list [expr {($early + $late) / 2.0}] $early $late [get_full_name $pin]]
    }

    # SRAM clock pins, known by their Liberty clock attribute
    foreach master $macros {
        foreach cell [get_cells -quiet -filter "ref_name == $master"] {
            foreach pin [get_pins -of_objects $cell] {
                if {![get_property [get_lib_pins */$master/[get_property $pin lib_pin_name]] is_clock]} continue
                if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} continue
                lappend sram_pins [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
            }
        }
    }

    if {![llength $registers]} {
        puts "FAIL  $corners $clock: no register on the clock"
        incr failures
        continue
    }

    set registers [lsort -real -index 0 $registers]
    set values [lmap entry $registers {lindex $entry 0}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set first [lindex $registers 0]
    set last [lindex $registers end]
    set earliest [tcl::mathfunc::min {*}[lmap entry $registers {lindex $entry 1}]]
    set latest [tcl::mathfunc::max {*}[lmap entry $registers {lindex $entry 2}]]
    puts [format "clock %s %s registers %d latency %.1f to %.1f mean %.1f skew %.1f early %.1f late %.1f" \
        $corners $clock [llength $registers] [lindex $first 0] [lindex $last 0] $mean \
        [expr {[lindex $last 0] - [lindex $first 0]}] $earliest $latest]
    puts "      earliest [string map {\\ ""} [lindex $first 3]]"
    puts "      latest   [string map {\\ ""} [lindex $last 3]]"

    if {[llength $sram_pins]} {
        set sram_pins [lsort -real $sram_pins]
        puts [format "clock %s %s sram_pins %d latency %.1f to %.1f lead %.1f to %.1f" \
            $corners $clock [llength $sram_pins] [lindex $sram_pins 0] [lindex $sram_pins end] \
            [expr {$mean - [lindex $sram_pins end]}] [expr {$mean - [lindex $sram_pins 0]}]]
    }
}

# VERDICT
if {$failures > 0} {
    exit 1
}
