source $::env(FLOW_SETTINGS)
source flow/scripts/platform.tcl
set_thread_count $::env(THREADS)
read_db $::env(RESULTS)/route.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)

# NETLIST
# Fill and tap cells have no function and no simulation model, so the
# netlist leaves them out.
write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_R] $results/final.v

# PARASITICS
# The kit has one set of extraction rules, which serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $results/$::env(TOP).lef

# REPORTS
report_worst_slack -max -digits 1 > $reports/final_slack.rpt
report_worst_slack -min -digits 1 >> $reports/final_slack.rpt
report_tns -digits 1 >> $reports/final_slack.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/final_paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_design_area > $reports/final_area.rpt
report_cell_usage > $reports/final_cells.rpt
