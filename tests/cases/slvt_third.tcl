# Every third cell that has a super-low Vt twin takes it.
set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin]} continue
    set master [$db findMaster $twin]
    if {$master ne "NULL" && [incr count] % 3 == 0} {
        $inst swapMaster $master
    }
}
