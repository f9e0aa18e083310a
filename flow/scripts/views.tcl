set corners $::env(CORNER)
source $::env(FLOW_SETTINGS)
source flow/scripts/platform.tcl
set_thread_count $::env(THREADS)
read_db $::env(RESULTS)/route.odb
set results $::env(RESULTS)

# TIMING VIEW
# One corner in each session, so that no other corner's delays enter the
# view. The constraints are this corner's self-contained functional file
# without its input drivers, which the block's neighbour supplies at the top.
read_sdc $::env(VIEW_SDC)
read_spef $results/final.spef
write_timing_model -corner $corners -library_name $::env(TOP)_$corners $::env(VIEW_LIB)
