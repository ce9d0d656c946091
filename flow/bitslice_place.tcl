source [file join [file dirname [info script]] common.tcl]

load_stage 4_power_grid

set core [[block] getCoreArea]
set row_list [[block] getRows]
set site [[lindex $row_list 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_x0 [$core xMin]
set core_y0 [$core yMin]

# ROW OCCUPANCY
# Taps and end caps are already placed. A register goes to the first free
# stretch at or beyond its site, away from the macro, with the placement
# padding kept clear on both sides, and that place is the one the check reads.
set occupied {}
foreach inst [[block] getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

set row_orient {}
set row_span {}
foreach row $row_list {
    set box [$row getBBox]
    dict set row_orient [$box yMin] [$row getOrient]
    dict lappend row_span [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_x {y x width direction} {
    set step [expr {$direction eq "west" ? -$::site_width : $::site_width}]
    set left_pad [expr {$::place_pad_left * $::site_width}]
    set right_pad [expr {$::place_pad_right * $::site_width}]
    for {set tries 0} {$tries < 400} {incr tries} {
        set inside 0
        foreach span [dict get $::row_span $y] {
            if {$x >= [lindex $span 0] && $x + $width <= [lindex $span 1]} {
                set inside 1
            }
        }
        set clear $inside
        if {$clear && [dict exists $::occupied $y]} {
            foreach used [dict get $::occupied $y] {
                if {$x - $left_pad < [lindex $used 1] && [lindex $used 0] < $x + $width + $right_pad} {
                    set clear 0
                    break
                }
            }
        }
        if {$clear} {
            return $x
        }
        set x [expr {$x + $step}]
    }
    fail "no free site near [microns $x] [microns $y]"
}

set sites_file [open $flow_dir/bitslice_sites.tsv w]
puts $sites_file "instance\tx_um\ty_um\torient\tgroup"

proc place_register {inst x y direction group} {
    set x [expr {round([snap $x $::core_x0 $::site_width [expr {$direction eq "west" ? "down" : "up"}]])}]
    set y [expr {round([snap $y $::core_y0 $::row_height down])}]
    if {![dict exists $::row_orient $y]} {
        fail "no row at [microns $y] for [$inst getName]"
    }
    set width [[$inst getMaster] getWidth]
    set x [free_x $y $x $width $direction]
    $inst setOrient [dict get $::row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend ::occupied $y [list $x [expr {$x + $width}]]
    puts $::sites_file [format "%s\t%.3f\t%.3f\t%s\t%s" [$inst getName] [microns $x] [microns $y] [$inst getOrient] $group]
}

# Name of a register without its last bit index and the suffix synthesis adds
proc word_of {name} {
    regsub {\$.*$} $name {} name
    set bit 0
    if {[regexp {^(.*)\\?\[(\d+)\\?\]$} $name -> word bit]} {
        return [list $word $bit]
    }
    return [list $name 0]
}

# PASS-THROUGH
# Stage A sits at the south end of the spine and stage B at the north end,
# each under its own pins: bits in pin order, pass_through_rows to a column.
set stages {a {south pt_in_} b {north pt_out_}}
set stage_registers {a {} b {}}
foreach inst [[block] getInsts] {
    if {[is_register $inst] && [string match *pass_through* [$inst getName]]} {
        set name [$inst getName]
        regsub {\$.*$} $name {} plain
        if {![regexp {stage_([ab])_([a-z]+)_q(?:\\?\[(\d+)\\?\])?$} $plain -> stage field bit]} {
            fail "pass-through register $name is not a stage_a_* or stage_b_* bit"
        }
        lassign [dict get $stages $stage] edge prefix
        set port $prefix$field[expr {$bit eq "" ? "" : "\[$bit\]"}]
        set bterm [[block] findBTerm $port]
        if {$bterm eq "NULL"} {
            fail "no port $port for $name"
        }
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        dict lappend stage_registers $stage [list [$pin_box xCenter] $inst]
    }
}
dict for {stage registers} $stage_registers {
    set count [llength $registers]
    if {$count == 0} {
        fail "no pass-through registers of stage $stage"
    }
    set registers [lsort -integer -index 0 $registers]
    set columns [expr {($count + $pass_through_rows - 1) / $pass_through_rows}]
    set first_x [lindex $registers 0 0]
    set last_x [lindex $registers end 0]
    set pitch [expr {($last_x - $first_x) / double(max(1, $columns - 1))}]
    set flop_width [[[lindex $registers 0 1] getMaster] getWidth]
    if {$pitch < $flop_width} {
        fail "pass-through stage $stage needs more than $pass_through_rows rows"
    }
    if {[lindex [dict get $stages $stage] 0] eq "south"} {
        set base_y [expr {$core_y0 + $pass_through_row_offset * $row_height}]
    } else {
        set base_y [expr {[$core yMax] - ($pass_through_row_offset + $pass_through_rows) * $row_height}]
    }
    set index 0
    foreach entry $registers {
        set column [expr {$index / $pass_through_rows}]
        set row [expr {$index % $pass_through_rows}]
        set x [expr {$first_x + $column * $pitch - $flop_width / 2.0}]
        place_register [lindex $entry 1] $x [expr {$base_y + $row * $row_height}] east pass_through_$stage
        incr index
    }
    puts "pass-through stage $stage: $count registers in $columns columns"
}

# DECODER DATAPATHS
# Pipeline stage of a word is its depth among the decoder's datapath words,
# found by following each word's outputs through logic to the next registers.
proc next_words {word_insts targets} {
    set found {}
    set frontier {}
    foreach inst $word_insts {
        lappend frontier [[$inst findITerm QN] getNet]
    }
    set seen {}
    for {set depth 0} {$depth < 64 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL" || [dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            set loads [$net getITerms]
            if {[llength $loads] > 64} {
                continue
            }
            foreach iterm $loads {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[is_register $load]} {
                    if {[[$iterm getMTerm] getName] eq "D" && [dict exists $targets [$load getName]]} {
                        dict set found [dict get $targets [$load getName]] 1
                    }
                    continue
                }
                if {[[$load getMaster] isBlock]} {
                    continue
                }
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return [dict keys $found]
}

set decoders [find_decoders]
dict for {index decoder} $decoders {
    set prefix [dict get $decoder prefix]
    set words {}
    set targets {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![is_register $inst] || ![string equal -length [string length $prefix] $prefix $name]} {
            continue
        }
        set module ""
        foreach candidate $bitslice_modules {
            if {[string match *$candidate* $name]} {
                set module $candidate
            }
        }
        if {$module eq ""} {
            continue
        }
        lassign [word_of $name] word bit
        dict lappend words $word [list $bit $inst]
        dict set targets $name $word
    }
    if {[dict size $words] == 0} {
        fail "decoder $index has no registers of $bitslice_modules"
    }

    # longest path from the words that no other word feeds, cycles cut
    set successors {}
    set predecessors {}
    dict for {word bits} $words {
        set insts {}
        foreach entry $bits {
            lappend insts [lindex $entry 1]
        }
        dict set successors $word {}
        foreach next [next_words $insts $targets] {
            if {$next ne $word} {
                dict lappend successors $word $next
                dict lappend predecessors $next $word
            }
        }
    }
    set level {}
    set pending [lsort [dict keys $words]]
    set open {}
    foreach word $pending {
        if {![dict exists $predecessors $word]} {
            dict set level $word 0
            lappend open $word
        }
    }
    if {[llength $open] == 0} {
        set open [list [lindex $pending 0]]
        dict set level [lindex $pending 0] 0
    }
    set visits 0
    while {[llength $open] > 0 && $visits < 100000} {
        set word [lindex $open 0]
        set open [lrange $open 1 end]
        incr visits
        foreach next [dict get $successors $word] {
            set candidate [expr {[dict get $level $word] + 1}]
            if {$candidate > [dict size $words]} {
                continue
            }
            if {![dict exists $level $next] || [dict get $level $next] < $candidate} {
                dict set level $next $candidate
                lappend open $next
            }
        }
    }
    foreach word $pending {
        if {![dict exists $level $word]} {
            dict set level $word 0
        }
    }

    # columns beside the line buffer's pin edge, the last stage nearest to it
    set macro [[block] findInst [dict get $decoder line_buffer]]
    set box [$macro getBBox]
    if {$index < 2} {
        set direction west
        set edge_x [expr {[$box xMin] - [dbu [expr {$macro_halo + $hold_room_width + $bitslice_edge_offset}]]}]
    } else {
        set direction east
        set edge_x [expr {[$box xMax] + [dbu [expr {$macro_halo + $hold_room_width + $bitslice_edge_offset}]]}]
    }
    set top_y [expr {round([snap [$box yMax] $core_y0 $row_height down])}]
    set bottom_y [expr {round([snap [$box yMin] $core_y0 $row_height up])}]
    set rows_per_column [expr {($top_y - $bottom_y) / $row_height}]

    set order {}
    dict for {word bits} $words {
        lappend order [list [dict get $level $word] $word]
    }
    set order [lsort -integer -decreasing -index 0 [lsort -dictionary -index 1 $order]]

    # Words of one stage fill a column before the next stage starts one. A
    # word that does not fit in what is left of a column starts a new one,
    # and a word taller than a column runs on into the next.
    set columns {}
    set column {}
    set column_level ""
    foreach entry $order {
        lassign $entry word_level word
        set bits [lsort -integer -index 0 [dict get $words $word]]
        set left [expr {$rows_per_column - [llength $column]}]
        if {[llength $column] > 0 && ($word_level ne $column_level
            || ([llength $bits] > $left && [llength $bits] <= $rows_per_column))} {
            lappend columns [list $column_level $column]
            set column {}
        }
        set column_level $word_level
        foreach bit $bits {
            if {[llength $column] == $rows_per_column} {
                lappend columns [list $column_level $column]
                set column {}
            }
            lappend column $bit
        }
    }
    lappend columns [list $column_level $column]

    # the gap between columns shrinks where the quadrant is narrow
    set widths {}
    foreach entry $columns {
        set width 0
        foreach bit [lindex $entry 1] {
            set width [expr {max($width, [[[lindex $bit 1] getMaster] getWidth])}]
        }
        lappend widths $width
    }
    set room [expr {($direction eq "west" ? $edge_x - $core_x0 : [$core xMax] - $edge_x) - [dbu $bitslice_edge_offset]}]
    set spare [expr {$room - [tcl::mathop::+ {*}$widths]}]
    set gap [expr {min([dbu $bitslice_column_gap], $spare / double(max(1, [llength $columns] - 1)))}]
    set gap [expr {$site_width * int($gap / $site_width)}]
    if {$gap < 0} {
        fail "decoder $index needs [microns [expr {$room - $spare}]] um for its register columns, [microns $room] um are free"
    }

    set column_x $edge_x
    foreach entry $columns width $widths {
        lassign $entry word_level column
        set row 0
        foreach bit $column {
            set inst [lindex $bit 1]
            set x [expr {$direction eq "west" ? $column_x - [[$inst getMaster] getWidth] : $column_x}]
            place_register $inst $x [expr {$top_y - ($row + 1) * $row_height}] $direction decoder_${index}_level_$word_level
            incr row
        }
        set step [expr {$width + $gap}]
        set column_x [expr {$direction eq "west" ? $column_x - $step : $column_x + $step}]
    }
    puts "decoder $index: [dict size $targets] registers in [dict size $words] words, [llength $columns] columns, [format %.2f [microns $gap]] um apart"
}

close $sites_file

save_stage 5_bitslice
exit
