source [file join [file dirname [info script]] common.tcl]

# One stage, one mode and one corner a session, as sign-off times them: from
# the stage's DEF and SPEF, in sign-off's timer (tools/README.rst).
set stage $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)
set mode [file rootname [file tail $::env(REPORT_SDC)]]
set name ${stage}_${mode}_[string tolower $corner]

read_libraries $corner
read_technology
read_def $flow_dir/$stage.def
read_constraints_after_tree [list read_spef $::env(REPORT_SPEF)] $::env(REPORT_SDC)

# WORST AND FAILING ENDPOINTS
set lines {}
foreach {check delay} {setup max hold min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
        set total [expr {$total + [get_property $path slack]}]
        incr failing
    }
    lappend lines [format "%s %s %-5s WNS %8.1f ps  TNS %10.1f ps  %6d failing ends" $mode $corner $check $worst $total $failing]
}
foreach kind {slew capacitance fanout} {
    set count [regexp -all -line {VIOLATED} [with_output_to_variable report {report_check_types -max_$kind -violators}]]
    lappend lines "max $kind violations $count"
}
# CLOCK ARRIVAL AT THE REGISTERS
foreach clock [all_clocks] {
    set latencies {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[is_register [sta::sta_to_db_inst [$pin instance]]]} {
            lappend latencies [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
        }
    }
    set latencies [lsort -real $latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    lappend lines [format "clock %-5s %6d registers, insertion delay %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
        [get_name $clock] [llength $latencies] [lindex $latencies 0] [lindex $latencies end] $mean \
        [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
}
write_figures $flow_dir/reports/$name.rpt [concat $lines [list [cell_figures]]]

set paths $flow_dir/reports/${name}_paths.rpt
report_checks -path_delay max -group_path_count $worst_paths -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count $worst_paths -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 >> $paths
report_clock_skew >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths
exit
