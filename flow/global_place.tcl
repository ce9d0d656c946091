source [file join [file dirname [info script]] common.tcl]

load_stage 5_bitslice
read_sdc $::env(FLOW_SDC)
set_wire_model
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# The utilization that placement starts from is kept in the database for the floorplan check.
set used 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [[block] getCoreArea]
set start_utilization [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
odb::dbDoubleProperty_create [block] placement_start_utilization $start_utilization
puts [format "utilization at the start of placement: %.2f %%" $start_utilization]

# INITIAL PLACEMENT
global_placement -skip_nesterov_place -density $place_density \
    -pad_left $place_pad_left -pad_right $place_pad_right

# DECODER GUIDES
# The placer closes any region to cells outside it, so a decoder's quadrant
# guides it only as a start: its named cells that the initial placement left
# elsewhere are moved into the quadrant before the main placement.
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
dict for {index decoder} [find_decoders] {
    set prefix [dict get $decoder prefix]
    set macro [[block] findInst [dict get $decoder line_buffer]]
    set box [$macro getBBox]
    set x0 [expr {$index < 2 ? [$core xMin] : [$box xMax]}]
    set x1 [expr {$index < 2 ? [$box xMin] : [$core xMax]}]
    set y0 [expr {$index % 2 == 0 ? $centre_y : [$core yMin]}]
    set y1 [expr {$index % 2 == 0 ? [$core yMax] : $centre_y}]
    set moved 0
    set members 0
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"
            || ![string equal -length [string length $prefix] $prefix [$inst getName]]} {
            continue
        }
        incr members
        lassign [$inst getLocation] x y
        set guided_x [expr {min(max($x, $x0), $x1 - [[$inst getMaster] getWidth])}]
        set guided_y [expr {min(max($y, $y0), $y1 - [[$inst getMaster] getHeight])}]
        if {$guided_x != $x || $guided_y != $y} {
            $inst setLocation $guided_x $guided_y
            incr moved
        }
    }
    puts "decoder $index: $moved of $members named cells moved into the quadrant"
}

# MAIN PLACEMENT
global_placement -skip_initial_place -timing_driven -routability_driven -density $place_density \
    -pad_left $place_pad_left -pad_right $place_pad_right

save_stage 6_global_place
exit
