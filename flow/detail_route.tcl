source [file join [file dirname [info script]] common.tcl]

load_stage_corners 11_global_route
read_constraints_after_tree
set_wire_model
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers

# Pins stay reachable on M1, and no signal goes above the top layer.
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $flow_dir/reports/route_drc.rpt -verbose 1

set violations [route_violations $flow_dir/reports/route_drc.rpt]
write_figures $flow_dir/reports/12_detail_route.rpt [list "router violations $violations" [cell_figures]]
if {$violations > 0} {
    fail "$violations violations left by the router, see reports/route_drc.rpt"
}

save_stage 12_detail_route
exit
