source [file join [file dirname [info script]] common.tcl]

load_stage 12_detail_route

filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $flow_dir/reports/placement_fill.rpt

# ROW CHECK
# Every site of every row must now hold a cell, taps and fill included.
set covered {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        dict incr covered [[$inst getBBox] yMin] [[$inst getBBox] dx]
    }
}
set length {}
set sites 0
foreach row [[block] getRows] {
    dict incr length [[$row getBBox] yMin] [[$row getBBox] dx]
    incr sites [$row getSiteCount]
}
set open_rows {}
dict for {y row_length} $length {
    if {![dict exists $covered $y] || [dict get $covered $y] != $row_length} {
        lappend open_rows [microns $y]
    }
}
if {[llength $open_rows] > 0} {
    fail "[llength $open_rows] rows keep empty sites, such as the rows at y = [lrange $open_rows 0 4] um"
}

set fillers 0
set taps 0
foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $fill_cells} {
        incr fillers
    } elseif {$name eq $tap_master} {
        incr taps
    }
}
write_figures $flow_dir/reports/13_fill.rpt [list \
    "[llength [[block] getRows]] rows with all $sites sites filled: $fillers fill cells, $taps taps kept" [cell_figures]]

save_stage 13_fill
write_def $flow_dir/13_fill.def
exit
