source [file join [file dirname [info script]] .. flow common.tcl]

set stage $::env(POWER_STAGE)
set saif $::env(POWER_SAIF)
set record $::env(POWER_REGISTERS)
set report_file $::env(POWER_REPORT)
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set clocks_built [expr {![string match *place* $stage] && ![string match {[0-8]_*} $stage]}]

# DESIGN AND ACTIVITY
# Typical corner, as sign-off's power figure. Placed stages estimate their
# wires; the routed one reads its extracted parasitics.
load_stage $stage TT
if {$spef ne ""} {
    set annotate [list read_spef $spef]
} else {
    set_wire_model
    set annotate {estimate_parasitics -placement}
}
if {$clocks_built} {
    read_constraints_after_tree $annotate
} else {
    read_sdc $::env(FLOW_SDC)
    uplevel #0 $annotate
}
# Each net's toggles and duty go on all of its pins, since the timer's own
# SAIF reader takes only the ports of a flat netlist.
set activity_nets 0
set activity_missing {}
proc activity {name activity duty} {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        lappend ::activity_missing $name
        return
    }
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] > 0} {
        set_power_activity -pins $pins -activity $activity -duty $duty -clock clk
    }
    set ports [get_ports -quiet $name]
    if {[llength $ports] > 0} {
        set_power_activity -input_ports $ports -activity $activity -duty $duty -clock clk
    }
    incr ::activity_nets
}
set activity_file $report_file.activity.tcl
exec python3 [file join [file dirname [info script]] saif_activity.py] $saif $activity_file
source $activity_file
file delete $activity_file
# A trial may read the activity of an earlier netlist of the same stage:
# its new nets then take activity propagated from their inputs.
if {[llength $activity_missing] > 0 && ![info exists ::env(POWER_TRIAL)]} {
    fail "[llength $activity_missing] nets of the activity are not in the design, such as [lrange $activity_missing 0 2]"
}
puts "activity: $activity_nets nets annotated, [llength $activity_missing] nets of the file not in the design"

report_activity_annotation

# ENABLE FLOPS
# A register with a load enable, as synthesis names it, and whether an
# inferred gate clocks it
set enable_flops {}
set gated_flops {}
set handle [open $record]
while {[gets $handle line] >= 0} {
    if {[string match #* $line]} {
        continue
    }
    lassign [split $line \t] source fate instance pin polarity detail
    if {[regexp {\$_(DFF|SDFF|SDFFC|ADFF|DFFSR|ALDFF)E_} $instance]} {
        set instance [string map {\\ {}} $instance]
        dict set enable_flops $instance 1
        if {[string match "behind the clock gate clockgate\$*" $detail]} {
            dict set gated_flops $instance 1
        }
    }
}
close $handle

# CLASSES
proc drives_register_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set master [[$load getInst] getMaster]
            if {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [$master getName]]} {
                return 1
            }
        }
    }
    return 0
}

# Repair buffers by the loads that their net reaches, through any further
# buffers: the pass-through bus, the ports, nets of high fanout, and the rest
proc net_class {inst} {
    set frontier [list $inst]
    set loads {}
    set ports {}
    for {set depth 0} {$depth < 24 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach driver $frontier {
            foreach iterm [$driver getITerms] {
                if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
                    continue
                }
                set net [$iterm getNet]
                foreach bterm [$net getBTerms] {
                    lappend ports [$bterm getName]
                }
                foreach load [$net getITerms] {
                    set sink [$load getInst]
                    if {$sink eq $driver || [$load getIoType] eq "OUTPUT"} {
                        continue
                    }
                    if {[regexp {^(rebuffer|split|load_slew|max_cap|wire|hold|input|output)} [$sink getName]]
                            && [regexp {^(BUF|INV|HB)} [[$sink getMaster] getName]]} {
                        lappend next $sink
                    } else {
                        lappend loads [$sink getName]
                    }
                }
            }
        }
        set frontier $next
    }
    foreach name [concat $ports $loads] {
        if {[string match pt_* $name] || [string match u_pass_through.* $name]} {
            return "repair buffers, pass-through bus"
        }
    }
    if {[llength $ports] > 0} {
        return "repair buffers, ports"
    }
    if {[llength $loads] > 9} {
        return "repair buffers, fanout"
    }
    return "repair buffers, timing"
}

proc classify {inst} {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        return "macros (Liberty)"
    }
    if {[string match ICG* $master]} {
        return [expr {[string match clockgate\$* $name] ? "clock gates, inferred" : "clock gates, RTL"}]
    }
    if {[regexp {^(DFF|SDF)} $master]} {
        if {[dict exists $::gated_flops $name]} {
            return "enable flops, gated"
        }
        if {[dict exists $::enable_flops $name]} {
            return "enable flops, every cycle"
        }
        return "other flops"
    }
    if {[string match clkbuf* $name]} {
        return [expr {[drives_register_clock $inst] ? "clock buffers, leaf" : "clock buffers, upper"}]
    }
    if {[string match scan_enable* $name]} {
        return "scan-enable tree"
    }
    if {[string match hold* $name]} {
        return "hold cells"
    }
    if {[regexp {^(input|output)[0-9]} $name]} {
        return "port buffers"
    }
    if {[regexp {^(rebuffer|split|load_slew|max_cap|wire)} $name]} {
        return [net_class $inst]
    }
    return "other logic"
}

# CLOCK TREE LEVELS
# Buffers and gates counted from the clock port down
proc clock_level {inst} {
    set level 0
    set current $inst
    while {$level < 32} {
        set input [$current findITerm A]
        if {$input eq "NULL"} {
            set input [$current findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set driver ""
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        incr level
        set current $driver
    }
    return [expr {$level + 1}]
}

# POWER BY INSTANCE
set instances [get_cells *]
set json_file $report_file.json
report_power -instances $instances -format json -digits 5 > $json_file
set power {}
set handle [open $json_file]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*"name": "(.*)",$} $line -> name]} {
        set name [string map {\\\\ \\} $name]
    } elseif {[regexp {^\s*"total": ([-+.0-9eE]+)} $line -> watts]} {
        dict set power $name $watts
    }
}
close $handle

set unmatched {}
set totals {}
set counts {}
set levels {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $power $name]} {
        lappend unmatched $name
        continue
    }
    set class [classify $inst]
    set watts [dict get $power $name]
    dict incr counts $class
    dict set totals $class [expr {[expr {[dict exists $totals $class] ? [dict get $totals $class] : 0.0}] + $watts}]
    if {[string match "clock buffers*" $class] || [string match "clock gates*" $class]} {
        set level [clock_level $inst]
        dict set levels $level [expr {[expr {[dict exists $levels $level] ? [dict get $levels $level] : 0.0}] + $watts}]
        dict incr levels_count $level
    }
}

if {[llength $unmatched] > 0} {
    fail "[llength $unmatched] cells have no power in the report, such as [lrange $unmatched 0 2]"
}

# MACRO ESTIMATES
# The specification's figures for the SRAMs at 1 GHz, added to their Liberty power
set estimates {fakeram_256x64 4.0e-3 fakeram7_128x64 2.5e-3}
set estimate 0.0
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $estimates $master]} {
        set estimate [expr {$estimate + [dict get $estimates $master]}]
    }
}

# REPORT
set report [open $report_file w]
puts $report "stage $stage, corner TT, activity [file tail $saif]"
puts $report [format "%-36s %8s %10s" class cells mW]
set cells_total 0.0
set macro_liberty 0.0
foreach class [lsort [dict keys $totals]] {
    set watts [dict get $totals $class]
    puts $report [format "%-36s %8d %10.3f" $class [dict get $counts $class] [expr {1e3 * $watts}]]
    if {$class eq "macros (Liberty)"} {
        set macro_liberty $watts
    } else {
        set cells_total [expr {$cells_total + $watts}]
    }
}
puts $report [format "%-36s %8s %10.3f" "standard cells" "" [expr {1e3 * $cells_total}]]
puts $report [format "%-36s %8s %10.3f" "macro estimates" "" [expr {1e3 * $estimate}]]
puts $report [format "%-36s %8s %10.3f" "total with macro estimates" "" \
    [expr {1e3 * ($cells_total + $macro_liberty + $estimate)}]]
puts $report ""
puts $report [format "%-36s %8s %10s" "clock tree level" cells mW]
foreach level [lsort -integer [dict keys $levels]] {
    puts $report [format "%-36s %8d %10.3f" $level [dict get $levels_count $level] [expr {1e3 * [dict get $levels $level]}]]
}
close $report
puts [exec cat $report_file]
file delete $json_file
exit
