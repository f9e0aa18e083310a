source $::env(FLOW_SETTINGS)
source flow/scripts/platform.tcl

# FUNCTIONAL NETLIST
# A copy without the scan outputs, which the RTL ties low and the chains
# drive, for the equivalence checks of the level.
set source $::env(NETLIST_SOURCE)
if {[file extension $source] eq ".odb"} {
    read_db $source
} else {
    read_verilog $source
    link_design $::env(TOP)
}
foreach term [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [$term getName]]} {
        odb::dbBTerm_destroy $term
    }
}
write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_R] $::env(NETLIST_OUTPUT)
