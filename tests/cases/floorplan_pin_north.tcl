# A ring data pin moves from the west edge to the north edge.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
place_pin -pin_name {ring_in_data[0]} -layer M5 \
    -location [list [expr {[$die xMax] / double($dbu) - 3.0}] [expr {[$die yMax] / double($dbu) - 0.12}]]
