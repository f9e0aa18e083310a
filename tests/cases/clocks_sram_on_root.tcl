# The first staging macro takes its clock straight from the clock port,
# ahead of the whole tree.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
        set clock [$inst findITerm clk]
        $clock disconnect
        $clock connect [[$block findBTerm clk_core] getNet]
        break
    }
}
