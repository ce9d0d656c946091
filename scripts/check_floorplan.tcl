source [file join [file dirname [info script]] .. flow common.tcl]

read_db $::env(CHECK_DB)

# On a routed layout the hold-buffer strips are gone and the chains are those
# that the clock tree stage cut, which check_chain_balance.py bounds.
set routed [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "routed"}]

set results {}
proc result {item faults detail} {
    if {[llength $faults] > 0} {
        lappend ::results [list $item FAIL [join [lrange $faults 0 4] "; "]]
    } else {
        lappend ::results [list $item PASS $detail]
    }
}

set core [[block] getCoreArea]
set die [[block] getDieArea]

# UTILIZATION AND OUTLINE
set faults {}
set property [odb::dbDoubleProperty_find [block] placement_start_utilization]
if {$property eq "NULL"} {
    lappend faults "the database holds no utilization from the start of placement"
    set utilization 0.0
} else {
    set utilization [$property getValue]
    if {abs($utilization - 100 * $target_utilization) > 0.5} {
        lappend faults [format "%.2f %% at the start of placement" $utilization]
    }
}
result utilization $faults [format "%.2f %% at the start of placement, target %.0f %%" $utilization [expr {100 * $target_utilization}]]

set faults {}
set aspect [expr {double([$die dy]) / [$die dx]}]
if {abs($aspect - $aspect_ratio) > 0.01} {
    lappend faults [format "die is %.3f:1" $aspect]
}
lassign $core_size frozen_width frozen_height
if {[$core dx] != [dbu $frozen_width] || [$core dy] != [dbu $frozen_height]} {
    lappend faults [format "core is %.3f x %.3f um, frozen at %.3f x %.3f" [microns [$core dx]] [microns [$core dy]] $frozen_width $frozen_height]
}
result outline $faults [format "die %.3f x %.3f um, %.3f:1, long sides east and west" [microns [$die dx]] [microns [$die dy]] $aspect]

# MACROS
set faults {}
set boxes {}
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
dict for {index decoder} [find_decoders] {
    foreach role {input_buffer line_buffer} {
        set inst [[block] findInst [dict get $decoder $role]]
        set box [$inst getBBox]
        set orient [expr {$index < 2 ? "R0" : "MY"}]
        if {[$inst getOrient] ne $orient} {
            lappend faults "decoder $index $role is [$inst getOrient], not $orient"
        }
        if {($index < 2) != ([$box xMax] <= $middle_x + [dbu 0.1])} {
            lappend faults "decoder $index $role is in the wrong column"
        }
        if {($index % 2 == 0) != ([$box yMin] >= $middle_y)} {
            lappend faults "decoder $index $role is in the wrong half"
        }
        if {![$inst isFixed]} {
            lappend faults "decoder $index $role is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
            lappend faults "decoder $index $role is outside the core"
        }
        foreach other $boxes {
            if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
                lappend faults "decoder $index $role overlaps another macro"
            }
        }
        lappend boxes $box
    }
}
result macros $faults "8 macros fixed in the core: decoders 0 and 1 west in R0, 2 and 3 east in MY"

# KEEP-OUTS
# No row comes within the halo of a macro, and each pin edge keeps its
# half-density strip until the legalizer runs.
set faults {}
set halo [expr {[dbu $macro_halo] - 1}]
foreach box $boxes {
    foreach row [[block] getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax]
            && [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
            lappend faults "row [$row getName] within the halo of a macro"
        }
    }
}
set strips 0
foreach blockage [[block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        incr strips
    }
}
if {$routed} {
    result keep-outs $faults "rows clear of a $macro_halo um halo around every macro; the hold-buffer strips end at detailed placement and are not checked here"
} else {
    if {$strips != [llength $boxes]} {
        lappend faults "$strips hold-buffer strips for [llength $boxes] macros"
    }
    result keep-outs $faults "rows clear of a $macro_halo um halo around every macro, one hold-buffer strip on each pin edge"
}

# PINS
set sides {}
foreach pattern {pt_out_* fm_*} {
    dict set sides $pattern north
}
foreach pattern {pt_in_* re_*} {
    dict set sides $pattern south
}
dict set sides so_* east
foreach pattern [concat $west_pins ${scan_in_port}* ${scan_out_port}*] {
    dict set sides $pattern west
}
set routing_layers {}
set level [[[ord::get_db_tech] findLayer $min_routing_layer] getRoutingLevel]
for {set top [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]} {$level <= $top} {incr level} {
    lappend routing_layers [[[ord::get_db_tech] findRoutingLayer $level] getName]
}
set faults {}
set pass_x {}
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set side ""
    dict for {pattern edge} $sides {
        if {[string match $pattern $name]} {
            set side $edge
        }
    }
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} {
        lappend faults "$name has no pin"
        continue
    }
    set box [lindex [$bpin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box yMax] == [$die yMax]} {
        set edge north
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
    } else {
        set edge inside
    }
    if {$edge ne $side} {
        lappend faults "$name is on the $edge edge, not $side"
    }
    if {$layer ni $routing_layers && $layer ne "M1"} {
        lappend faults "$name is on $layer"
    }
    if {[regexp {^(pt_in|pt_out)_data\[(\d+)\]$} $name -> bus bit]} {
        dict set pass_x $bus $bit [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set span [dbu $pass_through_span]
dict for {bus bits} $pass_x {
    set last ""
    foreach bit [lsort -integer [dict keys $bits]] {
        set x [dict get $bits $bit]
        if {$last ne "" && $x <= $last} {
            lappend faults "${bus}_data\[$bit\] breaks the bit order"
        }
        if {abs($x - $middle_x) > $span / 2} {
            lappend faults "${bus}_data\[$bit\] lies off the spine"
        }
        set last $x
    }
}
result pins $faults "every port on its edge and on [lindex $routing_layers 0] to [lindex $routing_layers end], pass-through data in bit order over the spine"

# ROUTING LAYERS
# Signals stay on M1 to M7; M8 and M9 carry only the supply mesh.
set faults {}
if {$max_routing_layer ne "M7"} {
    lappend faults "the flow routes signals up to $max_routing_layer"
}
set decoder [odb::dbWireDecoder]
set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            lappend faults "[$net getName] has wiring on [$layer getName]"
            break
        }
    }
}
foreach net {VDD VSS} {
    set layers {}
    foreach swire [[[block] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                dict set layers [[$wire getTechLayer] getName] 1
            }
        }
    }
    foreach layer {M8 M9} {
        if {![dict exists $layers $layer]} {
            lappend faults "$net has no $layer straps"
        }
    }
}
result layers $faults "signal routing $min_routing_layer to $max_routing_layer, supply mesh on M8 and M9"

# SCAN CHAINS
# Each chain is traced from its scan input through the shift inputs to its
# scan output, across any buffers that repair put in, and all chains together
# must hold every scan flop exactly once.
proc next_in_chain {net out_port} {
    set frontier [list $net]
    for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $out_port} {
                    return end
                }
            }
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return [$iterm getInst]
                }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    return ""
}

set faults {}
set lengths {}
set visited {}
set chain_count [expr {$scan_chains_main + $scan_chains_fabric}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[[block] findBTerm "$scan_in_port\[$chain\]"] getNet]
    set length 0
    set domains {}
    set last ""
    while {$net ne "NULL"} {
        set next [next_in_chain $net "$scan_out_port\[$chain\]"]
        if {$next eq "end"} {
            break
        }
        if {$next eq "" || [dict exists $visited $next]} {
            lappend faults "chain $chain breaks after $length flops"
            break
        }
        dict set visited $next 1
        dict set domains [clock_source [[$next findITerm CLK] getNet]] 1
        set last $next
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {[dict size $domains] > 1} {
        lappend faults "chain $chain mixes [dict keys $domains]"
    }
    if {$last ne "" && [regexp $synchronizer_first_stage [$last getName]]} {
        lappend faults "chain $chain ends on a synchronizer's first stage"
    }
    dict lappend lengths [lindex [dict keys $domains] 0] $length
    if {($chain == $fabric_chain) != ([dict keys $domains] eq $fabric_clock_port)} {
        lappend faults "chain $chain is on [dict keys $domains]"
    }
}
set scan_flops 0
foreach inst [[block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {[dict size $visited] != $scan_flops} {
    lappend faults "the chains hold [dict size $visited] of $scan_flops scan flops"
}
set summary {}
dict for {domain counts} $lengths {
    set counts [lsort -integer $counts]
    lappend summary "[llength $counts] on $domain ([lindex $counts 0] to [lindex $counts end] flops)"
    if {$domain eq $main_clock_port && [llength $counts] != $scan_chains_main} {
        lappend faults "[llength $counts] chains on $domain, not $scan_chains_main"
    }
    if {!$routed && $domain eq $main_clock_port && [lindex $counts end] - [lindex $counts 0] > 1} {
        lappend faults "chains on $domain are not balanced"
    }
}
result scan $faults "$chain_count chains: [join $summary {, }][expr {$routed ? {; balance left to check_chain_balance.py} : {}}]"

# SCAN ENABLE
# Every scan flop and every clock gate takes scan_en through buffers, or an
# even number of inverters, so that shift clocks and shifts every flop.
set faults {}
set reached {}
set frontier [list [[[block] findBTerm $scan_enable_port] getNet] 0]
while {[llength $frontier] > 0} {
    set next {}
    foreach {net inversions} $frontier {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet] [expr {$inversions + [string match INV* $master]}]
                    }
                }
            } elseif {$inversions % 2 == 0} {
                dict set reached [$inst getName]/[[$iterm getMTerm] getName] 1
            }
        }
    }
    set frontier $next
}
set gates 0
set flops 0
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        incr gates
        set kind "clock gate"
    } elseif {[string match SDF* $master]} {
        incr flops
        set kind "scan flop"
    } else {
        continue
    }
    if {![dict exists $reached [$inst getName]/SE]} {
        lappend faults "$kind [$inst getName] takes SE from [[[$inst findITerm SE] getNet] getName], not $scan_enable_port"
    }
}
if {[llength $faults] > 5} {
    set faults [linsert [lrange $faults 0 3] 0 "[llength $faults] cells miss $scan_enable_port"]
}
result scan_enable $faults "$scan_enable_port reaches the SE pins of $gates clock gates and $flops scan flops"

# VERDICT
set failed 0
foreach row $results {
    lassign $row item verdict detail
    puts [format "%-12s %-4s  %s" $item $verdict $detail]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
}
exit $failed
