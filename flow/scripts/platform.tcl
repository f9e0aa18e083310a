set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_128x64 fakeram_256x128 fakeregfile_128x64}

# LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# LIBERTY
foreach vt {LVT RVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}
