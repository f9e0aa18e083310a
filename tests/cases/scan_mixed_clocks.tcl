# The fifth flop of chain 0 is moved onto the ring clock.
set block [ord::get_db_block]
set file [open $::env(SCAN_CHAIN_LIST)]
while {[gets $file line] >= 0} {
    lassign [split $line "\t"] chain position flop
    if {$chain eq "0" && $position == 5} {
        set clock [[$block findInst $flop] findITerm CLK]
    }
}
close $file
$clock disconnect
$clock connect [[$block findBTerm clk_ring] getNet]
