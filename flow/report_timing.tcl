source [file join [file dirname [info script]] common.tcl]

# One stage, one mode and one corner a session, as sign-off times them
set stage $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)
set mode [file rootname [file tail $::env(REPORT_SDC)]]
set name ${stage}_${mode}_[string tolower $corner]

load_stage $stage $corner
set_wire_model
if {[info exists ::env(REPORT_SPEF)]} {
    set annotate [list read_spef $::env(REPORT_SPEF)]
} else {
    set annotate {estimate_parasitics -placement}
}
read_constraints_after_tree $annotate $::env(REPORT_SDC)

set lines [lmap line [slack_figures] {regsub {^default} $line "$mode $corner"}]
foreach kind {slew capacitance fanout} {
    set count [regexp -all -line {VIOLATED} [with_output_to_variable report {report_check_types -max_$kind -violators}]]
    lappend lines "max $kind violations $count"
}
write_figures $flow_dir/reports/$name.rpt [concat $lines [clock_figures] [list [cell_figures]]]

set paths $flow_dir/reports/${name}_paths.rpt
report_checks -path_delay max -group_path_count $worst_paths -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count $worst_paths -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 >> $paths
report_clock_skew >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths
exit
