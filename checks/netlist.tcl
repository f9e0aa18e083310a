read_db $::env(CHECK_DATABASE)
write_verilog $::env(CHECK_NETLIST)
