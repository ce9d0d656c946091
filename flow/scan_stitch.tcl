source [file join [file dirname [info script]] common.tcl]

load_stage 6_global_place

# SCAN FLOPS BY CLOCK
set flops {}
foreach inst [[block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict lappend flops [clock_source [[$inst findITerm CLK] getNet]] $inst
    }
}
foreach domain [dict keys $flops] {
    if {$domain ni [list $main_clock_port $fabric_clock_port]} {
        fail "[llength [dict get $flops $domain]] flops are clocked from $domain"
    }
}

# CHAIN ORDER
# Chains start and end at their scan ports on the west edge. The main clock's
# flops are cut into bands of equal count from south to north, and each band
# is walked east along its lower half and back west along its upper half. The
# fabric clock's flops make one chain of their own.
proc walk {insts} {
    set by_y {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend by_y [list $x $y $inst]
    }
    set by_y [lsort -integer -index 1 $by_y]
    set half [expr {[llength $by_y] / 2}]
    set order {}
    foreach entry [lsort -integer -index 0 [lrange $by_y 0 [expr {$half - 1}]]] {
        lappend order [lindex $entry 2]
    }
    foreach entry [lsort -integer -decreasing -index 0 [lrange $by_y $half end]] {
        lappend order [lindex $entry 2]
    }
    return $order
}

set pairs {}
for {set i 0} {$i < $scan_chains_main + $scan_chains_fabric} {incr i} {
    if {$i != $fabric_chain} {
        lappend pairs [list [port_y "$scan_in_port\[$i\]"] $i]
    }
}
set pairs [lsort -integer -index 0 $pairs]
set fabric [dict get $flops $fabric_clock_port]
set chains [list $fabric_chain [walk $fabric]]

set main {}
foreach inst [dict get $flops $main_clock_port] {
    lappend main [list [lindex [$inst getLocation] 1] $inst]
}
set main [lsort -integer -index 0 $main]
set count [llength $main]
for {set band 0} {$band < $scan_chains_main} {incr band} {
    set first [expr {$band * $count / $scan_chains_main}]
    set last [expr {($band + 1) * $count / $scan_chains_main - 1}]
    set insts {}
    foreach entry [lrange $main $first $last] {
        lappend insts [lindex $entry 1]
    }
    lappend chains [lindex $pairs $band 1] [walk $insts]
}

# STITCH
# No chain may end on a synchronizer's first stage: such a flop is moved
# ahead of the last one that is not.
proc disconnect_output_port {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
    }
}

set report [open $flow_dir/reports/scan_chains.rpt w]
set listing [open $flow_dir/scan_chains.tsv w]
puts $listing "chain\tposition\tinstance"
foreach {chain order} $chains {
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [regexp $synchronizer_first_stage [[lindex $order $last] getName]]} {
        incr last -1
    }
    if {$last < [llength $order] - 1} {
        set tail [lrange $order [expr {$last + 1}] end]
        set order [concat [lrange $order 0 [expr {$last - 1}]] $tail [list [lindex $order $last]]]
    }
    if {[regexp $synchronizer_first_stage [[lindex $order end] getName]]} {
        fail "chain $chain can only end on a synchronizer's first stage"
    }

    set in_bterm [[block] findBTerm "$scan_in_port\[$chain\]"]
    set shift_net [$in_bterm getNet]
    if {$shift_net eq "NULL"} {
        set shift_net [odb::dbNet_create [block] "$scan_in_port\[$chain\]"]
        $in_bterm connect $shift_net
    }
    set position 0
    foreach inst $order {
        set shift_in [$inst findITerm SI]
        $shift_in disconnect
        $shift_in connect $shift_net
        set shift_net [[$inst findITerm QN] getNet]
        puts $listing "$chain\t[incr position]\t[$inst getName]"
    }
    set out_bterm [[block] findBTerm "$scan_out_port\[$chain\]"]
    disconnect_output_port $out_bterm
    $out_bterm connect $shift_net

    set domain [expr {[lindex $order 0] in $fabric ? $fabric_clock_port : $main_clock_port}]
    puts $report [format "chain %2d  %-5s %6d flops  first %s  last %s" $chain $domain [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $listing
close $report
puts [exec cat $flow_dir/reports/scan_chains.rpt]

save_stage 7_scan_stitch
exit
