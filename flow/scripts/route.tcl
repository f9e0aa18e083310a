set corners {slow fast}
source $::env(FLOW_SETTINGS)
source flow/scripts/platform.tcl
set_thread_count $::env(THREADS)
read_db $::env(RESULTS)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set reports $::env(REPORTS)

# GLOBAL ROUTE
# The stage fails on any overflow that remains.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/route_global_slack.rpt
report_worst_slack -min -digits 1 >> $reports/route_global_slack.rpt

# Both modes hold scan_en by case analysis, which hides the slew of its
# buffer tree from repair, so the case is lifted while the design rules
# are repaired.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
read_sdc $::env(FUNC_SDC)
repair_setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 >> $reports/route_global_slack.rpt
report_worst_slack -min -digits 1 >> $reports/route_global_slack.rpt

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/route_drc.rpt

# REPAIR ON EXTRACTED WIRES
# Timing is repaired again on the routed metal, and the changed nets are
# routed again. The timer takes the extraction through a SPEF file.
set spef $::env(RESULTS)/route.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
report_worst_slack -max -digits 1 > $reports/route_extracted_slack.rpt
report_worst_slack -min -digits 1 >> $reports/route_extracted_slack.rpt

# SPARE FLOPS
# Where the settings hold the spare flops from routing on, repair has been
# free to change their threshold voltage until now. Each goes back to the
# mix's flop, of the same footprint, and is held through the last repair,
# which then buffers any hold path that the faster flop leaves.
set spare_flops [get_cells -quiet spare_*_flop]
if {[llength $spare_flops] && $spare_flops_held_from eq "routing"} {
    set block [ord::get_db_block]
    set mix_flop [[ord::get_db] findMaster $spare_flop_master]
    set restored 0
    foreach cell $spare_flops {
        set inst [$block findInst [get_full_name $cell]]
        if {[[$inst getMaster] getName] ne $spare_flop_master} {
            if {[[$inst getMaster] getWidth] != [$mix_flop getWidth]} {
                error "spare flop [$inst getName] became [[$inst getMaster] getName], of another width"
            }
            $inst swapMaster $mix_flop
            incr restored
        }
    }
    puts "spare flops: $restored of [llength $spare_flops] back to $spare_flop_master"
    set_dont_touch $spare_flops
}

global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
read_sdc $::env(FUNC_SDC)
repair_setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/route_drc.rpt

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
report_worst_slack -max -digits 1 >> $reports/route_extracted_slack.rpt
report_worst_slack -min -digits 1 >> $reports/route_extracted_slack.rpt

# ANTENNAS
# The kit's LEF has no antenna rules, so this finds nothing by design.
check_antennas -report_file $reports/route_antennas.rpt

# FILL
# Every gap in the rows is filled, with the taps left in place.
filler_placement $filler_cells
global_connect
check_placement

write_db $::env(RESULTS)/route.odb
write_def $::env(RESULTS)/final.def
