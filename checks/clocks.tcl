source $::env(FLOW_SETTINGS)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set_thread_count $::env(THREADS)
set failures 0

proc judge {passed text} {
    if {$passed} {
        puts "ok    $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

# LIBRARIES AND LAYOUT
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
    }
}
foreach macro {fakeram7_128x64 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]

set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
} elseif {[[[$block findBTerm clk_core] getNet] getWire] ne "NULL"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
    puts "info  no routing, so wires are estimated from the placement"
    estimate_parasitics -placement
}

# CLOCK NETWORK
# Walked from the clock ports through buffers, inverters and clock gates.
# Every pin on the way is a tree pin, and the walk ends at the sinks.
set tree_pins {}
set sinks {}
set clock_of_sink [dict create]
foreach port {clk_core clk_ring} {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            lappend tree_pins $pin
            set outputs [lmap other [$inst getITerms] {
                expr {[$other isOutputSignal] && [$other getNet] ne "NULL" ? $other : [continue]}
            }]
            set inputs [lmap other [$inst getITerms] {
                expr {[$other isInputSignal] && [$other getNet] ne "NULL" ? $other : [continue]}
            }]
            set gate [expr {[$inst findITerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"}]
            if {$gate || ([llength $inputs] == 1 && [llength $outputs] == 1 && ![[$inst getMaster] isBlock])} {
                foreach output $outputs {
                    lappend tree_pins "[$inst getName]/[[$output getMTerm] getName]"
                    lappend nets [$output getNet]
                }
            } else {
                lappend sinks $iterm
                dict set clock_of_sink $iterm $port
            }
        }
    }
}

# REGISTER ARRIVALS
set arrivals [dict create]
set macro_pins {}
foreach iterm $sinks {
    set master [[$iterm getInst] getMaster]
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$master isBlock]} {
        set library_pin [get_lib_pins */[$master getName]/[[$iterm getMTerm] getName]]
        if {[get_property $library_pin is_clock]} {
            lappend macro_pins $pin
        }
        continue
    }
    dict lappend arrivals [dict get $clock_of_sink $iterm] [get_property [get_pins $pin] arrival_max_rise]
}

set register_mean [dict create]
dict for {clock values} $arrivals {
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set register_mean $clock $mean
    puts [format "info  %s %s %s: %d registers, insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
        $mode $corner $clock [llength $values] [lindex $values 0] [lindex $values end] $mean \
        [expr {[lindex $values end] - [lindex $values 0]}]]
}

# AGAINST THE START LAYOUT
# An ECO's trees are held clock by clock to what the layout that it starts
# from met in the same mode and corner: the clock's own skew there, or its
# bar below where it has one, and its own register latency range there,
# widened by its allowance below where it has one.
set skew_bar [dict create clk_ring 30.0] ;# the specification's skew bars, ps
set latency_allowance [dict create clk_ring 30.0] ;# the specification's allowances, ps

if {[info exists ::env(CHECK_CLOCK_REFERENCE)]} {
    set reference [dict create]
    set file [open $::env(CHECK_CLOCK_REFERENCE)]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^info  (\S+) (\S+) (\S+): \d+ registers, insertion ([0-9.]+) to ([0-9.]+) ps, mean [0-9.]+, skew ([0-9.]+) ps} \
                $line match line_mode line_corner clock low high skew]} {
            if {$line_mode ne $mode || $line_corner ne $corner} continue
            puts "info  start layout $mode $corner $clock: insertion $low to $high ps, skew $skew ps"
            dict set reference $clock [list $low $high $skew]
        }
    }
    close $file
    judge [expr {[dict size $reference] > 0}] "start layout's figures read from $::env(CHECK_CLOCK_REFERENCE)"

    # Compared at the 0.1 ps that the figures are printed to.
    dict for {clock values} $arrivals {
        if {![dict exists $reference $clock]} {
            judge 0 "$mode $corner $clock: no figures for this clock in the start layout"
            continue
        }
        lassign [dict get $reference $clock] start_low start_high start_skew
        if {[dict exists $skew_bar $clock]} {
            set bar [dict get $skew_bar $clock]
            set bar_source "specification"
        } else {
            set bar $start_skew
            set bar_source "own start"
        }
        set values [lsort -real $values]
        set low [expr {round(10 * [lindex $values 0]) / 10.0}]
        set high [expr {round(10 * [lindex $values end]) / 10.0}]
        set skew [expr {round(10 * ([lindex $values end] - [lindex $values 0])) / 10.0}]
        judge [expr {$skew <= $bar}] [format "%s %s %s: skew %.1f ps, start %.1f ps, bar %.1f ps (%s)" \
            $mode $corner $clock $skew $start_skew $bar $bar_source]
        set allowance 0.0
        if {[dict exists $latency_allowance $clock]} {
            set allowance [dict get $latency_allowance $clock]
        }
        judge [expr {$low >= $start_low - $allowance && $high <= $start_high + $allowance}] \
            [format "%s %s %s: insertion %.1f to %.1f ps, start %.1f to %.1f ps, allowance %.1f ps" \
                $mode $corner $clock $low $high $start_low $start_high $allowance]
    }
}

# SRAM CLOCK PINS
# Macro clock pins are known by Liberty's clock attribute. They are
# clocked ahead of the registers by the planned lead, which must stay
# positive and within twice that lead, and the two clocks of one register
# file arrive together.
set lead [expr {[info exists sram_clock_lead] ? $sram_clock_lead : 50.0}]
judge [expr {[llength $macro_pins] == $sram_clock_pins}] "[llength $macro_pins] SRAM clock pins on the tree, $sram_clock_pins wanted"
set core_mean [dict get $register_mean clk_core]
set pair [dict create]
foreach pin [lsort $macro_pins] {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    set ahead [expr {$core_mean - $arrival}]
    judge [expr {$ahead > 0 && $ahead <= 2 * $lead}] \
        [format "%s arrives at %.1f ps, %.1f ps ahead of the registers" [string map {\\ ""} $pin] $arrival $ahead]
    if {[regexp {^(.*)/[rw]clk$} $pin match file]} {
        dict lappend pair $file $arrival
    }
}
dict for {file times} $pair {
    set apart [expr {abs([lindex $times 0] - [lindex $times end])}]
    judge [expr {[llength $times] == 2 && $apart <= 10.0}] \
        [format "%s read and write clocks %.1f ps apart" [string map {\\ ""} $file] $apart]
}

# CLOCK TREE SLEW
# Only where the constraints limit the slew on clock paths
set limit ""
foreach sdc $::env(CHECK_SDC) {
    set file [open $sdc]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*set_max_transition\s+.*-clock_path} $line]} {
            regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $line match limit
        }
    }
    close $file
}
if {$limit eq ""} {
    puts "info  the constraints set no slew limit on clock paths"
} else {
    set over {}
    set worst 0.0
    foreach pin [lsort -unique $tree_pins] {
        set sta_pin [get_pins $pin]
        set slew [expr {max([get_property $sta_pin slew_max_rise], [get_property $sta_pin slew_max_fall])}]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $limit} {
            lappend over [format "%s %.1f ps" [string map {\\ ""} $pin] $slew]
        }
    }
    judge [expr {[llength $over] == 0}] [format "%s %s: slew at %d clock tree pins at most %.1f ps, limit %s ps, %d over" \
        $mode $corner [llength [lsort -unique $tree_pins]] $worst $limit [llength $over]]
    foreach text [lrange $over 0 9] {
        puts "      $text"
    }
}

# VERDICT
puts "clocks: $failures failed"
if {$failures > 0} {
    exit 1
}
