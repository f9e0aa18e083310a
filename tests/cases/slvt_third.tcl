# Every third cell that has a super-low Vt twin takes it.
set db [ord::get_db]
if {[$db findMaster INVx2_ASAP7_75t_SL] eq "NULL"} {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin]} continue
    set master [$db findMaster $twin]
    if {$master ne "NULL" && ![$inst isDoNotTouch] && [incr count] % 3 == 0} {
        $inst swapMaster $master
    }
}
