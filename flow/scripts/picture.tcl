set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeram_256x128 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# Supply nets, signal routing and fill are left out, so that the macros and
# the placement stay readable at this size.
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(IMAGE)
