lassign $argv folder
set names [lrange $argv 1 end]

# The register nearest the mean clock arrival, which the port budgets name,
# can differ between the layout's timer and a bare one by registers within
# a fraction of a picosecond of each other, so slack may differ that much.
set tolerance 0.5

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
    lassign [figures $folder/${name}_handoff.tsv] - - view_setup view_hold - - view_clocks helper
    set faults {}
    if {$helper} {
        lappend faults "the file loads the sign-off helper"
    }
    if {$view_clocks != $clocks} {
        lappend faults "$view_clocks clocks, not $clocks"
    }
    if {abs($view_setup - $setup) > $tolerance} {
        lappend faults "setup differs by [format %.3f [expr {$view_setup - $setup}]] ps"
    }
    if {abs($view_hold - $hold) > $tolerance} {
        lappend faults "hold differs by [format %.3f [expr {$view_hold - $hold}]] ps"
    }
    puts [format "%-14s %10s %10s %10s %10s %8s  %s" $name $setup $view_setup $hold $view_hold $view_clocks \
        [expr {[llength $faults] ? "FAIL: [join $faults {, }]" : "pass"}]]
    if {[llength $faults]} {
        set failed 1
    }
}
exit $failed
