source $::env(FLOW_SETTINGS)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)
set_thread_count $::env(THREADS)

# GLOBAL ROUTE
# The placed layout is routed globally with the flow's layers and track
# adjustment, without a clock tree, to show where the routing demand
# gathers before the later stages add to it.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -allow_congestion -verbose -congestion_report_file $::env(IMAGE).rpt

# Cells and wires are left out, so that the heat map reads against the
# macros and pins alone.
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {{Heat Maps/Routing Congestion} true} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Instances/Physical/Welltap false} \
    -display_option {Instances/Physical/Endcap false} \
    -display_option {Instances/StdCells/Combinational false} \
    -display_option {Instances/StdCells/Sequential false} \
    -display_option {Misc/Instances/Names false} \
    $::env(IMAGE)
