read_db $::env(CHECK_DATABASE)
source $::env(CHECK_CASE)
write_db $::env(CASE_DATABASE)
write_verilog $::env(CASE_NETLIST)
