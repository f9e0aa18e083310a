read_db $::env(CHECK_DATABASE)
read_lef $::env(CHECK_REFERENCE_ABSTRACT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc microns {value} {
    format %.3f [expr {$value / double($::dbu)}]
}

# NORTH PINS
# Each signal pin shape that touches the north edge, as layer, centre x, width and the
# distances of its two horizontal edges below the north edge. The list is
# kept in the order of the pins along the edge.
proc north_shapes {entries top} {
    set shapes {}
    foreach {name box} $entries {
        if {[$box yMax] != $top} continue
        set layer [[$box getTechLayer] getName]
        lappend shapes [list $name $layer [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
            [microns [expr {[$box xMax] - [$box xMin]}]] [microns [expr {$top - [$box yMin]}]] \
            [microns [expr {$top - [$box yMax]}]]]
    }
    lsort -real -index 2 $shapes
}

set reference [[ord::get_db] findMaster $::env(CHECK_REFERENCE_TOP)]
if {$reference eq "NULL"} {
    error "no cell $::env(CHECK_REFERENCE_TOP) in $::env(CHECK_REFERENCE_ABSTRACT)"
}
set entries {}
foreach mterm [$reference getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL"} {
                lappend entries [$mterm getName] $box
            }
        }
    }
}
set frozen [north_shapes $entries [$reference getHeight]]

set die [$block getDieArea]
set entries {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend entries [$bterm getName] $box
        }
    }
}
set level [north_shapes $entries [$die yMax]]

# COMPARISON
# Die origins differ, so x is compared as is and y as the distance from the
# north edge.
puts "info  [llength $frozen] north pin shapes in the frozen abstract, [llength $level] in the layout"
set index 0
set differences 0
foreach old $frozen new $level {
    if {$old ne $new} {
        if {$differences < 20} {
            puts "      at position $index: frozen {$old}, layout {$new}"
        }
        incr differences
    }
    incr index
}
if {$differences == 0 && [llength $frozen] > 0} {
    puts "ok    every north pin at its frozen x, layer, width, order and distance from the north edge"
} else {
    puts "FAIL  $differences north pin shapes differ from the frozen abstract"
    incr failures
}

puts "north edge: $failures failed"
if {$failures > 0} {
    exit 1
}
