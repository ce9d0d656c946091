source [file join [file dirname [info script]] common.tcl]

load_stage_corners 13_fill
set_wire_model
read_modes_after_tree [list read_spef $flow_dir/13_fill.spef]
set_dont_use [concat $dont_use_cells $clock_gate_dont_use]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
foreach {layers adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# WHAT IS LEFT
proc misses {} {
    set count [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]]
    incr count [llength [find_timing_paths -path_delay min -slack_max $::eco_hold_margin -group_path_count 1000000 -endpoint_path_count 1]]
    foreach kind {-max_slew -max_capacitance -max_fanout} {
        incr count [regexp -all -line {VIOLATED} [with_output_to_variable report {report_check_types $kind -violators}]]
    }
    return $count
}

set before [slack_figures]
set left [misses]
puts "setup, hold (under the ECO margin), slew, load and fanout misses on the extracted wires: $left"
if {$left == 0} {
    write_figures $flow_dir/reports/14_eco.rpt [concat [list "nothing to repair"] $before [list [cell_figures]]]
    save_stage 14_eco
    exit
}

# ROUND
# Fill comes out, the repairs run on the extracted wires, and every net whose
# pins changed or moved loses its wires before the incremental routes.
remove_fillers
set pins_before [net_pins]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
set touched 0
dict for {name terms} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
        set net [[block] findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
}
puts "nets rerouted: $touched"
global_route -end_incremental -verbose -congestion_report_file $flow_dir/reports/congestion_eco.rpt
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $flow_dir/reports/route_drc_eco.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $flow_dir/reports/placement_eco.rpt

set violations [route_violations $flow_dir/reports/route_drc_eco.rpt]
extract_routed
write_figures $flow_dir/reports/14_eco.rpt [concat \
    [lmap line $before {string cat "before " $line}] \
    [lmap line [slack_figures] {string cat "after  " $line}] \
    [list "nets rerouted $touched" "router violations $violations" "misses left [misses]" [cell_figures]]]
if {$violations > 0} {
    fail "$violations violations left by the router after the ECO round"
}

save_stage 14_eco
exit
