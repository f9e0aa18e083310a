set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_128x64 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}

# LEF
# Low and regular Vt cells unless the settings name more flavours.
if {![info exists threshold_voltages]} {
    set threshold_voltages {LVT RVT}
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $threshold_voltages {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get {LVT L RVT R SLVT SL} $vt]_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# LIBERTY
# Placement times the slow corner alone. From the clock tree on, a stage
# sets corners to slow and fast before this file, so that hold is repaired
# at both. The SRAM macros have a typical view only, which serves both.
# Where the kit has two releases of a library, the older one is read, as
# at the slow corner.
if {![info exists corners]} {
    set corners slow
}
define_corners {*}$corners
foreach corner $corners {
    set process [dict get {slow SS typical TT fast FF} $corner]
    foreach vt $threshold_voltages {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]]
            read_liberty -corner $corner [lindex $files 0]
        }
    }
    foreach macro $macros {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# SETUP REPAIR
# Cells that the settings keep for setup repair are free only while it
# runs, so that design rule and hold repair never choose them.
if {![info exists setup_repair_cells]} {
    set setup_repair_cells {}
}
if {[llength $setup_repair_cells]} {
    set_dont_use $setup_repair_cells
}
proc repair_setup {} {
    global dont_use setup_repair_cells
    if {[llength $setup_repair_cells]} {
        unset_dont_use $setup_repair_cells
        set_dont_use $dont_use
    }
    repair_timing -setup
    if {[llength $setup_repair_cells]} {
        set_dont_use $setup_repair_cells
    }
}
