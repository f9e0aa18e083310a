source $::env(FLOW_SETTINGS)
source flow/scripts/platform.tcl
set_thread_count $::env(THREADS)
read_db $::env(RESULTS)/floorplan.odb

# SCAN FLOPS
source flow/scripts/scan_swap.tcl

write_db $::env(RESULTS)/scan.odb
