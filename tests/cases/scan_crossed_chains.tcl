# Chains 3 and 4 swap their inputs at the tenth flop.
set block [ord::get_db_block]
set tenth {}
set file [open $::env(SCAN_CHAIN_LIST)]
while {[gets $file line] >= 0} {
    lassign [split $line "\t"] chain position flop
    if {$chain in {3 4} && $position == 10} {
        lappend tenth [[$block findInst $flop] findITerm SI]
    }
}
close $file
lassign $tenth first second
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
