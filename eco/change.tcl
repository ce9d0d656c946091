source [file join [file dirname [info script]] .. flow common.tcl]

read_libraries SS
read_db $::env(ECO_START_DB)
remove_fillers

# The cell that drives a net, or "" where none does
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set pins_before [net_pins ports]
set start_insts {}
foreach inst [[block] getInsts] {
    dict set start_insts [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# PATCH TABLE
set patch [open $::env(ECO_PATCH)]
set registers {}
set cells {}
set outputs {}
foreach line [split [read $patch] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line \t]
    switch [lindex $fields 0] {
        register {lappend registers [lrange $fields 1 end]}
        cell {lappend cells [lrange $fields 1 end]}
        output {lappend outputs [lrange $fields 1 end]}
        default {fail "unknown row in the patch table: $line"}
    }
}
close $patch
puts "patch: [llength $registers] registers, [llength $cells] cells, [llength $outputs] outputs"

proc master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        fail "no master $name"
    }
    return $master
}

# Signals of the layout that the patch reads: an input port is taken after its port buffer
proc port_signal {port} {
    set bterm [[block] findBTerm $port]
    if {$bterm eq "NULL"} {
        fail "no port $port"
    }
    set loads [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        fail "port $port does not feed exactly one port buffer"
    }
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

set new_nets {}
proc signal {reference} {
    lassign [split $reference :] kind name pin
    switch $kind {
        port {return [port_signal $name]}
        net {
            if {![dict exists $::new_nets $name]} {
                dict set ::new_nets $name [odb::dbNet_create [block] $name]
            }
            return [dict get $::new_nets $name]
        }
        register {
            set inst [[block] findInst $name]
            if {$inst eq "NULL"} {
                fail "no register $name"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [block] eco1_[regsub -all {\W} [lindex [split $name .] end] _]_$pin]
                [$inst findITerm $pin] connect $net
            }
            return $net
        }
    }
    fail "unknown reference $reference"
}

# PORT BUFFERS AND TIE CELLS
# The 1.0 layout drives each port through a port buffer placed by its pin,
# fed by a tie cell. The buffer stays and takes the new signal; the tie cell goes.
set removed {}
set port_buffers {}
foreach row $outputs {
    lassign $row port reference
    set driver [driver_of [[[block] findBTerm $port] getNet]]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        fail "port $port has no port buffer"
    }
    lappend port_buffers $driver
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    set tie [driver_of $tie_net]
    if {$tie eq "" || ![string match TIE* [[$tie getMaster] getName]] || [llength [$tie_net getITerms]] != 2} {
        fail "the port buffer of $port is not fed by a tie cell alone"
    }
    $input disconnect
    lappend removed [list [$tie getName] [[$tie getMaster] getName] "drove $port, which the new response flop drives now"]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
}

# TARGET
# New cells start at the middle of the port buffers that they read and drive.
set x 0
set y 0
set count 0
set read_buffers {}
foreach row [concat $registers $cells] {
    foreach field [lrange $row 2 end] {
        if {[regexp {(?:^|=)port:(.*)$} $field -> port]} {
            set buffer [driver_of [port_signal $port]]
            dict set read_buffers [$buffer getName] $buffer
        }
    }
}
foreach buffer [concat [dict values $read_buffers] $port_buffers] {
    set box [$buffer getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
}
set target_x [expr {$x / $count}]
set target_y [expr {$y / $count}]
puts "target [microns $target_x] [microns $target_y] um, the middle of $count port buffers"

# NEW CELLS
# The flops become scan twins of the synthesized ones, on the nearest leaf of the hclk tree.
set new_insts {}
set scan_map {}
foreach {plain scan} $scan_master_map {
    dict set scan_map $plain $scan
}
set leaves {}
foreach inst [[block] getInsts] {
    if {[is_register $inst] && ![dict exists $new_insts [$inst getName]]} {
        set clock_net [[$inst findITerm CLK] getNet]
        if {[clock_source $clock_net] eq $fabric_clock_port} {
            dict set leaves [$clock_net getName] $clock_net
        }
    }
}
set leaf ""
set best 0
dict for {name net} $leaves {
    set box [[driver_of $net] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $target_x) + abs(([$box yMin] + [$box yMax]) / 2 - $target_y)}]
    if {$leaf eq "" || $distance < $best} {
        set leaf $net
        set best $distance
    }
}
puts "clock leaf [$leaf getName], its buffer [microns $best] um from the target"

foreach row $registers {
    lassign $row name master_name reference
    regexp {^(\w+?)_ASAP7_75t_(\w+)$} $master_name -> function flavour
    if {![dict exists $scan_map $function]} {
        fail "no scan twin for $master_name"
    }
    set inst [odb::dbInst_create [block] [master [dict get $scan_map $function]_ASAP7_75t_$flavour] $name]
    dict set new_insts $name $inst
}

# LOGIC
foreach row $cells {
    set fields [lassign $row name master_name]
    set inst [odb::dbInst_create [block] [master $master_name] $name]
    dict set new_insts $name $inst
    foreach field $fields {
        lassign [split $field =] pin reference
        [$inst findITerm $pin] connect [signal $reference]
    }
}

foreach row $registers {
    lassign $row name master_name reference
    set inst [dict get $new_insts $name]
    [$inst findITerm D] connect [signal $reference]
    [$inst findITerm CLK] connect $leaf
    if {[[$inst findITerm QN] getNet] eq "NULL"} {
        [$inst findITerm QN] connect [signal register:$name:QN]
    }
}

foreach row $outputs {
    lassign $row port reference
    set buffer [driver_of [[[block] findBTerm $port] getNet]]
    [$buffer findITerm A] connect [signal $reference]
}

# SCAN CHAIN
# The new flops join the end of the hclk chain, ahead of its scan-out port buffer.
set scan_out_buffer [driver_of [[[block] findBTerm ${scan_out_port}\[$fabric_chain\]] getNet]]
set chain_end [[$scan_out_buffer findITerm A] getNet]
set last_flop ""
set net $chain_end
for {set depth 0} {$depth < 16 && $last_flop eq ""} {incr depth} {
    set driver [driver_of $net]
    if {[is_register $driver]} {
        set last_flop $driver
    } else {
        set net [[$driver findITerm A] getNet]
    }
}
if {$last_flop eq ""} {
    fail "no flop found behind ${scan_out_port}\[$fabric_chain\]"
}
set scan_enable [[$last_flop findITerm SE] getNet]
set previous $chain_end
set chain_names {}
foreach row $registers {
    set inst [dict get $new_insts [lindex $row 0]]
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    lappend chain_names [$inst getName]
}
[$scan_out_buffer findITerm A] disconnect
[$scan_out_buffer findITerm A] connect $previous
puts "chain $fabric_chain now ends [join $chain_names { then }] after [$last_flop getName]"

# Chain list and stitch report of the ECO netlist, for the scan shift
set chains [open $::env(ECO_START_CHAINS)]
set list [open $flow_dir/scan_chains_clock_tree.tsv w]
set length 0
foreach line [split [string trimright [read $chains] \n] \n] {
    puts $list $line
    if {[lindex [split $line \t] 0] eq $fabric_chain} {
        incr length
    }
}
close $chains
foreach name $chain_names {
    incr length
    puts $list "$fabric_chain\t$length\t$name"
}
close $list
set report_in [open $::env(ECO_START_CHAIN_REPORT)]
set report_out [open $flow_dir/reports/scan_chains_clock_tree.rpt w]
foreach line [split [string trimright [read $report_in] \n] \n] {
    if {[regexp "^chain +$fabric_chain " $line]} {
        regexp {^(chain +\d+ +\w+ +)(\d+)( flops +first +\S+ +last +)} $line -> head flops middle
        set line "$head$length$middle[lindex $chain_names end]"
    }
    puts $report_out $line
}
close $report_in
close $report_out

# PLACEMENT
# Every start cell is locked while the legalizer finds free sites for the new ones.
dict for {name inst} $new_insts {
    $inst setLocation $target_x $target_y
    $inst setPlacementStatus PLACED
}
foreach inst [[block] getInsts] {
    if {![dict exists $new_insts [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {name record} $start_insts {
    set inst [[block] findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus [lindex $record 2]
        if {[$inst getLocation] ne [lindex $record 0] || [$inst getOrient] ne [lindex $record 1]} {
            fail "start cell $name moved"
        }
    }
}
global_connect
check_placement -verbose -report_file_name $flow_dir/reports/placement_change.rpt

# CHANGED NETS
set changed {}
dict for {name terms} [net_pins ports] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
        lappend changed $name
    }
}
set out [open $flow_dir/changed_nets.txt w]
puts $out [join $changed \n]
close $out

set lines [list "cells added [dict size $new_insts]: [llength $registers] flops, [llength $cells] logic cells" \
    "port buffers re-driven: [join [lmap buffer $port_buffers {$buffer getName}] {, }]"]
foreach row $removed {
    lappend lines "cell removed [lindex $row 0] ([lindex $row 1]): [lindex $row 2]"
}
lappend lines "clock leaf [$leaf getName]" "nets changed [llength $changed]"
dict for {name inst} $new_insts {
    set box [$inst getBBox]
    lappend lines [format "%-36s %-22s at %7.3f %7.3f um, %5.2f um from the target" $name [[$inst getMaster] getName] \
        [microns [$box xMin]] [microns [$box yMin]] \
        [microns [expr {abs([$box xMin] - $target_x) + abs([$box yMin] - $target_y)}]]]
}
write_figures $flow_dir/reports/20_change.rpt $lines
save_stage 20_change
exit
