set block [ord::get_db_block]
set db [ord::get_db]

# SETTINGS
set scan_enable [[$block findBTerm scan_en] getNet]

# Synchronizer flops stay plain. Their first stage samples an asynchronous
# signal, so its capture is unknown in test anyway, and keeping the whole
# synchronizer off the chains leaves its structure exactly as in the RTL.
set synchronizers {}
set file [open $::env(SCAN_SYNCHRONIZERS)]
foreach line [split [read $file] "\n"] {
    set path [string trim $line]
    if {$path ne ""} {
        lappend synchronizers $path
    }
}
close $file

# FLOP SWAP
set swapped 0
set inverted 0
set kept {}
set usage [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF(H|L)(QN?)x([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> edge output size vt]} {
        if {[regexp {^DFFASR} $master_name]} {
            error "[$inst getName] ($master_name) has an asynchronous set or reset and no scan twin"
        }
        continue
    }

    set name [$inst getName]
    set plain_name [string map {\\ "" / .} $name]
    set in_synchronizer 0
    foreach path $synchronizers {
        if {[string first "$path." $plain_name] == 0} {
            set in_synchronizer 1
            break
        }
    }
    if {$in_synchronizer} {
        lappend kept $plain_name
        continue
    }

    set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "$name ($master_name) has no scan twin"
    }
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set result [[$inst findITerm $output] getNet]
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    [$scan_inst findITerm D] connect $data
    [$scan_inst findITerm CLK] connect $clock
    [$scan_inst findITerm SE] connect $scan_enable

    # The scan flops have QN only, so a flop with Q gets an inverter behind
    # it and keeps its stored value and its output net.
    if {$output eq "QN"} {
        [$scan_inst findITerm QN] connect $result
    } else {
        set inverted_net [odb::dbNet_create $block "scan_inverted_$inverted"]
        [$scan_inst findITerm QN] connect $inverted_net
        set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] "scan_inverter_$inverted"]
        [$inverter findITerm A] connect $inverted_net
        [$inverter findITerm Y] connect $result
        incr inverted
    }

    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $scan_inst setOrient $orient
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus PLACED
        if {$output ne "QN"} {
            $inverter setLocation {*}$location
            $inverter setPlacementStatus PLACED
        }
    }
    dict incr usage "$master_name [$scan_master getName]"
    incr swapped
}

# SUPPLIES
global_connect

# SUMMARY
dict for {pair count} $usage {
    puts "scan swap: [lindex $pair 0] -> [lindex $pair 1]: $count"
}
puts "scan swap: $swapped flops swapped, $inverted with an output inverter"
puts "scan swap: [llength $kept] synchronizer flops kept plain"
foreach name $kept {
    puts "scan swap:   $name"
}
