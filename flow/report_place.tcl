source [file join [file dirname [info script]] common.tcl]

load_stage 9_detail_place
read_sdc $::env(FLOW_SDC)
set_wire_model
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# SLACK
set report $flow_dir/reports/timing_place.rpt
report_wns > $report
report_tns >> $report
report_wns -min >> $report
report_tns -min >> $report

# WORST PATHS BY UNIT
# The unit of a path end is its instance path without the register's own name.
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {![string match */* $name]} {
        return "port $name"
    }
    set inst [file dirname $name]
    if {![regexp {^(.*)[./][^./]*$} $inst -> unit]} {
        set unit top
    }
    return [string map {\\ {}} $unit]
}

set rows {}
foreach path [find_timing_paths -path_delay max -group_path_count $worst_paths -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    lappend rows [list [get_property $path slack] [unit_of $start] [unit_of $end] [get_full_name $end]]
}
set table [open $flow_dir/reports/worst_paths.rpt w]
puts $table [format "%9s  %-40s %-40s %s" slack_ps "start unit" "end unit" endpoint]
foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$worst_paths - 1}]] {
    puts $table [format "%9.1f  %-40s %-40s %s" {*}$row]
}
close $table
report_checks -path_delay max -group_path_count $worst_paths -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 >> $report

# CONGESTION
global_route -verbose -allow_congestion -congestion_report_file $flow_dir/reports/congestion.rpt

puts [exec cat $flow_dir/reports/worst_paths.rpt]
puts [exec head -n 8 $report]
exit
