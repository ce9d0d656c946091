source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan

proc net_of_port {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

proc pin_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

set scan_enable [net_of_port $scan_enable_port]

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the gates that it infers low. Each moves
# to scan_en, so that shift opens every gate and clocks every flop.
set gates_moved 0
foreach inst [[block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_enable} {
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr gates_moved
    }
}

# SWAP
# SDFH has only QN. DFFHQN keeps its polarity. A flop with Q gets an inverter
# in front of D, so the new QN still carries the old Q.
set swapped {}
set inverted 0
set counter 0
foreach inst [[block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z]+x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base suffix]
        || ![dict exists $scan_master_map $base]} {
        continue
    }
    set twin [[ord::get_db] findMaster [dict get $scan_master_map $base]$suffix]
    if {$twin eq "NULL"} {
        fail "no scan twin for $master_name"
    }
    set name [$inst getName]
    set output_pin [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]
    set data [pin_net $inst D]
    set clock [pin_net $inst CLK]
    set output [pin_net $inst $output_pin]
    set region [$inst getRegion]

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create [block] $twin $name]
    if {$region ne "NULL"} {
        $region addInst $flop
    }
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SE] connect $scan_enable
    if {$output_pin eq "Q"} {
        set inverter [odb::dbInst_create [block] [[ord::get_db] findMaster INVx1$suffix] scan_inverter_[incr counter]]
        set inverted_data [odb::dbNet_create [block] scan_inverted_$counter]
        [$inverter findITerm A] connect $data
        [$inverter findITerm Y] connect $inverted_data
        set data $inverted_data
        incr inverted
    }
    [$flop findITerm D] connect $data
    if {$output eq "NULL"} {
        set output [odb::dbNet_create [block] ${name}_unloaded]
    }
    [$flop findITerm QN] connect $output

    # shift input held on the flop's own output until the chains are stitched
    [$flop findITerm SI] connect $output
    dict incr swapped $master_name
}

# CHECK
set left {}
foreach inst [[block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        lappend left "[$inst getName] ($master_name)"
    }
}
if {[llength $left] > 0} {
    fail "[llength $left] storage cells have no scan twin, such as [lrange $left 0 4]"
}

set report [open $flow_dir/reports/scan_swap.rpt w]
dict for {master count} $swapped {
    puts $report [format "%-26s %6d" $master $count]
}
puts $report [format "%-26s %6d" "inverters for Q outputs" $inverted]
puts $report [format "%-26s %6d" "clock gates moved to $scan_enable_port" $gates_moved]
puts $report [format "%-26s %6d" "loads on $scan_enable_port" [llength [$scan_enable getITerms]]]
close $report
puts [exec cat $flow_dir/reports/scan_swap.rpt]

save_stage 2_scan_swap
exit
