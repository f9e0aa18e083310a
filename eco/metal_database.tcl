source $::env(FLOW_SETTINGS)
source flow/scripts/platform.tcl

# DATABASE
# The spliced DEF holds the whole layout, cells, supplies and wiring, as
# the base's final DEF does.
read_def $::env(FINAL_DEF)
write_db $::env(RESULTS)/route.odb
