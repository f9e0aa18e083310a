read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set failures 0

proc judge {passed text} {
    if {$passed} {
        puts "ok    $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

proc plain {name} {
    string map {\\ ""} $name
}

# Walks back from a net through buffers and inverters to the flop or input
# port that drives it, counting inversions on the way. Anything else
# driving a scan path is reported as logic.
proc scan_source {net} {
    set inversions 0
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inversions]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list none [$net getName] $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[$inst findITerm SI] ne "NULL" || [string match DFF* $master]} {
            return [list flop $inst $inversions]
        }
        set inputs [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
        }]
        if {[llength $inputs] != 1} {
            return [list logic [$inst getName] $inversions]
        }
        if {[string match *INV* $master]} {
            incr inversions
        }
        set net [[lindex $inputs 0] getNet]
    }
}

proc clock_source {net} {
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$driver getMTerm] getName] eq "GCLK"} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
        }]
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
}

# SYNCHRONIZERS
set synchronizers {}
set file [open $::env(SCAN_SYNCHRONIZERS)]
foreach line [split [read $file] "\n"] {
    if {[string trim $line] ne ""} {
        lappend synchronizers [string trim $line]
    }
}
close $file

proc synchronizer_of {name} {
    set name [string map {/ .} [plain $name]]
    foreach path $::synchronizers {
        if {[string first "$path." $name] == 0} {
            return $path
        }
    }
    return ""
}

# CHAINS FROM THE LAYOUT
# Each chain is read backwards, from its scan output to its scan input.
set wanted_clock [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
    dict set wanted_clock $chain clk_core
}
dict set wanted_clock 16 clk_ring

set on_chain [dict create]
set core_lengths {}
set layout_chains [dict create]
dict for {chain clock} $wanted_clock {
    set order {}
    set problem ""
    lassign [scan_source [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind source inversions
    while {$kind eq "flop"} {
        if {[dict exists $on_chain $source]} {
            set problem "[plain [$source getName]] is reached twice"
            break
        }
        dict set on_chain $source $chain
        set order [linsert $order 0 $source]
        set si [$source findITerm SI]
        if {$si eq "NULL"} {
            set problem "[plain [$source getName]] is a plain flop"
            break
        }
        lassign [scan_source [$si getNet]] kind source step
        incr inversions $step
    }
    if {$problem eq "" && ($kind ne "port" || $source ne "scan_in\[$chain\]")} {
        set problem "starts at $kind [plain $source]"
    }
    if {$problem eq "" && $inversions % 2} {
        set problem "$inversions inverters between its flops"
    }

    set clocks [lsort -unique [lmap flop $order {clock_source [[$flop findITerm CLK] getNet]}]]
    set ends ""
    foreach flop [list [lindex $order 0] [lindex $order end]] {
        if {[synchronizer_of [$flop getName]] ne ""} {
            set ends "ends on synchronizer flop [plain [$flop getName]]"
        }
    }
    for {set i 0} {$i < [llength $order] - 1} {incr i} {
        set here [synchronizer_of [[lindex $order $i] getName]]
        set next [synchronizer_of [[lindex $order $i+1] getName]]
        if {$here ne "" && $here ne $next} {
            set ends "leaves synchronizer $here after [plain [[lindex $order $i] getName]]"
        }
    }

    set length [llength $order]
    judge [expr {$problem eq "" && $clocks eq $clock && $length <= 1000 && $ends eq ""}] \
        [format "chain %2d: %5d flops on %s %s%s" $chain $length [join $clocks ","] $problem $ends]
    if {$clock eq "clk_core"} {
        lappend core_lengths $length
    }
    dict set layout_chains $chain [lmap flop $order {plain [$flop getName]}]
}

set core_lengths [lsort -integer $core_lengths]
judge [expr {[lindex $core_lengths end] - [lindex $core_lengths 0] <= 1}] \
    "core chains from [lindex $core_lengths 0] to [lindex $core_lengths end] flops"

# FLOPS OFF THE CHAINS
# Only synchronizer flops may stay plain, and every scan flop is stitched.
set loose {}
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && ![dict exists $on_chain $inst]} {
        lappend loose [plain [$inst getName]]
    }
    if {[string match DFF* $master]} {
        if {[synchronizer_of [$inst getName]] eq ""} {
            lappend loose [plain [$inst getName]]
        } else {
            incr plain_flops
        }
    }
}
judge [expr {[llength $loose] == 0}] \
    "[dict size $on_chain] flops on chains, $plain_flops synchronizer flops plain, [llength $loose] others off the chains"
foreach name [lrange $loose 0 9] {
    puts "      $name"
}

# SCAN ENABLE
# Every scan flop and clock gate takes scan_en through buffers alone, so
# that the tree can be sized without touching the logic.
set enable_pins 0
set wrong {}
set tree_nets [dict create]
foreach inst [$block getInsts] {
    set enable [$inst findITerm SE]
    if {$enable eq "NULL"} continue
    incr enable_pins
    set net [$enable getNet]
    set inversions 0
    set source ""
    while {$net ne "NULL"} {
        dict set tree_nets $net 1
        if {[$net getBTermCount] > 0} {
            set source [[lindex [$net getBTerms] 0] getName]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set driver_inst [$driver getInst]
        set inputs [lmap iterm [$driver_inst getITerms] {
            expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
        }]
        if {[llength $inputs] != 1} break
        if {[string match *INV* [[$driver_inst getMaster] getName]]} {
            incr inversions
        }
        set net [[lindex $inputs 0] getNet]
    }
    if {$source ne "scan_en" || $inversions % 2} {
        lappend wrong [plain [$inst getName]]
    }
}
set widest 0
foreach net [dict keys $tree_nets] {
    set widest [expr {max($widest, [$net getITermCount])}]
}
judge [expr {[llength $wrong] == 0}] \
    "$enable_pins SE pins on scan_en through [dict size $tree_nets] nets of buffers, widest fanout [expr {$widest - 1}], [llength $wrong] from elsewhere"
foreach name [lrange $wrong 0 9] {
    puts "      $name"
}

# CHAIN LIST
# The list that the shift simulation reads must match the layout.
set listed [dict create]
set file [open $::env(SCAN_CHAIN_LIST)]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line "\t"] chain position flop clock parity
    dict lappend listed $chain $flop
}
close $file
set differ {}
dict for {chain flops} $layout_chains {
    if {![dict exists $listed $chain] || [dict get $listed $chain] ne $flops} {
        lappend differ $chain
    }
}
judge [expr {[llength $differ] == 0 && [dict size $listed] == 17}] \
    "chain list [file tail $::env(SCAN_CHAIN_LIST)] matches the layout[expr {[llength $differ] ? " except chains $differ" : ""}]"

# VERDICT
puts "scan chains: $failures failed"
if {$failures > 0} {
    exit 1
}
