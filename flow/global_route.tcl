source [file join [file dirname [info script]] common.tcl]

load_stage_corners 10_clock_tree
set_wire_model
read_modes_after_tree {estimate_parasitics -placement}
set_dont_use [concat $dont_use_cells $clock_gate_dont_use]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
foreach {layers adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# FIRST ROUTE
global_route -verbose -congestion_report_file $flow_dir/reports/congestion_route.rpt
estimate_parasitics -global_routing
set before [slack_figures]

# REPAIR ON THE ROUTES
# Hold is left to the ECO on the extracted wires. On these estimates the
# port inputs read up to 30 ps less hold than on the extracted layout, and
# hold repair here padded them by as much.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose -report_file_name $flow_dir/reports/placement_global_route.rpt
global_route -end_incremental -verbose -congestion_report_file $flow_dir/reports/congestion_repair.rpt

# ANTENNAS
# The kit's LEF has no antenna rules, so the check is kept only to show that.
set antennas [check_antennas -report_file $flow_dir/reports/antennas_global_route.rpt]
if {$antennas > 0} {
    fail "$antennas antenna violations on the global routes, and the kit has no diode cell"
}

estimate_parasitics -global_routing
write_figures $flow_dir/reports/11_global_route.rpt [concat \
    [lmap line $before {string cat "first route  " $line}] \
    [lmap line [slack_figures] {string cat "after repair " $line}] \
    [list [cell_figures] "antenna violations $antennas"]]
report_design_area

save_stage 11_global_route
exit
