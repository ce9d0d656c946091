source [file join [file dirname [info script]] common.tcl]

read_technology
read_libraries SS
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)
suppress_message PPL 70

# AREA AT THE START OF PLACEMENT
# The outline is sized on the area that placement will start from, so each
# flop counts at the size of its scan twin.
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^([A-Za-z]+x[0-9]+)(_ASAP7_.*)$} [$master getName] -> base suffix]
        && [dict exists $scan_master_map $base]} {
        set twin [[ord::get_db] findMaster [dict get $scan_master_map $base]$suffix]
        set twin_area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
        set scan_area [expr {$scan_area + $twin_area - $area}]
    }
}
if {$macro_count != 8} {
    fail "expected 8 macros in the netlist, found $macro_count"
}

foreach library [[ord::get_db] getLibs] {
    if {[set site [$library findSite $site_name]] ne "NULL"} {
        break
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set tap_master_db [[ord::get_db] findMaster $tap_master]
set tap_area [expr {[microns [$tap_master_db getWidth]] * $row_height}]

# The core was sized at RTL freeze to the target utilization and is not resized since
lassign $core_size core_width core_height
set rows [expr {round($core_height / $row_height)}]
# end caps at the core edges and on both sides of the spine, taps staggered row by row
set taps_per_row [expr {4 + $core_width / (4.0 * $tap_distance)}]
set tap_area_estimate [expr {$rows * $taps_per_row * $tap_area}]
set placed_area [expr {$cell_area + $scan_area + $tap_area_estimate + $macro_area}]
lassign $core_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# MACRO SPINE
set decoders [find_decoders]

set input_buffer_master_db [[ord::get_db] findMaster $input_buffer_master]
set line_buffer_master_db [[ord::get_db] findMaster $line_buffer_master]
set macro_width [microns [$line_buffer_master_db getWidth]]
set input_buffer_height [microns [$input_buffer_master_db getHeight]]
set line_buffer_height [microns [$line_buffer_master_db getHeight]]

set centre_x [expr {$die_width / 2.0}]
set centre_y [expr {$die_height / 2.0}]
set west_x [snap [expr {$centre_x - $macro_width}] $margin_x $site_width down]
set east_x [snap [expr {$west_x + $macro_width + $macro_spacing}] $margin_x $site_width up]

# Macro origins lie on rows and put the M4 pins on M4 tracks, which holds
# on a lattice of macro_grid that starts at the first row doing both.
set m4_pitch [microns [[[ord::get_db_tech] findLayer M4] getPitch]]
set lattice $margin_y
while {abs($lattice / $m4_pitch - round($lattice / $m4_pitch)) > 1e-6} {
    set lattice [expr {$lattice + $row_height}]
}

# Of the lattice places that leave the channel open, take the one whose
# channel centre is nearest the die centre.
set best ""
set first_north [snap [expr {$centre_y + $channel_height / 2.0}] $lattice $macro_grid down]
set first_south [snap [expr {$centre_y - $channel_height / 2.0 - $line_buffer_height}] $lattice $macro_grid down]
for {set i -1} {$i <= 2} {incr i} {
    for {set j -2} {$j <= 1} {incr j} {
        set north [expr {$first_north + $i * $macro_grid}]
        set south [expr {$first_south + $j * $macro_grid}]
        set gap [expr {$north - $south - $line_buffer_height}]
        if {$gap < $channel_height - 1e-6} {
            continue
        }
        set score [expr {abs(($north + $south + $line_buffer_height) / 2.0 - $centre_y) + $gap}]
        if {$best eq "" || $score < $best} {
            set best $score
            set north_line_y $north
            set south_line_y $south
        }
    }
}
set north_input_y [snap [expr {$north_line_y + $line_buffer_height + $macro_spacing}] $lattice $macro_grid up]
set south_input_y [snap [expr {$south_line_y - $input_buffer_height - $macro_spacing}] $lattice $macro_grid down]

# decoders 0 and 1 west (R0, pins west), 2 and 3 east (MY, pins east); even ones north
set macro_sites {}
dict for {index decoder} $decoders {
    set x [expr {$index < 2 ? $west_x : $east_x}]
    set orientation [expr {$index < 2 ? "R0" : "MY"}]
    if {$index % 2 == 0} {
        set input_y $north_input_y
        set line_y $north_line_y
    } else {
        set input_y $south_input_y
        set line_y $south_line_y
    }
    place_macro -macro_name [dict get $decoder input_buffer] -location [list $x $input_y] -orientation $orientation -exact
    place_macro -macro_name [dict get $decoder line_buffer] -location [list $x $line_y] -orientation $orientation -exact
    lappend macro_sites [dict get $decoder input_buffer] [list $x $input_y $orientation]
    lappend macro_sites [dict get $decoder line_buffer] [list $x $line_y $orientation]
}

# MACRO CHECKS
set core_box [[block] getCoreArea]
set macro_boxes {}
foreach {name where} $macro_sites {
    set inst [[block] findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    lassign $where x y orientation
    if {[$inst getOrient] ne $orientation} {
        fail "$name is [$inst getOrient], not $orientation"
    }
    if {abs([microns [$box xMin]] - $x) > 1e-6 || abs([microns [$box yMin]] - $y) > 1e-6} {
        fail "$name moved from $x $y"
    }
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin]
        || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        fail "$name is not inside the core"
    }
    set x_sites [expr {([$box xMin] - [$core_box xMin]) / double([$site getWidth])}]
    set y_rows [expr {([$box yMin] - [$core_box yMin]) / double([$site getHeight])}]
    if {abs($x_sites - round($x_sites)) > 1e-6 || abs($y_rows - round($y_rows)) > 1e-6} {
        fail "$name is off the placement grid"
    }
    foreach other $macro_boxes {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
            && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            fail "$name overlaps another macro"
        }
    }
    lappend macro_boxes $box
}

# HOLD-BUFFER ROOM
# The taps stage cuts the rows a halo short of every macro. Beyond the halo,
# along the pin edge, a half-density strip leaves room for about five hold
# buffers an input.
foreach box $macro_boxes {
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    if {$x0 < $centre_x - 1.0} {
        set strip [list [expr {$x0 - $macro_halo - $hold_room_width}] $y0 [expr {$x0 - $macro_halo}] $y1]
    } else {
        set strip [list [expr {$x1 + $macro_halo}] $y0 [expr {$x1 + $macro_halo + $hold_room_width}] $y1]
    }
    create_blockage -region $strip -max_density $hold_room_density
}

# PINS
# Pins of one group are spread evenly over their stretch of the edge and put
# on the nearest free track of their layer, layers taken in turn.
proc place_edge_pins {ports edge from to layers} {
    set count [llength $ports]
    if {$count == 0} {
        return
    }
    set pitch [expr {($to - $from) / double($count)}]
    set die [[block] getDieArea]
    set used {}
    for {set i 0} {$i < $count} {incr i} {
        set layer_name [lindex $layers [expr {$i % [llength $layers]}]]
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set grid [[block] findTrackGrid $layer]
        set along [dbu [expr {$from + ($i + 0.5) * $pitch}]]
        set tracks [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
        set best ""
        foreach track $tracks {
            if {[dict exists $used $layer_name,$track]} {
                continue
            }
            if {$best eq "" || abs($track - $along) < abs($best - $along)} {
                set best $track
            }
        }
        dict set used $layer_name,$best 1
        switch $edge {
            north {set location [list [microns $best] [microns [$die yMax]]]}
            south {set location [list [microns $best] 0]}
            east {set location [list [microns [$die xMax]] [microns $best]]}
            west {set location [list 0 [microns $best]]}
        }
        place_pin -pin_name [lindex $ports $i] -layer $layer_name -location $location -force_to_die_boundary
    }
}

# Ports of each pattern in turn, bus by bus, each bus from bit 0 up
proc ordered_ports {patterns} {
    set ports {}
    foreach pattern $patterns {
        set keyed {}
        foreach bterm [[block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && $name ni $ports} {
                if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
                    set base $name
                    set bit 0
                }
                lappend keyed [list $base $bit $name]
            }
        }
        foreach entry [lsort -index 0 [lsort -integer -index 1 $keyed]] {
            lappend ports [lindex $entry 2]
        }
    }
    return $ports
}

set pass_from [expr {$centre_x - $pass_through_span / 2.0}]
set pass_to [expr {$centre_x + $pass_through_span / 2.0}]
set edge_clearance 2.0

# north: frame-memory port either side of the pass-through exit
set patterns {}
foreach field $pass_through_fields {
    lappend patterns pt_out_${field}*
}
place_edge_pins [ordered_ports $patterns] north $pass_from $pass_to $vertical_pin_layers
set fetch_ports [ordered_ports $north_pins]
set half [expr {[llength $fetch_ports] / 2}]
place_edge_pins [lrange $fetch_ports 0 [expr {$half - 1}]] north $edge_clearance [expr {$pass_from - $edge_clearance}] $vertical_pin_layers
place_edge_pins [lrange $fetch_ports $half end] north [expr {$pass_to + $edge_clearance}] [expr {$die_width - $edge_clearance}] $vertical_pin_layers

# south: pass-through entry under the spine, re-encoder to the east of it
set patterns {}
foreach field $pass_through_fields {
    lappend patterns pt_in_${field}*
}
place_edge_pins [ordered_ports $patterns] south $pass_from $pass_to $vertical_pin_layers
place_edge_pins [ordered_ports $south_east_pins] south [expr {$pass_to + $edge_clearance}] [expr {$die_width - $edge_clearance}] $vertical_pin_layers

# east: scanout at mid-height
set ports [ordered_ports $east_pins]
set half_span [expr {[llength $ports] * $edge_pin_spacing / 2.0}]
place_edge_pins $ports east [expr {$centre_y - $half_span}] [expr {$centre_y + $half_span}] $horizontal_pin_layers

# west: clocks, resets and the AHB slave at mid-height on the lower layer,
# with the clock in the middle, and the scan ports along the whole edge above
set ports [ordered_ports $west_pins]
set clock_index [lsearch -exact $ports $main_clock_port]
set ports [lreplace $ports $clock_index $clock_index]
set ports [linsert $ports [expr {[llength $ports] / 2}] $main_clock_port]
set half_span [expr {[llength $ports] * $edge_pin_spacing / 2.0}]
place_edge_pins $ports west [expr {$centre_y - $half_span}] [expr {$centre_y + $half_span}] [lindex $horizontal_pin_layers 0]

# the fabric chain's pair goes to mid-height beside the AHB slave
set main_pairs {}
foreach in_port [ordered_ports ${scan_in_port}*] out_port [ordered_ports ${scan_out_port}*] {
    if {$in_port eq "$scan_in_port\[$fabric_chain\]"} {
        set fabric_pair [list $in_port $out_port]
    } else {
        lappend main_pairs $in_port $out_port
    }
}
set middle [expr {[llength $main_pairs] / 4 * 2}]
set scan_ports [concat [lrange $main_pairs 0 [expr {$middle - 1}]] $fabric_pair [lrange $main_pairs $middle end]]
place_edge_pins $scan_ports west $edge_clearance [expr {$die_height - $edge_clearance}] [lindex $horizontal_pin_layers 1]

set unplaced {}
foreach bterm [[block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    fail "ports without a place: [lrange $unplaced 0 9]"
}

# REPORT
set report [open $flow_dir/reports/floorplan.rpt w]
puts $report [format "%-36s %10.1f um2" "standard cells (synthesized)" $cell_area]
puts $report [format "%-36s %10.1f um2" "scan flops over plain flops" $scan_area]
puts $report [format "%-36s %10.1f um2" "taps and end caps (estimate)" $tap_area_estimate]
puts $report [format "%-36s %10.1f um2" "macros ($macro_count)" $macro_area]
puts $report [format "%-36s %10.1f um2" "total at the start of placement" $placed_area]
puts $report [format "%-36s %10.1f %%" "target utilization" [expr {100 * $target_utilization}]]
puts $report [format "%-36s %10.3f x %.3f um" "core" $core_width $core_height]
puts $report [format "%-36s %10.1f %%" "utilization of the core" [expr {100 * $placed_area / ($core_width * $core_height)}]]
puts $report [format "%-36s %10.3f x %.3f um" "die" $die_width $die_height]
puts $report [format "%-36s %10.3f" "aspect ratio of the die" [expr {$die_height / $die_width}]]
puts $report [format "%-36s %10d" "rows" $rows]
puts $report ""
foreach {name where} $macro_sites {
    puts $report [format "%-16s %-3s %9.3f %9.3f  %s" [[[[block] findInst $name] getMaster] getName] [lindex $where 2] [lindex $where 0] [lindex $where 1] $name]
}
close $report
puts [exec cat $flow_dir/reports/floorplan.rpt]

save_stage 1_floorplan
write_def $flow_dir/1_floorplan.def
exit
