source $::env(FLOW_SETTINGS)
source flow/scripts/platform.tcl
set_thread_count $::env(THREADS)
read_db $::env(RESULTS)/grid.odb
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# PORT BUFFERS
buffer_ports

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SPARE CELLS
# Placed among the logic before the chains are stitched and the clock tree
# is built, so that both take the spare flops in.
if {[info exists spare_mix]} {
    source flow/scripts/spares.tcl
}

# SCAN CHAINS
source flow/scripts/scan_stitch.tcl
set_dont_touch [get_cells {scan_in_buffer_* scan_out_buffer_*}]
set spare_flops [get_cells -quiet spare_*_flop]
if {[llength $spare_flops] && $spare_flops_held_from eq "stitch"} {
    set_dont_touch $spare_flops
}

# REPAIR
estimate_parasitics -placement
repair_design
repair_setup

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement

# CHECKS
# Cells added since the grid was built are joined to the supplies, and the
# stage fails on a cell off a supply or an endpoint that nothing times.
set reports $::env(REPORTS)
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
set unpowered {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unpowered [$inst getName]
        }
    }
}
if {[llength $unpowered]} {
    error "[llength $unpowered] cells without a supply, such as [lindex $unpowered 0]"
}

check_setup -verbose > $reports/place_setup.rpt
if {[file size $reports/place_setup.rpt] > 0} {
    error "the constraints leave gaps, see $reports/place_setup.rpt"
}

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/place_slack.rpt
report_tns -digits 1 >> $reports/place_slack.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt
report_cell_usage > $reports/place_cells.rpt

# CONGESTION
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt

write_db $::env(RESULTS)/place.odb
write_def $::env(RESULTS)/place.def
