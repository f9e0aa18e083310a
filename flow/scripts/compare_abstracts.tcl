lassign $argv frozen changed

# Outline, and each pin's direction and shapes by layer; obstructions aside.
proc abstract {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set found {}
    set pin ""
    set layer ""
    set in_obstruction 0
    foreach line [split $text \n] {
        set words [regexp -all -inline {\S+} [string map {; { }} $line]]
        switch -- [lindex $words 0] {
            SIZE {
                dict set found outline [lrange $words 1 3]
            }
            ORIGIN {
                dict set found origin [lrange $words 1 2]
            }
            PIN {
                set pin [lindex $words 1]
                dict set found pins $pin {}
            }
            DIRECTION {
                if {$pin ne ""} {
                    dict set found pins $pin direction [lindex $words 1]
                }
            }
            OBS {
                set in_obstruction 1
            }
            LAYER {
                set layer [lindex $words 1]
            }
            RECT {
                if {$pin ne "" && !$in_obstruction} {
                    set shapes [expr {[dict exists $found shapes $pin] ? [dict get $found shapes $pin] : [list]}]
                    lappend shapes "$layer [lrange $words 1 4]"
                    dict set found shapes $pin $shapes
                }
            }
            END {
                if {[lindex $words 1] eq $pin} {
                    set pin ""
                }
            }
        }
    }
    return $found
}

set before [abstract $frozen]
set after [abstract $changed]
set differences {}

foreach key {outline origin} {
    if {[dict exists $before $key] != [dict exists $after $key] ||
        ([dict exists $before $key] && [dict get $before $key] ne [dict get $after $key])} {
        lappend differences "$key: [expr {[dict exists $before $key] ? [dict get $before $key] : {none}}] became [expr {[dict exists $after $key] ? [dict get $after $key] : {none}}]"
    }
}

set pins [lsort -unique [concat [dict keys [dict get $before pins]] [dict keys [dict get $after pins]]]]
foreach pin $pins {
    if {![dict exists $before pins $pin]} {
        lappend differences "pin $pin is new"
        continue
    }
    if {![dict exists $after pins $pin]} {
        lappend differences "pin $pin is gone"
        continue
    }
    if {[dict get $before pins $pin] ne [dict get $after pins $pin]} {
        lappend differences "pin $pin: direction [dict get $before pins $pin] became [dict get $after pins $pin]"
    }
    set old {}
    set new {}
    if {[dict exists $before shapes $pin]} {
        set old [lsort [dict get $before shapes $pin]]
    }
    if {[dict exists $after shapes $pin]} {
        set new [lsort [dict get $after shapes $pin]]
    }
    if {$old ne $new} {
        lappend differences "pin $pin: {[join $old {, }]} became {[join $new {, }]}"
    }
}

puts "[llength $pins] pins compared, outline [dict get $before outline]"
foreach difference $differences {
    puts $difference
}
if {[llength $differences]} {
    puts "FAIL: [llength $differences] differences between $frozen and $changed"
    exit 1
}
puts "pass: the outline and every pin are unchanged"
