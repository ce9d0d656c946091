source [file join [file dirname [info script]] .. flow common.tcl]

load_stage_corners 20_change
set_wire_model
read_modes_after_tree
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers

# INCREMENTAL ROUTE
# Only the nets that the change stage listed lose their wires. Each is
# reconnected at one pin inside the incremental session, which is how the
# global router learns that the net needs a new route; every other net keeps
# its guides and wires.
set changed [split [string trim [read [open $flow_dir/changed_nets.txt]]] \n]
global_route -start_incremental
foreach name $changed {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        fail "changed net $name is not in the layout"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
    }
}
global_route -end_incremental -verbose -congestion_report_file $flow_dir/reports/congestion_change.rpt
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $flow_dir/reports/route_drc_change.rpt -verbose 1

set violations [route_violations $flow_dir/reports/route_drc_change.rpt]
write_figures $flow_dir/reports/21_route.rpt [list "nets changed [llength $changed]" "router violations $violations" [cell_figures]]
if {$violations > 0} {
    fail "$violations violations left by the router after the change"
}

# The fill stage of the base flow reads the routed database by this name.
save_stage 12_detail_route
exit
