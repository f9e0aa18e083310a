source flow/scripts/platform.tcl
read_db $::env(RESULTS)/place.odb
write_verilog $::env(RESULTS)/place.v

# FUNCTIONAL NETLIST
# A copy without the scan outputs, which the RTL ties low and the chains
# drive, is what the equivalence check compares with the RTL.
foreach term [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [$term getName]]} {
        odb::dbBTerm_destroy $term
    }
}
write_verilog $::env(RESULTS)/place_functional.v
