# FLOORPLAN
# The core was sized for this share of standard cells and macros, from the
# first synthesis, and the outline is frozen at that size, so that a later
# RTL change keeps the released outline and pins.
set core_utilization 0.52
set core_aspect 2.5
set core_margin 1.08
set core_width 257.796
set core_height 102.870

# MACROS
set macro_halo 1.0
set lane_channel 10.8
set north_strip 10.8

# Abutting banks put the last pin of one and the first of the other on
# neighbouring M4 tracks, too close for the router to reach both. Six M4
# pitches between them keep the pins on the same tracks.
set bank_gap 0.288
set staging_pattern {([^.]+)\.lanes\[(\d)\]}
set scoreboard_pattern {u_scoreboard\.g_bank\[(\d)\]}
set macro_counts {fakeram7_128x64 18 fakeram_256x128 1 fakeregfile_128x64 2}

# PINS
set north_pin_layers {M5 M7}
set side_pin_layers {M4 M6}
set south_pin_layers M5

# POWER GRID
# Straps on M5 to M9 share one pitch, and the macro grids take half of it.
# M9 is thin, and with feed points 30 um apart its straps carried most of
# the drop at twice this pitch. M8 and M9 straps over 1 um wide need 1 um
# between them, which caps their width at this pitch.
set strap_pitch 5.4
set strap_widths {M5 0.12 M6 0.288 M7 0.544}
set strap_offsets {M5 1.0 M6 1.0 M7 1.5 M8 2.0 M9 2.0}
set mesh_width 1.6

# PLACEMENT
set place_density 0.62
set signal_layers M2-M7
set clock_layers M4-M7

# Fractional drive strengths and the cells without a scan twin are kept out
# of repair, and the clock gates come from the RTL alone.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}

# CLOCK TREE
# The SRAM clock pins are hung on the register tree this far ahead of the
# mean register arrival. That covers hold at their inputs at the fast corner
# and gives their read data the time.
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_sink_slew 60
set clock_skew 30
set sram_clock_lead 50
set sram_clock_pins 23
set sram_clock_buffer BUFx8_ASAP7_75t_L

# REPAIR
set hold_margin 10

# SPARE FLOPS
# Held in their kind from the scan stitch on, or from routing on.
set spare_flops_held_from stitch

# ROUTING
# Each routing layer keeps a quarter of its tracks free in global routing,
# as the platform does.
set routing_adjustment 0.25
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
