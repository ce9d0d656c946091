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

# CLOCK GATES AT THEIR SINKS
# The placer puts a gate between its enable logic and its registers. Where
# the level asks for it, each gate moves to the centre of its registers, so
# that the gated net, which switches with the clock, is short, and the
# enable, which switches seldom, takes the longer wire.
if {$clock_gates_at_sinks} {
    set moved 0
    foreach inst [[block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set sinks {}
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks $iterm
            }
        }
        if {[llength $sinks] == 0} {
            continue
        }
        lassign [centroid $sinks] x y
        set box [$inst getBBox]
        $inst setLocation [expr {round($x - [$box getDX] / 2)}] [expr {round($y - [$box getDY] / 2)}]
        incr moved
    }
    detailed_placement
    puts "clock gates moved to the centre of their registers: $moved"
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
set tree_options [list -buf_list $clock_tree_buffers -root_buf $clock_branch_buffer -max_skew $clock_max_skew]
if {$clock_sink_cluster_size ne ""} {
    lappend tree_options -sink_clustering_size $clock_sink_cluster_size
}
if {$clock_sink_cluster_diameter ne ""} {
    lappend tree_options -sink_clustering_max_diameter $clock_sink_cluster_diameter
}
if {$clock_sink_buffer ne ""} {
    lappend tree_options -sink_clustering_buffer $clock_sink_buffer
}
if {$clock_max_slew ne ""} {
    lappend tree_options -max_slew $clock_max_slew
}
clock_tree_synthesis {*}$tree_options

foreach entry $macro_clocks {
    lassign $entry iterm net
    $iterm connect $net
}
read_modes_after_tree {estimate_parasitics -placement}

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
# derates on their separate clock paths, and every scan hold buffer of the
# band order sat at such a change of leaf. The clk chains are therefore cut
# again from the tree: its leaves are walked depth first, nearest branch
# first, so that neighbouring leaves share all but their last levels, and
# the walk is cut into chains of equal length at leaf boundaries. Within a
# leaf the flops go nearest first. The hclk chain keeps its order.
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

proc leaf_changes {order} {
    set changes 0
    foreach first [lrange $order 0 end-1] second [lrange $order 1 end] {
        if {[[$first findITerm CLK] getNet] ne [[$second findITerm CLK] getNet]} {
            incr changes
        }
    }
    return $changes
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc distance {first second} {
    lassign $first x0 y0
    lassign $second x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Nearest first from the cursor, which moves along
proc nearest_first {insts cursor_name} {
    upvar $cursor_name cursor
    set order {}
    while {[llength $insts] > 0} {
        set best 0
        set best_distance ""
        set index 0
        foreach inst $insts {
            set gap [distance $cursor [location $inst]]
            if {$best_distance eq "" || $gap < $best_distance} {
                set best $index
                set best_distance $gap
            }
            incr index
        }
        set inst [lindex $insts $best]
        lappend order $inst
        set insts [lreplace $insts $best $best]
        set cursor [location $inst]
    }
    return $order
}

# The leaves below a clock net, each a list of its flops in chain order
proc tree_leaves {net cursor_name} {
    upvar $cursor_name cursor
    set flops {}
    set branches {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "CLK"} {
            lappend flops $inst
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
            lappend branches $inst [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            lappend branches $inst [[$inst findITerm Y] getNet]
        }
    }
    set leaves {}
    if {[llength $flops] > 0} {
        lappend leaves [nearest_first $flops cursor]
    }
    while {[llength $branches] > 0} {
        set best 0
        set best_distance ""
        foreach {driver branch} $branches {
            set gap [distance $cursor [location $driver]]
            if {$best_distance eq "" || $gap < $best_distance} {
                set best_distance $gap
                set best [lsearch -exact $branches $driver]
            }
        }
        set branch [lindex $branches [expr {$best + 1}]]
        set branches [lreplace $branches $best [expr {$best + 1}]]
        lappend leaves {*}[tree_leaves $branch cursor]
    }
    return $leaves
}

# Present chains, each from its scan_in port: the net that feeds the first
# flop and the flops in order
set old_chains {}
for {set chain 0} {$chain < $scan_chains_main + $scan_chains_fabric} {incr chain} {
    set head [[[block] findBTerm "$scan_in_port\[$chain\]"] getNet]
    set flop [chain_next $head]
    if {$flop eq ""} {
        fail "scan chain $chain has no flop after its scan_in port"
    }
    set head [[$flop findITerm SI] getNet]
    set order {}
    while {$flop ne "" && [llength $order] < 100000} {
        lappend order $flop
        set flop [chain_next [[$flop findITerm QN] getNet]]
    }
    dict set old_chains $chain [list head $head order $order]
}

# The connection that carries a chain's last flop out to its scan_out port:
# the port itself or the first buffer in front of it
proc port_feed {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
            if {[port_feed [[$inst findITerm Y] getNet] $port] ne ""} {
                return $iterm
            }
        }
    }
    return ""
}

set main_flops {}
set main_ports {}
set length_before 0
set leaf_changes_before 0
dict for {chain entry} $old_chains {
    set order [dict get $entry order]
    incr length_before [link_length $order]
    incr leaf_changes_before [leaf_changes $order]
    set feed [port_feed [[[lindex $order end] findITerm QN] getNet] "$scan_out_port\[$chain\]"]
    if {$feed eq ""} {
        fail "no path from the last flop of scan chain $chain to its scan_out port"
    }
    dict set old_chains $chain feed $feed
    if {$chain != $fabric_chain} {
        lappend main_flops {*}$order
        lappend main_ports [list [port_y "$scan_in_port\[$chain\]"] $chain]
    }
}

# Tree walk from the west end of the south edge
set die [[block] getDieArea]
set cursor [list [$die xMin] [$die yMin]]
set leaves [tree_leaves [[[block] findBTerm $main_clock_port] getNet] cursor]
set walked [concat {*}$leaves]
if {[lsort $walked] ne [lsort $main_flops]} {
    fail "the clk tree reaches [llength $walked] scan flops and the clk chains hold [llength $main_flops]"
}

# Cuts at the leaf boundaries nearest to equal shares
set count [llength $walked]
set chains_walked {}
set current {}
set band 1
foreach leaf $leaves {
    set target [expr {$band * $count / double($scan_chains_main)}]
    set done [expr {[llength $chains_walked] == 0 ? 0 : [llength [concat {*}$chains_walked]]}]
    set filled [expr {$done + [llength $current]}]
    if {$band < $scan_chains_main && [llength $current] > 0 \
            && abs($filled - $target) <= abs($filled + [llength $leaf] - $target)} {
        lappend chains_walked $current
        set current {}
        incr band
    }
    lappend current {*}$leaf
}
lappend chains_walked $current
if {[llength $chains_walked] != $scan_chains_main} {
    fail "the tree walk gave [llength $chains_walked] clk chains, not $scan_chains_main"
}

# Ports by height, chains by the height of their flops' centre
set ranked {}
set index 0
foreach order $chains_walked {
    set sum 0.0
    foreach flop $order {
        set sum [expr {$sum + [lindex [location $flop] 1]}]
    }
    lappend ranked [list [expr {$sum / [llength $order]}] $index]
    incr index
}
set new_chains [list $fabric_chain [dict get $old_chains $fabric_chain order]]
foreach chain_rank [lsort -real -index 0 $ranked] port_rank [lsort -integer -index 0 $main_ports] {
    lappend new_chains [lindex $port_rank 1] [lindex $chains_walked [lindex $chain_rank 1]]
}

# STITCH AGAIN
# No chain may end on a synchronizer's first stage: such a flop goes one
# place earlier.
set old_sources {}
set length_after 0
set leaf_changes_after 0
set report [open $flow_dir/reports/scan_chains_clock_tree.rpt w]
set listing [open $flow_dir/scan_chains_clock_tree.tsv w]
puts $listing "chain\tposition\tinstance"
foreach {chain order} $new_chains {
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [regexp $synchronizer_first_stage [[lindex $order $last] getName]]} {
        set order [lreplace $order [expr {$last - 1}] $last [lindex $order $last] [lindex $order [expr {$last - 1}]]]
        incr last -1
    }
    if {[regexp $synchronizer_first_stage [[lindex $order end] getName]]} {
        fail "chain $chain can only end on a synchronizer's first stage"
    }
    set source [dict get $old_chains $chain head]
    set position 0
    foreach flop $order {
        set shift_in [$flop findITerm SI]
        if {[$shift_in getNet] ne $source} {
            lappend old_sources [$shift_in getNet]
            $shift_in disconnect
            $shift_in connect $source
        }
        set source [[$flop findITerm QN] getNet]
        puts $listing "$chain\t[incr position]\t[$flop getName]"
    }
    set feed [dict get $old_chains $chain feed]
    if {[$feed getNet] ne $source} {
        lappend old_sources [$feed getNet]
        $feed disconnect
        $feed connect $source
    }
    incr length_after [link_length $order]
    incr leaf_changes_after [leaf_changes $order]
    puts $report [format "chain %2d  %-5s %6d flops  first %s  last %s" $chain \
        [expr {$chain == $fabric_chain ? $fabric_clock_port : $main_clock_port}] [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $listing
close $report

# Buffers that fed only old shift inputs now drive nothing
set removed 0
foreach net [lsort -unique $old_sources] {
    while {[llength [$net getBTerms]] == 0 && [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            break
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
}
puts [exec cat $flow_dir/reports/scan_chains_clock_tree.rpt]
puts [format "scan order: %d leaves, leaf changes %d -> %d, chain wire %.0f -> %.0f um, %d idle buffers removed" \
    [llength $leaves] $leaf_changes_before $leaf_changes_after [microns $length_before] [microns $length_after] $removed]
global_connect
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
