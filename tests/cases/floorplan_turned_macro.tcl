# The staging macro in the second column is mirrored in place, so its pins
# face the back of the next lane.
set columns {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
        lappend columns [list [[$inst getBBox] xMin] $inst]
    }
}
set inst [lindex [lsort -integer -index 0 $columns] 2 1]
set location [$inst getLocation]
$inst setPlacementStatus PLACED
$inst setOrient [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
$inst setLocation {*}$location
