set corners $::env(CORNER)
source flow/settings.tcl
source flow/scripts/platform.tcl
set_thread_count $::env(THREADS)
read_db $::env(RESULTS)/route.odb
read_spef $::env(RESULTS)/final.spef

# MODE CONSTRAINTS
# The port budgets name the register nearest the mean clock arrival, which
# the constraints find on this layout. That register differs between
# corners, so each corner gets a file of its own, written with that corner
# alone as sign-off times it.
set ::clock_tree_built 1
read_sdc flow/constraints/$::env(MODE).sdc
write_sdc -digits 6 $::env(HANDOFF_SDC).written

# FLOW SLACK
# The worst slack of the layout under the flow's own constraints, which the
# read-back of the written file must give again.
set report [open $::env(FLOW_SLACK) w]
puts $report [join [list $::env(MODE) $corners \
    [format %.3f [worst_slack -max]] [format %.3f [worst_slack -min]] \
    [format %.3f [total_negative_slack -max]] [format %.3f [total_negative_slack -min]]] \t]
close $report

# SELF-CONTAINED FILE
# The stamp of the writer gives way to the target that makes the file, and
# the units are stated for a timer that reads other libraries first.
set written [open $::env(HANDOFF_SDC).written]
set lines [lrange [split [string trimright [read $written] \n] \n] 1 end]
close $written
set handoff [open $::env(HANDOFF_SDC) w]
puts $handoff "# Made by make $::env(VIEWS_TARGET)"
puts $handoff "set_units -time ps -capacitance fF"
puts $handoff [join $lines \n]
close $handoff
file delete $::env(HANDOFF_SDC).written
