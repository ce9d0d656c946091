source [file join [file dirname [info script]] common.tcl]

load_stage_corners 9_detail_place
read_sdc $::env(FLOW_SDC)
set_wire_model
set_dont_use [concat $dont_use_cells $clock_gate_dont_use]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers

set die [[block] getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_top [$die yMin]
set spine_bottom [$die yMax]
set macros {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set spine_top [expr {max($spine_top, [[$inst getBBox] yMax])}]
        set spine_bottom [expr {min($spine_bottom, [[$inst getBBox] yMin])}]
    }
}

proc new_buffer {master name x y} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + [$box xCenter]}]
        set sum_y [expr {$sum_y + [$box yCenter]}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# SCAN ENABLE TREE
# Electrical repair left scan_en a chain of 16 levels that breaks the slew
# limit, so it is taken out and built again: leaves of at most
# scan_enable_leaf_loads pins by halving the sinks across their longer side,
# then levels of at most scan_enable_fanout buffers up to the port.
set scan_enable [[[block] findBTerm $scan_enable_port] getNet]
set sinks {}
set old_cells {}
set frontier [list $scan_enable 0]
while {[llength $frontier] > 0} {
    set next {}
    foreach {net inversions} $frontier {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                lappend old_cells $inst
                lappend next [[$inst findITerm Y] getNet] [expr {$inversions + [string match INV* $master]}]
            } elseif {[[$iterm getMTerm] getName] eq "SE" && $inversions % 2 == 0} {
                lappend sinks $iterm
            } else {
                fail "scan_en reaches [$inst getName]/[[$iterm getMTerm] getName] after $inversions inversions"
            }
        }
    }
    set frontier $next
}
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $scan_enable
}
foreach inst $old_cells {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

proc halve {iterms limit} {
    if {[llength $iterms] <= $limit} {
        return [list $iterms]
    }
    set points {}
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        lappend points [list [$box xCenter] [$box yCenter] $iterm]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [halve [lrange $sorted 0 [expr {$half - 1}]] $limit] [halve [lrange $sorted $half end] $limit]]
}

set level 0
set loads $sinks
set limit $scan_enable_leaf_loads
set master $scan_enable_leaf_buffer
while {[llength $loads] > 1} {
    set inputs {}
    set index 0
    foreach cluster [halve $loads $limit] {
        lassign [centroid $cluster] x y
        set name scan_enable_${level}_[incr index]
        set buffer [new_buffer $master ${name}_buffer $x $y]
        set net [odb::dbNet_create [block] $name]
        [$buffer findITerm Y] connect $net
        foreach iterm $cluster {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $scan_enable
        lappend inputs [$buffer findITerm A]
    }
    puts "scan_en level $level: [llength $inputs] buffers for [llength $loads] loads"
    set loads $inputs
    set limit $scan_enable_fanout
    set master $scan_enable_branch_buffer
    incr level
}
global_connect
detailed_placement

# MACRO CLOCK PINS
# Each macro's clock pin is the only load of its wrapper's gate. It is off
# the net while the trees are built, so that the gate is an ordinary sink of
# the register tree, and goes back on after.
set macro_clocks {}
foreach macro $macros {
    set found {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                lappend found [list $iterm $net]
            }
        }
    }
    if {[llength $found] != 1} {
        fail "[$macro getName] has [llength $found] pins behind a clock gate"
    }
    lappend macro_clocks {*}$found
}
foreach entry $macro_clocks {
    [lindex $entry 0] disconnect
}

# TRUNK
# The clk root sits in the mid-height channel at the die centre. It drives
# one branch buffer for each quadrant and for the strips north and south of
# the spine, each at the centre of the sinks that it takes from the port's
# net: registers, and the gates in front of the gated branches. The trunk
# is kept as built, and the builder balances everything below it.
set clock_net [[[block] findBTerm $main_clock_port] getNet]
set groups {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set box [[$iterm getInst] getBBox]
    if {[$box yCenter] > $spine_top} {
        set group north
    } elseif {[$box yCenter] < $spine_bottom} {
        set group south
    } else {
        set group [expr {[$box yCenter] < $centre_y ? "south" : "north"}][expr {[$box xCenter] < $centre_x ? "west" : "east"}]
    }
    dict lappend groups $group $iterm
}

set root [new_buffer $clock_root_buffer clock_root_buffer $centre_x $centre_y]
set root_net [odb::dbNet_create [block] clock_root]
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $root_net
set trunk [list clock_root_buffer]
dict for {group iterms} $groups {
    lassign [centroid $iterms] x y
    set branch [new_buffer $clock_branch_buffer clock_${group}_buffer $x $y]
    set net [odb::dbNet_create [block] clock_$group]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    [$branch findITerm A] connect $root_net
    [$branch findITerm Y] connect $net
    lappend trunk clock_${group}_buffer
    puts [format "clock branch %-10s %5d sinks at %7.2f %7.2f" $group [llength $iterms] [microns $x] [microns $y]]
}
global_connect
detailed_placement
set_dont_touch [get_cells $trunk]

# TREES
# Every gate's output gets its own balanced branch. hclk has its sinks in the
# west and gets a tree from its port.
clock_tree_synthesis -buf_list $clock_tree_buffers -root_buf $clock_branch_buffer -max_skew $clock_max_skew

foreach entry $macro_clocks {
    lassign $entry iterm net
    $iterm connect $net
}
read_modes_after_tree
estimate_parasitics -placement

# MACRO CLOCK LATENCY
# The builder times each macro's gate as a register pin, so the macro gets
# its clock one gate delay and a 25 fF load after the registers. Each such
# gate is moved up its own branch, onto the tree net that brings the macro
# pin nearest the registers' mean latency at the slow corner.
proc late_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc mean_register_latency {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set inst [[block] findInst [get_full_name [get_property $pin instance]]]
        if {[is_register $inst]} {
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}

set register_latency [mean_register_latency $main_clock_port]
set macro_report [open $flow_dir/reports/macro_clocks.rpt w]
puts $macro_report [format "registers of %s: mean latency %.1f ps at the slow corner" $main_clock_port $register_latency]
foreach entry $macro_clocks {
    lassign $entry iterm net
    set macro_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            set gate [$driver getInst]
        }
    }
    set gate_clock [$gate findITerm CLK]
    set lateness [expr {[late_arrival $macro_pin] - $register_latency}]
    set target [expr {[late_arrival "[$gate getName]/CLK"] - $lateness}]
    set best [$gate_clock getNet]
    set best_error [expr {abs($lateness)}]
    set candidate [$gate_clock getNet]
    while {1} {
        set source ""
        foreach load [$candidate getITerms] {
            if {[$load isOutputSignal] && [regexp {^BUF} [[[$load getInst] getMaster] getName]]} {
                set source [$load getInst]
            }
        }
        if {$source eq ""} {
            break
        }
        set candidate [[$source findITerm A] getNet]
        set error [expr {abs([late_arrival "[$source getName]/A"] - $target)}]
        if {$error < $best_error} {
            set best $candidate
            set best_error $error
        }
    }
    if {$best ne [$gate_clock getNet]} {
        $gate_clock disconnect
        $gate_clock connect $best
    }
    estimate_parasitics -placement
    puts $macro_report [format "%-60s %6.1f ps late, gate moved to %-28s now %6.1f ps" $macro_pin $lateness [$best getName] \
        [expr {[late_arrival $macro_pin] - $register_latency}]]
}
close $macro_report
puts [exec cat $flow_dir/reports/macro_clocks.rpt]

# SCAN ORDER
# A shift path between registers on different leaves of the tree pays the
# derates on their separate clock paths, and placement order left almost
# every neighbour so. Each chain keeps its flops, its first and its last,
# and takes the rest leaf by leaf, the leaves in the order that the chain
# first met them, so it still runs along its band. Ordering the leaves by
# the tree instead saved another 900 hold buffers for 30 mm more wire.
proc chain_next {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            return [chain_next [[[$iterm getInst] findITerm Y] getNet]]
        }
    }
    return ""
}

proc link_length {order} {
    set length 0
    foreach first [lrange $order 0 end-1] second [lrange $order 1 end] {
        lassign [$first getLocation] x0 y0
        lassign [$second getLocation] x1 y1
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

set listing [open $flow_dir/scan_chains_clock_tree.tsv w]
puts $listing "chain\tposition\tinstance"
set moved 0
set length_before 0
set length_after 0
set leaf_changes_before 0
set leaf_changes_after 0
for {set chain 0} {$chain < $scan_chains_main + $scan_chains_fabric} {incr chain} {
    set order {}
    set flop [chain_next [[[block] findBTerm "$scan_in_port\[$chain\]"] getNet]]
    while {$flop ne "" && [llength $order] < 100000} {
        lappend order $flop
        set flop [chain_next [[$flop findITerm QN] getNet]]
    }
    set groups {}
    foreach flop [lrange $order 1 end-1] {
        dict lappend groups [[$flop findITerm CLK] getNet] $flop
    }
    set new_order [list [lindex $order 0]]
    dict for {leaf flops} $groups {
        lappend new_order {*}$flops
    }
    lappend new_order [lindex $order end]
    foreach previous [lrange $new_order 0 end-1] flop [lrange $new_order 1 end] {
        set shift_in [$flop findITerm SI]
        set source [[$previous findITerm QN] getNet]
        if {[$shift_in getNet] ne $source} {
            $shift_in disconnect
            $shift_in connect $source
            incr moved
        }
    }
    foreach list [list $order $new_order] name {before after} {
        incr length_$name [link_length $list]
        foreach first [lrange $list 0 end-1] second [lrange $list 1 end] {
            if {[[$first findITerm CLK] getNet] ne [[$second findITerm CLK] getNet]} {
                incr leaf_changes_$name
            }
        }
    }
    set position 0
    foreach flop $new_order {
        puts $listing "$chain\t[incr position]\t[$flop getName]"
    }
}
close $listing
puts [format "scan order: %d shift inputs moved, leaf changes %d -> %d, chain wire %.0f -> %.0f um" \
    $moved $leaf_changes_before $leaf_changes_after [microns $length_before] [microns $length_after]]
estimate_parasitics -placement

# REPAIR
# Setup first, then hold, in both modes at both corners and with a small
# margin. The ECO round after routing takes what the extracted wires show.
report_clock_skew
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose -report_file_name $flow_dir/reports/placement_clock_tree.rpt

estimate_parasitics -placement
write_figures $flow_dir/reports/10_clock_tree.rpt [concat [slack_figures] [list [cell_figures]]]
report_design_area

save_stage 10_clock_tree
exit
