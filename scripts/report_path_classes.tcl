source [file join [file dirname [info script]] .. flow common.tcl]

# Setup paths of one stage by class: the failing endpoints, the worst slack
# and the endpoints within the near margin of each. A placed stage is timed
# on placement estimates with ideal clocks, a routed one on its SPEF with
# the built trees.
set stage $::env(REPORT_STAGE)
set near_margin 20.0
set window 1000.0                     ;# worst path of a class looked for up to this slack

if {[info exists ::env(REPORT_SPEF)]} {
    read_libraries SS
    read_technology
    read_def $flow_dir/$stage.def
    read_constraints_after_tree [list read_spef $::env(REPORT_SPEF)] $::env(FLOW_SDC)
} else {
    load_stage $stage
    read_sdc $::env(FLOW_SDC)
    set_wire_model
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    estimate_parasitics -placement
}

# CLASSES
# A path between clk and hclk is a crossing. Otherwise the first match wins,
# in this order. Patterns are on the start and end points' full names; a
# port has no hierarchy.
set classes {
    port         {start {^[a-z_]+(\[\d+\])?$}  end {^[a-z_]+(\[\d+\])?$}}
    pass_through {start {u_pass_through\.stage_a}  end {u_pass_through\.stage_b}}
    sram_read    {start {u_input_buffer\.|u_line_buffer\.}  end {}}
    prediction   {start {u_block_predictor\.}  end {u_block_predictor\.}}
    rate_control {start {u_rate\.}  end {u_rate\.|\.budget_q}}
    mode_qp      {start {mode|qp}  end {}}
    transform    {start {u_dequantizer\.|u_inverse_transform\.}  end {u_dequantizer\.|u_inverse_transform\.}}
    other        {start {.}  end {.}}
}

proc class_of {start end start_clock end_clock} {
    if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} {
        return crossing
    }
    foreach {name patterns} $::classes {
        set start_pattern [dict get $patterns start]
        set end_pattern [dict get $patterns end]
        set start_match [expr {$start_pattern ne "" && [regexp $start_pattern $start]}]
        set end_match [expr {$end_pattern ne "" && [regexp $end_pattern $end]}]
        if {$name in {port pass_through}} {
            set hit [expr {$name eq "port" ? ($start_match || $end_match) : ($start_match && $end_match)}]
        } else {
            set hit [expr {$start_match || $end_match}]
        }
        if {$hit} {
            return $name
        }
    }
    return other
}

foreach name [concat crossing [dict keys $classes]] {
    set failing($name) 0
    set near($name) 0
    set worst($name) ""
    set example($name) ""
}
set paths [find_timing_paths -path_delay max -slack_max $window -group_path_count 1000000 -endpoint_path_count 1]
foreach path $paths {
    set start [string map {\\ {}} [get_full_name [get_property $path startpoint]]]
    set end [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
    set slack [get_property $path slack]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    set class [class_of $start $end [expr {$start_clock eq "" ? "" : [get_name $start_clock]}] \
        [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]]
    if {$slack < $near_margin} {
        incr near($class)
    }
    if {$slack < 0} {
        incr failing($class)
    }
    if {$worst($class) eq "" || $slack < $worst($class)} {
        set worst($class) $slack
        set example($class) "$start -> $end"
    }
}

set report [open $flow_dir/reports/path_classes_$stage.rpt w]
puts $report [format "%-13s %8s %8s %10s  %s" class failing "<${near_margin}ps" worst_ps "worst path"]
foreach name [concat crossing [dict keys $classes]] {
    set shown [expr {$worst($name) eq "" ? "-" : [format %.1f $worst($name)]}]
    puts $report [format "%-13s %8d %8d %10s  %s" $name $failing($name) $near($name) $shown $example($name)]
}
close $report
puts [exec cat $flow_dir/reports/path_classes_$stage.rpt]
exit
