# One staging macro is mirrored in place, so its pins face the lane behind it.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
        set location [$inst getLocation]
        $inst setPlacementStatus PLACED
        $inst setOrient [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
        $inst setLocation {*}$location
        break
    }
}
