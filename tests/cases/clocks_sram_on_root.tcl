# The first staging macro takes its clock straight from the clock port,
# ahead of the whole tree. Both nets lose their wires, so extraction
# leaves them without parasitics.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
        set clock [$inst findITerm clk]
        set old [$clock getNet]
        set root [[$block findBTerm clk_core] getNet]
        $old setDoNotTouch 0
        $clock disconnect
        $clock connect $root
        foreach net [list $old $root] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        break
    }
}
