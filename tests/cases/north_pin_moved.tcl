# A descriptor pin moves two M5 tracks to the east along the north edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bpin [lindex [[$block findBTerm {desc_data[5]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [[$box getTechLayer] getName]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu + 0.096}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
place_pin -pin_name {desc_data[5]} -layer $layer -location [list $x $y] \
    -pin_size [list [expr {[$box dx] / double($dbu)}] [expr {[$box dy] / double($dbu)}]]
