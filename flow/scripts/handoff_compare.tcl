lassign $argv folder
set names [lrange $argv 1 end]

proc lines {file} {
    set channel [open $file]
    set text [split [read $channel] \n]
    close $channel
    return $text
}

proc figures {file} {
    set channel [open $file]
    set fields [split [string trim [read $channel]] \t]
    close $channel
    return $fields
}

set failed 0
puts [format "%-14s %10s %10s %10s %10s %8s" case setup_flow setup_view hold_flow hold_view clocks]
foreach name $names {
    lassign [figures $folder/${name}_flow.tsv] mode corner setup hold - - clocks
    lassign [figures $folder/${name}_handoff.tsv] - - view_setup view_hold - - view_clocks sourced
    set faults {}
    if {$sourced} {
        lappend faults "the file sources the port budget procedures"
    }
    if {$view_clocks != $clocks} {
        lappend faults "$view_clocks clocks, not $clocks"
    }
    if {$view_setup ne $setup} {
        lappend faults "setup differs by [format %.3f [expr {$view_setup - $setup}]] ps"
    }
    if {$view_hold ne $hold} {
        lappend faults "hold differs by [format %.3f [expr {$view_hold - $hold}]] ps"
    }
    set flow_ports [lines $folder/${name}_flow.tsv.ports]
    set view_ports [lines $folder/${name}_handoff.tsv.ports]
    set moved 0
    foreach flow_line $flow_ports view_line $view_ports {
        if {$flow_line ne $view_line} {
            incr moved
        }
    }
    if {$moved} {
        lappend faults "$moved lines of port slack differ"
    }
    puts [format "%-14s %10s %10s %10s %10s %8s  %s" $name $setup $view_setup $hold $view_hold $view_clocks \
        [expr {[llength $faults] ? "FAIL: [join $faults {, }]" : "pass"}]]
    if {[llength $faults]} {
        set failed 1
    }
}
exit $failed
