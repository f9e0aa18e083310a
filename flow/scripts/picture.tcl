set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# Wires, fill, taps and names are left out, so that the macros, the lane
# channels and the pins stay readable at this size. Of the standard cells
# only the registers are drawn, which shows how the lanes' data registers
# gather at their macros.
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Instances/Physical/Welltap false} \
    -display_option {Instances/Physical/Endcap false} \
    -display_option {Instances/StdCells/Combinational false} \
    -display_option {Misc/Instances/Names false} \
    $::env(IMAGE)
