set output $::env(SYNTH_OUTPUT)
set_thread_count $::env(THREADS)

# LIBRARIES
# The macro models are read as logic, so no macro library is read.
set lib_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        lappend libraries {*}[glob $lib_folder/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty -dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*} $libraries

# DESIGN
# The store model holds 32,768 bits, over the default memory limit.
set_memory_limit 40000
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)

# SYNTHESIS
synthesize -stages $output/stages
write_netlist $output/synth.v
