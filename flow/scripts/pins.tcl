set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set pin_length 0.24
set placed {}

proc track_grid {layer_name} {
    set tech_layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $tech_layer]
    if {[$tech_layer getDirection] eq "VERTICAL"} {
        set origins [$grid getGridX]
    } else {
        set origins [$grid getGridY]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {[lindex $origins 0] / double($dbu)}] [expr {([lindex $origins 1] - [lindex $origins 0]) / double($dbu)}]
}

# Spreads pins evenly over one stretch of an edge, taking the layers in
# turn, each pin on a track of its layer and at least two tracks from the
# last pin on that layer.
proc place_row {pins edge layers start end} {
    upvar placed placed die_x1 die_x1 die_y1 die_y1 pin_length pin_length
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set count [llength $pins]
    set step [expr {($end - $start) / $count}]
    foreach layer $layers {
        lassign [track_grid $layer] offset pitch
        if {$step * [llength $layers] < 2 * $pitch} {
            error [format "%d pins on %s from %.2f to %.2f are closer than two %s tracks" $count $edge $start $end $layer]
        }
    }
    set i 0
    foreach pin $pins {
        set layer [lindex $layers [expr {$i % [llength $layers]}]]
        lassign [track_grid $layer] offset pitch
        set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
        set along [expr {$start + ($i + 0.5) * $step}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        switch $edge {
            north { set location [list $along [expr {$die_y1 - $pin_length / 2}]]; set size [list $width $pin_length] }
            south { set location [list $along [expr {$pin_length / 2}]]; set size [list $width $pin_length] }
            east  { set location [list [expr {$die_x1 - $pin_length / 2}] $along]; set size [list $pin_length $width] }
            west  { set location [list [expr {$pin_length / 2}] $along]; set size [list $pin_length $width] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
        lappend placed $pin
        incr i
    }
}

# NORTH EDGE
# The mesh stop's port order, read as slices from the file. Data bits of
# lane k sit over lane k's column and half of its channel, and the other
# ports fill the stretches between the lanes in their order. Pins take M5
# and M7 in turn, which halves their density on each layer.
set north {}
set file [open flow/mesh_stop_ports.txt]
foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line match name first last]} {
        set step [expr {$first > $last ? -1 : 1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
            lappend north "$name\[$bit\]"
        }
    } else {
        lappend north $line
    }
}
close $file

set segments {}
set previous ""
foreach pin $north {
    set lane free
    if {[regexp {^m_axi_[rw]data\[(\d+)\]$} $pin match bit]} {
        set lane [expr {$bit / 64}]
    }
    if {$lane ne $previous} {
        lappend segments $lane {}
        set previous $lane
    }
    lset segments end [concat [lindex $segments end] [list $pin]]
}

set spans {}
foreach {lane pins} $segments {
    if {$lane eq "free"} {
        lappend spans {}
        continue
    }
    lassign [dict get $lane_span $lane] west east orientation
    if {$orientation eq "MY"} {
        lappend spans [list $west [expr {$east + $lane_channel / 2}]]
    } else {
        lappend spans [list [expr {$west - $lane_channel / 2}] $east]
    }
}
set count [expr {[llength $segments] / 2}]
for {set i 0} {$i < $count} {incr i} {
    set pins [lindex $segments [expr {2 * $i + 1}]]
    set span [lindex $spans $i]
    if {$span eq ""} {
        set start [expr {$i == 0 ? $core_x0 : [lindex $spans $i-1 1]}]
        set end [expr {$i == $count - 1 ? $core_x1 : [lindex $spans $i+1 0]}]
        set span [list $start $end]
    }
    place_row $pins north $north_pin_layers {*}$span
}

# EAST EDGE
# Shootdown port over the middle half of the edge.
set east [lsort -dictionary [lmap term [$block getBTerms] {
    set name [$term getName]
    if {![string match inval_* $name]} continue
    set name
}]]
set middle [expr {($core_y0 + $core_y1) / 2}]
set half [expr {($core_y1 - $core_y0) / 4}]
place_row $east east $side_pin_layers [expr {$middle - $half}] [expr {$middle + $half}]

# WEST EDGE
# Ring ports, ring clock and reset below the descriptor store. Where the
# rows below the store are too few, the settings give a stretch of the
# store's own side and a layer above its obstructions, and the wires cross
# over the store to the ring node.
set west [lsort -dictionary [lmap term [$block getBTerms] {
    set name [$term getName]
    if {![string match ring_* $name]} continue
    set name
}]]
set west [concat clk_ring rst_ring_n $west]
if {[info exists west_pin_stretch]} {
    set start [expr {$store_y + $macro_halo}]
    place_row $west west $west_pin_layers $start [expr {$start + $west_pin_stretch}]
} else {
    place_row $west west $side_pin_layers $core_y0 [expr {$store_y - $macro_halo}]
}

# SOUTH EDGE
# Core clock at the centre with the core reset, scan inputs to the west of
# them and scan enable and outputs to the east.
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < 17} {incr chain} {
    lappend scan_inputs "scan_in\[$chain\]"
    lappend scan_outputs "scan_out\[$chain\]"
}
set south [concat $scan_inputs rst_core_n clk_core scan_en $scan_outputs]
set centre [expr {($core_x0 + $core_x1) / 2}]
set spacing 0.96
set start [expr {$centre - ([lsearch $south clk_core] + 0.5) * $spacing}]
place_row $south south $south_pin_layers $start [expr {$start + [llength $south] * $spacing}]

# CHECK
set missing [lmap term [$block getBTerms] {
    if {[$term getName] in $placed} continue
    $term getName
}]
if {[llength $missing]} {
    error "ports without a place: [lrange $missing 0 9]"
}
puts "pins: [llength $placed] placed, [llength $north] on the north edge"
