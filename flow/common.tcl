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
proc read_libraries {corner} {
    foreach vt $::vt_flavours {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty [lindex [lsort [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
        }
        read_liberty $::platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach lib $::macro_libs {
        read_liberty $lib
    }
}

proc load_stage {stage {corner SS}} {
    read_libraries $corner
    read_db $::flow_dir/$stage.odb
}

# Wire values for estimates: the kit's per layer, clock nets on the layer the tree will use
proc set_wire_model {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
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
