source flow/settings.tcl

# FLOORPLAN
# The released die width on a slot 12.1% smaller in area. A die of at most
# 24,000 um2 at 259.956 um is at most 92.32 um high, so the core holds 333
# whole rows. Aspect and utilization follow from that outline and the
# released netlist, and the floorplan check holds the layout to them.
set core_width 257.796
set core_height 89.910
set core_aspect 2.82
set core_utilization 0.597

# MACROS
# The band of bank b ends 0.02 um above the scoreboard files' halo, which
# leaves no channel between two files that face each other. The pair
# stands back to back under lane 7, pins facing out into the south band.
set scoreboard_lane 7

# PINS
# Below the descriptor store only 4.7 um of rows are left. The ring pins
# take M6 alongside the store, whose obstructions stop at M4, at four M6
# tracks a pin on average, so that every wire finds a free track between
# the macro grid's M6 straps.
set west_pin_layers M6
set west_pin_stretch 40.0

# POWER GRID
# The speed grade's wider M5 straps, with the released M7 straps (0.544 um,
# the widest that the kit's width rules allow) and the M8 and M9 mesh as
# released. The chip grid's contact rows stay where they are against the
# north edge.
set strap_widths {M5 0.312 M6 0.288 M7 0.544}
set feed_north_offset 0.03

# The horizontal M6 and M8 straps keep their released places relative to
# the north edge, and so to the staging band and the feed rows. The core is
# 12.96 um, 2.4 pitches, shorter, so their offsets from its south edge grow
# by 3.24 um. At the released offsets VDD and VSS nearly changed places
# over the band, and the VDD drop in the rows above bank a rose to 1.64%.
set strap_offsets {M5 1.0 M6 4.24 M7 1.5 M8 5.24 M9 2.0}

# SPARE CELLS
# The derivative's mix and grids, about 1% of the placed cells.
set spare_mix {
    nand NAND2x1_ASAP7_75t_L 2
    nor NOR2x1_ASAP7_75t_L 2
    inv INVx1_ASAP7_75t_L 2
    aoi AOI22x1_ASAP7_75t_L 1
    oai OAI22x1_ASAP7_75t_L 1
    ao AO22x1_ASAP7_75t_L 1
    xor XOR2x1_ASAP7_75t_L 1
    buf BUFx2_ASAP7_75t_L 1
}
set spare_flop_master SDFHx1_ASAP7_75t_L
set spare_coarse_pitch {36.0 34.0}
set spare_dense_pitch {20.0 16.0}
set spare_dense_pattern {^u_(register_interface|batch_engine)\.}
set spare_clearance 2.0
set spare_reach 50.0

# The scoreboard files and lane 7 form a wall from the south edge to bank
# a, on which the coarse column at x 240 um has no free place in its two
# southern rows. Such a point moves sideways within its column, so that
# the control logic east of the wall keeps a group within reach (review
# R1.5-5).
set spare_sideways 1

# SPARE FLOPS
# Held from routing on, so that repair after placement and after the tree
# works on the counters as it would without spares. The flops then go back
# to the mix's low Vt before the last repair (run record Compact outline,
# Spare flops).
set spare_flops_held_from routing
