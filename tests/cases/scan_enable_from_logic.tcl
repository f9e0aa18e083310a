# One scan flop takes its scan enable from its own data input.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set enable [$inst findITerm SE]
        $enable disconnect
        $enable connect [[$inst findITerm D] getNet]
        break
    }
}
