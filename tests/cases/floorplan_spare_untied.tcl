# One input of a spare NAND gate is taken off its group's tie cell, and the
# other-value tie cell of revision bit 0, where a level has one, is moved
# 20 um away from its bit.
set block [ord::get_db_block]
set gate [$block findInst spare_3_nand0]
$gate setDoNotTouch 0
[[$gate findITerm A] getNet] setDoNotTouch 0
[$gate findITerm A] disconnect

set partner [$block findInst spare_revision_0]
if {$partner ne "NULL"} {
    $partner setDoNotTouch 0
    set location [$partner getLocation]
    $partner setLocation [expr {[lindex $location 0] + 20000}] [lindex $location 1]
}
