set output $::env(SYNTH_OUTPUT)
set_thread_count $::env(THREADS)

# LIBRARIES
# Low Vt first, regular Vt beside it, no super-low Vt: repair may add some
# later within the quarter that the specification allows. DFFHQx4 and the
# low-active flops have no scan twin, and the scan flops, clock gates and
# latches are left to the scan step and the RTL's own instances.
set lib_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        lappend libraries {*}[glob $lib_folder/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro {fakeram7_128x64 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    lappend libraries $lib_folder/$macro.lib
}
read_liberty -dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*} $libraries

# DESIGN
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# SYNTHESIS
synthesize -stages $output/stages
report_results > $output/results.rpt
report_cell_usage > $output/cells.rpt
report_design_area > $output/area.rpt
report_worst_slack -max > $output/slack.rpt
report_checks -path_count 20 -group_path_count 20 > $output/paths.rpt
write_netlist $output/synth.v
