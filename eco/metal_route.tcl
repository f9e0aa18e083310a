source $::env(FLOW_SETTINGS)
source flow/scripts/platform.tcl
set_thread_count $::env(THREADS)
read_def $::env(SCRATCH_DEF)

# BRANCHES
# Only the change's nets are regular in the scratch layout, and the router
# leaves special wiring as it is, so it draws just their new branches. The
# layers keep the branches off the reused masks above M4.
set routed {}
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
        lappend routed [$net getName]
    }
}
puts "metal: routing [llength $routed] nets: $routed"
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $::env(DRC_REPORT)
write_def $::env(ROUTED_DEF)
