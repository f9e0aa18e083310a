set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set mode $::env(MODE)

# LIBERTY
# The same files that the layout scripts read at this corner.
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]]
        read_liberty [lindex $files 0]
    }
}
foreach macro {fakeram7_128x64 fakeram_256x128 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# VIEWS
read_verilog $::env(NETLIST)
link_design jarnsaxa_dma
read_spef $::env(SPEF)

# CONSTRAINTS
# The flow's own constraints choose their reference pins only once the
# clock tree is marked as built. A self-contained file needs neither.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set helper [expr {[info commands at_mean_arrival] ne ""}]

# WORST SLACK
set report [open $::env(REPORT) w]
puts $report [join [list $mode $corner \
    [format %.3f [worst_slack -max]] [format %.3f [worst_slack -min]] \
    [format %.3f [total_negative_slack -max]] [format %.3f [total_negative_slack -min]] \
    [llength [all_clocks]] $helper [file tail $::env(SDC)]] \t]
close $report
foreach {key pin} [array get ::clock_arrival::chosen] {
    puts "reference pin $key"
}
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
