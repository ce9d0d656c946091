source [file join [file dirname [info script]] .. flow common.tcl]

# Worst setup and hold slack of each clock's endpoints in the functional
# mode, from a final DEF and SPEF, one corner a session
set corner $::env(REPORT_CORNER)
read_libraries $corner
read_technology
read_def $::env(REPORT_DEF)
read_constraints_after_tree [list read_spef $::env(REPORT_SPEF)] $::env(FLOW_SDC)

set lines {}
foreach clock {clk hclk} {
    foreach {check delay} {setup max hold min} {
        set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1 \
            -to [get_clocks $clock]] 0]
        if {$path eq ""} {
            fail "no $check path to $clock"
        }
        lappend lines [format "%-4s %-5s %-5s %8.1f ps  %s" $corner $clock $check [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
}
foreach pattern $::env(REPORT_ENDPOINTS) {
    foreach pin [get_pins -quiet $pattern] {
        foreach {check delay} {setup max hold min} {
            set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -through $pin -group_path_count 1 -endpoint_path_count 1] 0]
            lappend lines [format "%-4s %-5s %-5s %8.1f ps  %s" $corner pin $check [get_property $path slack] [get_full_name $pin]]
        }
    }
}
write_figures $::env(REPORT_FILE) $lines
exit
