set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set mode $::env(MODE)

# LIBERTY
# Every Vt flavour that a layout may hold, at this corner.
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]]
        read_liberty [lindex $files 0]
    }
}
foreach macro {fakeram7_128x64 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# VIEWS
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)

# CONSTRAINTS
# The flow's own constraints choose their reference pins only once the
# clock tree is marked as built. A self-contained file needs neither.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set sourced [expr {[info commands at_mean_arrival] ne ""}]

# WORST SLACK
set report [open $::env(REPORT) w]
puts $report [join [list $mode $corner \
    [format %.3f [worst_slack -max]] [format %.3f [worst_slack -min]] \
    [format %.3f [total_negative_slack -max]] [format %.3f [total_negative_slack -min]] \
    [llength [all_clocks]] $sourced [file tail $::env(SDC)]] \t]
close $report

# PORT SLACK
# Every port's worst path on each side, so that a budget that moved on a
# path short of the worst shows too.
set ports [open $::env(REPORT).ports w]
foreach side {max min} {
    foreach ends {{-to [all_outputs]} {-from [all_inputs]}} {
        with_output_to_variable text "report_checks -path_delay $side $ends -group_path_count 100000 -format end -digits 3"
        puts $ports $text
    }
}
close $ports

foreach {key pin} [array get ::clock_arrival::chosen] {
    puts "reference pin $key"
}

# SELF-CONTAINED FILE
# Written by the timer that integration uses, from the same views. The
# layout tool places clock arrivals up to half a picosecond apart from this
# timer, so a file that it resolves names another register as the one
# nearest the mean, and its port budgets move by that much here. The units
# are stated for a timer that reads other libraries first.
if {[info exists ::env(HANDOFF_SDC)]} {
    write_sdc -no_timestamp -digits 6 $::env(HANDOFF_SDC).written
    set written [open $::env(HANDOFF_SDC).written]
    set lines [split [string trimright [read $written] \n] \n]
    close $written
    set handoff [open $::env(HANDOFF_SDC) w]
    puts $handoff "# Made by make $::env(VIEWS_TARGET)"
    puts $handoff "set_units -time ps -capacitance fF"
    puts $handoff [join $lines \n]
    close $handoff
    file delete $::env(HANDOFF_SDC).written
}

report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
