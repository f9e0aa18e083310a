set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# SPARE GROUPS
# Where the design has spare cells, the image covers the die exactly and
# each group's outline, and each revision pair's, is written out in pixels
# to be drawn over it, with the spare cells that drive logic apart.
set block [ord::get_db_block]
set die [$block getDieArea]
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] match group]} {
        dict lappend groups $group [$inst getBBox]
    } elseif {[regexp {^spare_revision_} [$inst getName]]} {
        dict lappend groups [$inst getName] [$inst getBBox]
    }
}
set area {}
if {[dict size $groups]} {
    set dbu [$block getDbUnitsPerMicron]
    set area [list -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]]
    set scale [expr {$::env(IMAGE_WIDTH) / double([$die dx])}]
    set height [expr {round([$die dy] * $scale)}]
    set file [open $::env(IMAGE).draw w]
    dict for {group boxes} $groups {
        set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
        set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
        set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
        set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
        puts $file [format "rectangle %d,%d %d,%d" \
            [expr {round(($x0 - [$die xMin]) * $scale) - 3}] [expr {$height - round(($y1 - [$die yMin]) * $scale) - 3}] \
            [expr {round(($x1 - [$die xMin]) * $scale) + 3}] [expr {$height - round(($y0 - [$die yMin]) * $scale) + 3}]]
    }
    close $file

    set file [open $::env(IMAGE).used w]
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || [string match spare_*_tie [$inst getName]]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
                && ![string match "*flop" [$inst getName]]} {
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        set used 1
                    }
                }
            }
        }
        if {$used} {
            set box [$inst getBBox]
            puts $file [format "rectangle %d,%d %d,%d" \
                [expr {round(([$box xMin] - [$die xMin]) * $scale) - 2}] [expr {$height - round(([$box yMax] - [$die yMin]) * $scale) - 2}] \
                [expr {round(([$box xMax] - [$die xMin]) * $scale) + 2}] [expr {$height - round(([$box yMin] - [$die yMin]) * $scale) + 2}]]
        }
    }
    close $file

    # SRAM CLOCK GATES
    set file [open $::env(IMAGE).gates w]
    foreach inst [$block getInsts] {
        set output [$inst findITerm GCLK]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} {
                set box [$inst getBBox]
                puts $file [format "rectangle %d,%d %d,%d" \
                    [expr {round(([$box xMin] - [$die xMin]) * $scale) - 4}] [expr {$height - round(([$box yMax] - [$die yMin]) * $scale) - 4}] \
                    [expr {round(([$box xMax] - [$die xMin]) * $scale) + 4}] [expr {$height - round(([$box yMin] - [$die yMin]) * $scale) + 4}]]
                break
            }
        }
    }
    close $file
}

# Wires, fill, taps and names are left out, so that the macros, the lane
# channels and the pins stay readable at this size. Of the standard cells
# only the registers are drawn, which shows how the lanes' data registers
# gather at their macros.
save_image -width $::env(IMAGE_WIDTH) {*}$area \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Instances/Physical/Welltap false} \
    -display_option {Instances/Physical/Endcap false} \
    -display_option {Instances/StdCells/Combinational false} \
    -display_option {Misc/Instances/Names false} \
    $::env(IMAGE)
