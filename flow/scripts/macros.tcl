set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# FIND MACROS
# Staging macros are keyed by bank and lane from their instance paths, and
# the scoreboard files by their index.
set staging {}
set scoreboard {}
set store {}
set store_files {}
set scoreboard_rows {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    switch [[$inst getMaster] getName] {
        fakeram7_128x64 {
            if {![regexp $staging_pattern $name match bank lane]} {
                error "staging macro $name does not match $staging_pattern"
            }
            dict set staging $lane $bank $inst
        }
        fakeregfile_128x64 {
            if {![regexp $scoreboard_pattern $name match index]} {
                error "scoreboard macro $name does not match $scoreboard_pattern"
            }
            dict set scoreboard $index $inst
        }
        fakeram_256x128 {
            lappend store $inst
        }
        fakeregfile_64x64 {
            if {[info exists store_file_pattern] && [regexp $store_file_pattern $name match half]} {
                dict set store_files $half $inst
            } elseif {[info exists store_file_pattern] && [regexp $scoreboard_pattern $name match index]} {
                dict set scoreboard_rows $index $inst
            } else {
                error "register file $name is neither a store nor a scoreboard file"
            }
        }
    }
}
if {[dict size $staging] != 9 || [dict size $scoreboard] != 2 || [llength $store] != 1} {
    error "expected 9 staging lanes, 2 scoreboard files and 1 descriptor store"
}
if {[info exists store_file_pattern] && ([dict size $store_files] != 2 || [dict size $scoreboard_rows] != 2)} {
    error "expected 2 descriptor store files and 2 further scoreboard files"
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[[$inst getBlock] getTech] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Each macro also gets its keep-out ring as a halo.
proc place_at {inst x y orientation} {
    global macro_halo dbu
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# DESCRIPTOR STORE
# Flush with the west edge and the north-west corner, mirrored so that its
# pins face the batcher to its east. The ring node takes the rows below it.
lassign [macro_size $store] store_width store_height
set store_y [expr {$core_y0 + floor(($core_y1 - $core_y0 - $store_height) / $row_height) * $row_height}]
place_at $store $core_x0 $store_y MY

# STAGING BAND
# Nine lane columns, bank a over bank b, in the order of the north pins.
# Mirrored lanes have their pins on the east side, facing the channel that
# they share with the next lane. Backs of lanes abut.
set bank_a [lindex [lsort [dict keys [dict get $staging 0]]] 0]
set bank_b [lindex [lsort [dict keys [dict get $staging 0]]] 1]
lassign [macro_size [dict get $staging 0 $bank_a]] lane_width lane_height
set columns {0 MY channel - 1 R0 2 MY channel - 3 R0 8 MY channel - 4 MY channel - 5 R0 6 MY channel - 7 R0}

set band_width 0.0
foreach {lane orientation} $columns {
    if {$lane eq "channel"} {
        set band_width [expr {$band_width + $lane_channel}]
    } else {
        set band_width [expr {$band_width + $lane_width}]
    }
}
set west_edge [expr {$core_x0 + $store_width + $macro_halo}]
set spare [expr {$core_x1 - $west_edge - $band_width}]
if {$spare < $lane_channel} {
    error [format "staging band of %.1f um leaves %.1f um beside the descriptor store" $band_width $spare]
}

# The band is centred in the width left beside the store, snapped to the
# placement sites so that channel rows line up.
set x [expr {$west_edge + round($spare / 2 / $site_width) * $site_width}]
set band_top [expr {$core_y0 + floor(($core_y1 - $core_y0 - $north_strip) / $row_height) * $row_height}]
set lane_span {}
foreach {lane orientation} $columns {
    if {$lane eq "channel"} {
        set x [expr {$x + $lane_channel}]
        continue
    }
    place_at [dict get $staging $lane $bank_a] $x [expr {$band_top - $lane_height}] $orientation
    place_at [dict get $staging $lane $bank_b] $x [expr {$band_top - 2 * $lane_height - $bank_gap}] $orientation
    dict set lane_span $lane [list $x [expr {$x + $lane_width}] $orientation]
    set x [expr {$x + $lane_width}]
}
set band_bottom [expr {$band_top - 2 * $lane_height - $bank_gap}]

# SCOREBOARD
# Flush with the south edge under lanes 6 and 7, a mirrored pair around a
# shared channel like the lanes. Where the settings name a lane, the pair
# stands back to back under that lane's column instead, pins facing out.
lassign [macro_size [dict get $scoreboard 0]] file_width file_height
set track_period 0.144
if {[info exists scoreboard_lane]} {
    # The west file's pin edge is the lane's own. The east file moves right
    # by under 0.144 um, so that its pin edge keeps the same track phase.
    lassign [dict get $lane_span $scoreboard_lane] x
    set east_x [expr {$x + $file_width}]
    set phase [expr {fmod($x - ($east_x + $file_width), $track_period)}]
    set east_x [expr {$east_x + ($phase < 0 ? $phase + $track_period : $phase)}]
    place_at [dict get $scoreboard 0] $x $core_y0 R0
    place_at [dict get $scoreboard 1] $east_x $core_y0 MY
} else {
    lassign [dict get $lane_span 6] lane6_west
    set channel_centre [expr {$lane6_west + $lane_width + $lane_channel / 2}]
    set x [expr {round(($channel_centre - $lane_channel / 2 - $file_width) / $site_width) * $site_width}]

    # The pair then moves right by under 0.144 um, the common pitch of the M3
    # and M5 tracks, so that its pin edges stand on the tracks as the lanes'
    # do. At the first placement the router could not reach the east file's
    # pins past its supply bars.
    set phase [expr {fmod([lindex [dict get $lane_span 7] 0] - ($x + $file_width + $lane_channel), $track_period)}]
    set x [expr {$x + ($phase < 0 ? $phase + $track_period : $phase)}]
    place_at [dict get $scoreboard 0] $x $core_y0 MY
    place_at [dict get $scoreboard 1] [expr {$x + $file_width + $lane_channel}] $core_y0 R0
}

# DESCRIPTOR STORE FILES
# Entries 256 and up of the store, flush with the south edge under lanes 0
# and 1, a mirrored pair around the channel between those lanes so that
# their pin edges line up with the lanes'. Bits 63:0 take the west file.
if {[dict size $store_files] == 2} {
    lassign [macro_size [dict get $store_files low]] store_file_width
    lassign [dict get $lane_span 0] lane0_west lane0_east
    lassign [dict get $lane_span 1] lane1_west
    place_at [dict get $store_files low] [expr {$lane0_east - $store_file_width}] $core_y0 MY
    place_at [dict get $store_files high] $lane1_west $core_y0 R0
}

# SCOREBOARD ROWS 128 TO 159
# Each bank's second file stands back to back with its first, pins facing
# away from the pair, toward the logic to the west and the shootdown ports
# to the east. Each keeps the pair's track phase at its pin edge.
if {[dict size $scoreboard_rows] == 2} {
    lassign [macro_size [dict get $scoreboard_rows 0]] row_file_width
    set pair_pins [expr {$x + $file_width + $lane_channel}]
    set west_x [expr {$x - $row_file_width}]
    set west_x [expr {$west_x - fmod(fmod($west_x - $pair_pins, $track_period) + $track_period, $track_period)}]
    set east_x [expr {$x + 2 * $file_width + $lane_channel}]
    set east_pins [expr {$east_x + $row_file_width}]
    set east_x [expr {$east_x + fmod($track_period - fmod(fmod($east_pins - $pair_pins, $track_period) + $track_period, $track_period), $track_period)}]
    place_at [dict get $scoreboard_rows 0] $west_x $core_y0 R0
    place_at [dict get $scoreboard_rows 1] $east_x $core_y0 MY
}

puts [format "macros: store at x %.2f, staging band %.2f to %.2f um wide %.1f, channels %.1f um" \
    $core_x0 [lindex [dict get $lane_span 0] 0] [lindex [dict get $lane_span 7] 1] $band_width $lane_channel]

# CHECK
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
}
