source [file join [file dirname [info script]] config.tcl]

set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports

proc read_technology {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
}

# Corner SS, TT or FF, in every Vt flavour, and the macros' only view. The
# oldest release of a group is taken, as synthesis reads it at SS.
proc read_libraries {corner {scene ""}} {
    set files {}
    foreach vt $::vt_flavours {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend files [lindex [lsort [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
        }
        lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach lib [concat $files $::macro_libs] {
        if {$scene eq ""} {
            read_liberty $lib
        } else {
            read_liberty -corner $scene $lib
        }
    }
}

proc load_stage {stage {corner SS}} {
    read_libraries $corner
    read_db $::flow_dir/$stage.odb
}

# Slow and fast corners in one session, for repair
proc load_stage_corners {stage} {
    define_corners {*}[dict keys $::timing_corners]
    dict for {scene corner} $::timing_corners {
        read_libraries $corner $scene
    }
    read_db $::flow_dir/$stage.odb
}

# Constraints as sign-off reads them behind a built tree. Port budgets
# count from the register whose clock arrival is nearest the mean when the
# SDC is read, so the wires are annotated first: picked without them, that
# register arrived 4.5 ps from the extracted mean, and every port path moved
# with it. They are annotated again after, for the ports' loads.
proc read_constraints_after_tree {{annotate {}} {sdc ""}} {
    if {$sdc eq ""} {
        set sdc $::env(FLOW_SDC)
    }
    uplevel #0 $annotate
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    uplevel #0 $annotate
}

# Both modes at both corners, for repair. Scenes slow and fast time the
# functional mode, and shift_slow and shift_fast the scan shift. The shift
# scenes exist before their SDC is read, so that its port budgets find the
# clock arrivals.
proc read_modes_after_tree {{annotate {}}} {
    uplevel #0 $annotate
    set ::clock_tree_built 1
    set_mode func
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    set_mode shift
    dict for {scene corner} $::timing_corners {
        set libraries [concat [get_libs *_${corner}_*] [get_libs fakeram*]]
        define_scene shift_$scene -mode shift -liberty [lmap library $libraries {get_name $library}]
    }
    read_sdc $::env(FLOW_SHIFT_SDC)
    set_propagated_clock [all_clocks]
    set_mode func
    uplevel #0 $annotate
}

# Wire values for estimates: the kit's per layer, clock nets on the layer the tree will use
proc set_wire_model {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
}

# Each signal net's pins, to find the nets that an edit changed. With
# places, a cell pin's location and orientation count too, so a moved cell
# changes its nets; with ports, the block's pins count and the list is sorted.
proc net_pins {{kind places}} {
    set pins {}
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {$kind eq "places"} {
                lappend terms [[$iterm getInst] getLocation] [[$iterm getInst] getOrient]
            }
        }
        if {$kind eq "ports"} {
            foreach bterm [$net getBTerms] {
                lappend terms [$bterm getName]
            }
            set terms [lsort $terms]
        }
        dict set pins [$net getName] $terms
    }
    return $pins
}

proc save_stage {stage} {
    write_db $::flow_dir/$stage.odb
}

proc block {} {
    return [ord::get_db_block]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {units} {
    return [expr {double($units) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Nearest grid point at or above (up) or at or below (down) a value
proc snap {value origin pitch direction} {
    set steps [expr {($value - $origin) / $pitch}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
    return [expr {$origin + $steps * $pitch}]
}

proc is_register {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# Each decoder owns one input buffer and one line buffer. The common prefix of
# their instance paths names the decoder, and its last number is the index.
proc find_decoders {} {
    set input_buffers {}
    set line_buffers {}
    foreach inst [[block] getInsts] {
        switch [[$inst getMaster] getName] \
            $::input_buffer_master {lappend input_buffers [$inst getName]} \
            $::line_buffer_master {lappend line_buffers [$inst getName]}
    }
    set decoders {}
    foreach input_buffer [lsort $input_buffers] {
        set prefix ""
        foreach line_buffer $line_buffers {
            set common [common_prefix $input_buffer $line_buffer]
            if {[string length $common] > [string length $prefix]} {
                set prefix $common
                set partner $line_buffer
            }
        }
        if {![regexp {(\d+)[^0-9]*$} $prefix -> index]} {
            fail "no decoder index in the instance path $prefix"
        }
        dict set decoders $index [list prefix $prefix input_buffer $input_buffer line_buffer $partner]
    }
    if {[lsort [dict keys $decoders]] ne {0 1 2 3}} {
        fail "decoder indices [dict keys $decoders] are not 0 to 3"
    }
    return $decoders
}

# Height of a port's pin
proc port_y {name} {
    set box [[lindex [[[block] findBTerm $name] getBPins] 0] getBBox]
    return [$box yCenter]
}

# Longest common start of two instance paths, cut after a hierarchy separator
proc common_prefix {first second} {
    set length 0
    while {$length < [string length $first] && [string index $first $length] eq [string index $second $length]} {
        incr length
    }
    set prefix [string range $first 0 [expr {$length - 1}]]
    regexp {^(.*[./])} $prefix -> prefix
    return $prefix
}

# A flop's domain is the port its clock comes from, through buffers,
# inverters and clock gates.
set clock_port_of_net {}

proc clock_source {net} {
    set start $net
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[dict exists $::clock_port_of_net $net]} {
            return [dict get $::clock_port_of_net $net]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                dict set ::clock_port_of_net $start [$bterm getName]
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    fail "no clock port found behind net [$start getName]"
}

proc fail {message} {
    puts "ERROR: $message"
    exit 1
}

# STAGE FIGURES
# Slack of every scene loaded: the worst end and the sum over failing ends
proc slack_figures {} {
    set lines {}
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        foreach {check delay} {setup max hold min} {
            set worst ""
            foreach path [find_timing_paths -corner $scene -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            set total 0.0
            set failing 0
            foreach path [find_timing_paths -corner $scene -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
                set total [expr {$total + [get_property $path slack]}]
                incr failing
            }
            lappend lines [format "%-8s %-5s WNS %8.1f ps  TNS %10.1f ps  %6d failing ends" $scene $check $worst $total $failing]
        }
    }
    return $lines
}

# Cells without taps, fill and macros, with the share of each Vt flavour
proc cell_figures {} {
    set count 0
    set area 0.0
    set flavours {L 0 R 0 SL 0}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}
            || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        incr count
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
            dict incr flavours $flavour
        }
    }
    set line [format "cells %d, area %.1f um2, Vt" $count $area]
    dict for {flavour cells} $flavours {
        append line [format " %s %.1f%%" ${flavour}VT [expr {100.0 * $cells / $count}]]
    }
    return $line
}

# Latency of each clock at its registers, midway between early and late as
# sign-off takes it, with macros and gates left out
proc clock_figures {} {
    set lines {}
    foreach clock [all_clocks] {
        set latencies {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set inst [[block] findInst [get_full_name [get_property $pin instance]]]
            if {[is_register $inst]} {
                lappend latencies [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
            }
        }
        set latencies [lsort -real $latencies]
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        lappend lines [format "clock %-5s %6d registers, insertion delay %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
            [get_name $clock] [llength $latencies] [lindex $latencies 0] [lindex $latencies end] $mean \
            [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
    }
    return $lines
}

proc write_figures {file lines} {
    set out [open $file w]
    puts $out [join $lines \n]
    close $out
    puts [join $lines \n]
}

# Markers in a report of the router's checker; a missing report counts as a fault
proc route_violations {file} {
    if {![file exists $file]} {
        fail "no report of the router's checker at $file"
    }
    set report [open $file]
    set count [regexp -all -line -nocase {^\s*violation type} [read $report]]
    close $report
    return $count
}

# The technology LEF gives the cuts no resistance, so each via layer takes
# the kit's value from the platform's RC settings (kilohms there, ohms here)
# before an extraction, as sign-off's does.
proc set_via_resistance {} {
    set settings [open $::platform_dir/setRC.tcl]
    set count 0
    foreach line [split [read $settings] \n] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
            incr count
        }
    }
    close $settings
    if {$count == 0} {
        fail "no via resistance in $::platform_dir/setRC.tcl"
    }
}

# The router's own estimate of the routed wires, for figures within a stage.
# The SPEF that timing, hand-off and repair read comes from extract.tcl.
proc extract_routed {} {
    extract_parasitics -ext_model_file $::platform_dir/$::extraction_rules -for_timing
}
