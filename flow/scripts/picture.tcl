set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeram_256x128 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# Pins and power are drawn, signal routing and fill are left out so that
# the macros and the placement stay readable at this size.
gui::set_display_controls "Misc/Instances/Physical/*" visible false
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE)
