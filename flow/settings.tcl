# FLOORPLAN
# The core is sized for this share of standard cells and macros, from the
# synthesized netlist, until the outline is frozen.
set core_utilization 0.52
set core_aspect 2.5
set core_margin 1.08

# MACROS
set macro_halo 1.0
set lane_channel 10.8
set north_strip 10.8
set staging_pattern {([^.]+)\.lanes\[(\d)\]}
set scoreboard_pattern {u_scoreboard\.g_bank\[(\d)\]}

# PINS
set north_pin_layers {M5 M7}
set side_pin_layers {M4 M6}
set south_pin_layers M5

# POWER GRID
set strap_pitch 10.8

# PLACEMENT
set place_density 0.62
set signal_layers M2-M7
set clock_layers M4-M7
