# A clock-path slew limit that no tree meets.
set_max_transition -clock_path 5 [all_clocks]
