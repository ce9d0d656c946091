source [file join [file dirname [info script]] .. flow common.tcl]

read_db $::env(REPORT_DB)
set started [clock milliseconds]

# UNIT NAMES
# Names come with escaped brackets, as in slice\[2\].u_slice_decoder. A row
# is a list: section, decoder index (- outside the decoders) and label.
set shared_units {u_fetch_unit u_job_control u_pixel_output u_pass_through}
set crossing_units {u_ahb_registers u_config_sync u_reset_synchronizer}

# Clock gate wrappers (u_*_gate) hold a single ICG, so they count with their
# parent.
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^slice\[(\d+)\]\.u_slice_decoder\.u_datapath\.([^.]+)\.} $name -> index child]
            && ![string match *_gate $child]} {
        return [list decoder $index u_datapath.$child]
    }
    if {[regexp {^slice\[(\d+)\]\.u_slice_decoder\.u_datapath\.} $name -> index]} {
        return [list decoder $index "u_datapath (own)"]
    }
    if {[regexp {^slice\[(\d+)\]\.u_slice_decoder\.([^.]+)\.} $name -> index child]
            && ![string match *_gate $child]} {
        return [list decoder $index $child]
    }
    if {[regexp {^slice\[(\d+)\]\.u_slice_decoder\.} $name -> index]} {
        return [list decoder $index "control registers (own)"]
    }
    if {[regexp {^slice\[(\d+)\]\.[^.]+$} $name -> index]} {
        return [list decoder $index "slice\[N\] reset stage"]
    }
    if {[regexp {^(u_[^.]+)\.} $name -> unit]} {
        if {$unit in $::shared_units} {
            return [list shared - $unit]
        }
        if {$unit in $::crossing_units || [string match *sync* $unit]} {
            return [list crossing - $unit]
        }
    }
    return ""
}

proc port_unit {name} {
    foreach {pattern unit} {
        fm_* {shared - u_fetch_unit}
        so_* {shared - u_pixel_output}
        re_px_* {shared - u_pixel_output}
        re_req_* {shared - u_job_control}
        pt_out_* {shared - u_pass_through}
        ahb_* {crossing - u_ahb_registers}
    } {
        if {[string match $pattern $name]} {
            return $unit
        }
    }
    return ""
}

# Cells added by the flow keep rows of their own.
proc flow_row {name} {
    foreach {pattern label} {
        {^clkbuf_}                  {clock tree}
        {^clock_\w*buffer$}         {clock tree}
        {^scan_enable_}             {scan enable tree}
        {^hold\d+$}                 {hold repair}
        {^input\d+$}                {input port buffers}
        {^output\d+$}               {output port buffers}
        {^rebuffer\d+$}             {repair rebuffer}
        {^split\d+$}                {repair split}
        {^remap\d+$}                {repair remap}
        {^load_slew\d+$}            {repair load_slew}
        {^max_length\d+$}           {repair max_length}
        {^wire\d+$}                 {repair wire}
        {^fanout\d+$}               {repair fanout}
    } {
        if {[regexp $pattern $name]} {
            return [list flow - $label]
        }
    }
    return ""
}

# CLASSIFY
set fillers [concat [list $tap_master] $fill_cells]
set instances [[block] getInsts]
set unclassified {}
set logic_cells {}
set comb_cells {}
foreach inst $instances {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {$master_name in $fillers} {
        set kind($name) filler
        continue
    }
    if {[$master isBlock] || [regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)} $master_name]} {
        set kind($name) named
        set row($name) [unit_of $name]
        if {$row($name) eq "" && [string first . $name] < 0} {
            set row($name) [list crossing - "top-level registers"]
        }
        if {$row($name) eq ""} {
            lappend unclassified "$name ($master_name): no unit for this name"
        }
        continue
    }
    lappend comb_cells $inst
    set row($name) [flow_row $name]
    if {$row($name) ne ""} {
        set kind($name) flow
        continue
    }
    set kind($name) logic
    if {![regexp {^(_\d+_|eco1_\d+)$} $name] && [unit_of $name] eq ""} {
        lappend unclassified "$name ($master_name): neither a generated name nor a flow prefix"
    }
    lappend logic_cells $name
}

# FANOUT GRAPH
# Scan pins and clock pins are not followed, so the scan chains and the
# clock and scan enable trees join no units together.
proc followed {iterm} {
    set mterm [$iterm getMTerm]
    set key [[$mterm getMaster] getName]/[$mterm getName]
    if {![info exists ::followed_pin($key)]} {
        set ::followed_pin($key) [expr {[$mterm getName] ni {SI SE} && [$mterm getSigType] ne "CLOCK"}]
    }
    return $::followed_pin($key)
}

foreach inst $comb_cells {
    set name [$inst getName]
    set successors($name) {}
    set direct_loads($name) {}
    set direct_ports($name) {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || ![followed $load]} {
                continue
            }
            set load_name [[$load getInst] getName]
            if {$kind($load_name) eq "named"} {
                dict set direct_loads($name) $load_name $row($load_name)
            } elseif {$kind($load_name) ne "filler"} {
                lappend successors($name) $load_name
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                dict set direct_ports($name) [$bterm getName] 1
            }
        }
    }
}

# NEAREST LOADS
# A cell's nearest named loads are those of its successors at the least
# depth, which gives the breadth-first answer in one depth-first pass.
# Depth 0 means that no named load is reached.
proc settle {name} {
    if {[dict size $::direct_loads($name)] > 0} {
        set ::depth($name) 1
        set ::nearest($name) $::direct_loads($name)
    } else {
        set best 0
        set loads {}
        foreach successor $::successors($name) {
            set depth $::depth($successor)
            if {$depth == 0 || ($best > 0 && $depth > $best)} {
                continue
            }
            if {$best == 0 || $depth < $best} {
                set best $depth
                set loads {}
            }
            set loads [dict merge $loads $::nearest($successor)]
        }
        set ::depth($name) [expr {$best == 0 ? 0 : $best + 1}]
        set ::nearest($name) $loads
    }
    set ports $::direct_ports($name)
    foreach successor $::successors($name) {
        set ports [dict merge $ports $::reached_ports($successor)]
    }
    set ::reached_ports($name) $ports
}

foreach inst $comb_cells {
    set start [$inst getName]
    if {[info exists state($start)]} {
        continue
    }
    set state($start) open
    set next($start) 0
    set stack [list $start]
    while {[llength $stack] > 0} {
        set top [lindex $stack end]
        set successor [lindex $successors($top) $next($top)]
        if {$successor ne ""} {
            incr next($top)
            if {![info exists state($successor)]} {
                set state($successor) open
                set next($successor) 0
                lappend stack $successor
            } elseif {$state($successor) eq "open"} {
                fail "combinational loop through $successor and $top"
            }
            continue
        }
        settle $top
        set state($top) done
        set stack [lrange $stack 0 end-1]
    }
}

# ATTRIBUTION
# A cell that feeds only scan inputs, or nothing, reaches no unit. It goes
# with the nearest registers behind it instead.
proc driver_votes {name} {
    set visited [dict create $name 1]
    set front [list $name]
    while {[llength $front] > 0} {
        set votes {}
        set behind {}
        foreach cell $front {
            foreach iterm [[[block] findInst $cell] getITerms] {
                if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
                    continue
                }
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} {
                        continue
                    }
                    set driver_name [[$driver getInst] getName]
                    if {$::kind($driver_name) eq "named"} {
                        dict incr votes $::row($driver_name)
                    } elseif {![dict exists $visited $driver_name]} {
                        dict set visited $driver_name 1
                        lappend behind $driver_name
                    }
                }
            }
        }
        if {[dict size $votes] > 0} {
            return $votes
        }
        set front $behind
    }
    return {}
}

# An even split goes to the first unit in name order, except between
# decoders. Such logic serves them alike and has a row of its own, to keep
# it off decoder 0.
set by_load 0
set by_port 0
set by_driver {}
set even_splits 0
foreach name $logic_cells {
    if {$depth($name) > 0} {
        set votes {}
        foreach unit [dict values $nearest($name)] {
            dict incr votes $unit
        }
        incr by_load
    } else {
        set votes {}
        foreach port [dict keys $reached_ports($name)] {
            # A chain's last flop can share its output buffer with a data port
            if {[string match scan_out* $port]} {
                continue
            }
            set unit [port_unit $port]
            if {$unit eq ""} {
                lappend unclassified "$name: reaches port $port of no unit"
                continue
            }
            dict incr votes $unit
        }
        if {[dict size $votes] > 0} {
            incr by_port
        } else {
            set votes [driver_votes $name]
            if {[dict size $votes] == 0} {
                lappend unclassified "$name: neither reaches nor is driven by a register, clock gate, macro or port"
                continue
            }
            lappend by_driver $name
        }
    }
    set ranked [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $votes]]
    set leaders {}
    set leading_decoders {}
    foreach {unit count} $ranked {
        if {$count == [lindex $ranked 1]} {
            lappend leaders $unit
            if {[lindex $unit 0] eq "decoder"} {
                lappend leading_decoders [lindex $unit 1]
            }
        }
    }
    if {[llength $leaders] > 1} {
        incr even_splits
    }
    if {[llength [lsort -unique $leading_decoders]] > 1} {
        set row($name) [list decoders - "split between decoders"]
    } else {
        set row($name) [lindex $ranked 0]
    }
}

if {[llength $unclassified] > 0} {
    foreach line [lrange $unclassified 0 19] {
        puts "  $line"
    }
    fail "[llength $unclassified] instances not classified"
}

# ROW SUMS
# Areas are summed in database units squared, so the totals are exact.
set figures {cells area registers macros macro_area}

proc add {key field amount} {
    if {![dict exists $::sums $key]} {
        dict set ::sums $key [dict create cells 0 area 0 registers 0 macros 0 macro_area 0]
    }
    dict set ::sums $key $field [expr {[dict get $::sums $key $field] + $amount}]
}

set sums {}
set design_area 0
set tap_cells 0
set fill_cells_placed 0
set filler_area 0
foreach inst $instances {
    set name [$inst getName]
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set design_area [expr {$design_area + $area}]
    if {$kind($name) eq "filler"} {
        if {[$master getName] eq $tap_master} {
            incr tap_cells
        } else {
            incr fill_cells_placed
        }
        set filler_area [expr {$filler_area + $area}]
        continue
    }
    set key $row($name)
    if {[$master isBlock]} {
        add $key macros 1
        add $key macro_area $area
        continue
    }
    add $key cells 1
    add $key area $area
    if {[string match SDF* [$master getName]]} {
        add $key registers 1
    }
}

# The decoder indices found by name must be those that the macros give.
set decoder_indices {}
set decoder_units {}
foreach key [dict keys $sums] {
    if {[lindex $key 0] eq "decoder"} {
        lappend decoder_indices [lindex $key 1]
        lappend decoder_units [lindex $key 2]
    }
}
set decoder_indices [lsort -unique $decoder_indices]
set decoder_units [lsort -unique $decoder_units]
set macro_indices [lsort [dict keys [find_decoders]]]
if {$decoder_indices ne $macro_indices} {
    fail "decoders $decoder_indices by name, $macro_indices by their macros"
}

proc combine {keys} {
    set total [dict create cells 0 area 0 registers 0 macros 0 macro_area 0]
    foreach key $keys {
        if {[dict exists $::sums $key]} {
            foreach field $::figures {
                dict set total $field [expr {[dict get $total $field] + [dict get $::sums $key $field]}]
            }
        }
    }
    return $total
}

proc square_microns {area} {
    return [expr {$area / double([[ord::get_db_tech] getDbUnitsPerMicron]) ** 2}]
}

proc columns {total} {
    dict with total {
        return [format " %9d %11.1f %9d %6d %10.1f" $cells [square_microns $area] $registers $macros [square_microns $macro_area]]
    }
}

# TABLE
set rule [string repeat - 118]
set heading [format " %9s %11s %9s %6s %10s" cells "area um2" registers macros "macro um2"]
set lines [list "Cells by unit in $::env(REPORT_DB)" ""]

set line [format "%-34s" "SLICE DECODERS"]
foreach index $decoder_indices {
    append line [format " %9s" "dec $index"]
}
lappend lines $line$heading $rule
foreach unit $decoder_units {
    set line [format "%-34s" $unit]
    set keys [lmap index $decoder_indices {list decoder $index $unit}]
    foreach key $keys {
        append line [format " %9d" [dict get [combine [list $key]] cells]]
    }
    lappend lines $line[columns [combine $keys]]
}
set split_key [list decoders - "split between decoders"]
set line [format "%-34s" [lindex $split_key 2]]
foreach index $decoder_indices {
    append line [format " %9s" -]
}
lappend lines $line[columns [combine [list $split_key]]] $rule
set decoder_keys [lsearch -all -inline -exact -index 0 [dict keys $sums] decoder]
set section_totals [list [combine [concat $decoder_keys [list $split_key]]]]
foreach {label field} {total cells "  area um2" area "  registers" registers} {
    set line [format "%-34s" $label]
    foreach index $decoder_indices {
        set value [dict get [combine [lsearch -all -inline -exact -index 1 $decoder_keys $index]] $field]
        if {$field eq "area"} {
            append line [format " %9.1f" [square_microns $value]]
        } else {
            append line [format " %9d" $value]
        }
    }
    if {$field eq "cells"} {
        append line [columns [lindex $section_totals 0]]
    }
    lappend lines $line
}

foreach {title section} {"SHARED UNITS" shared "AHB REGISTERS AND CROSSINGS" crossing "ADDED BY THE FLOW" flow} {
    lappend lines "" [format "%-34s" $title]$heading $rule
    set keys [lsort [lsearch -all -inline -exact -index 0 [dict keys $sums] $section]]
    foreach key $keys {
        lappend lines [format "%-34s" [lindex $key 2]][columns [combine [list $key]]]
    }
    lappend section_totals [combine $keys]
    lappend lines $rule [format "%-34s" total][columns [lindex $section_totals end]]
}

# TOTALS
set placed [dict create cells 0 area 0 registers 0 macros 0 macro_area 0]
foreach total $section_totals {
    foreach field $figures {
        dict set placed $field [expr {[dict get $placed $field] + [dict get $total $field]}]
    }
}
set rows_total [expr {[dict get $placed cells] + [dict get $placed macros] + $tap_cells + $fill_cells_placed}]
set rows_area [expr {[dict get $placed area] + [dict get $placed macro_area] + $filler_area}]
lappend lines "" \
    [format "%-34s %9d %11.1f %9d" "standard cells" [dict get $placed cells] [square_microns [dict get $placed area]] [dict get $placed registers]] \
    [format "%-34s %9d %11.1f" "macros" [dict get $placed macros] [square_microns [dict get $placed macro_area]]] \
    [format "%-34s %9d %11.1f   (%d taps, %d fill)" "taps and fill" [expr {$tap_cells + $fill_cells_placed}] [square_microns $filler_area] $tap_cells $fill_cells_placed] \
    [format "%-34s %9d %11.1f" "all instances" $rows_total [square_microns $rows_area]]
if {$rows_total != [llength $instances] || $rows_area != $design_area} {
    fail "rows hold $rows_total instances and [square_microns $rows_area] um2, the database [llength $instances] and [square_microns $design_area] um2"
}

lappend lines "" \
    "Logic cells go to the unit of their nearest named loads ($by_load), else of the output ports they reach ($by_port)," \
    "else of the registers behind them ([llength $by_driver]: [join $by_driver {, }])." \
    "$even_splits had an even split between units. Those between decoders have their own row, the others went to the first unit by name." \
    [format "Rows match the database: %d instances, %.1f um2. %.1f s after reading it." \
        [llength $instances] [square_microns $design_area] [expr {([clock milliseconds] - $started) / 1000.0}]]

write_figures $::env(REPORT_FILE) $lines
exit
