source [file join [file dirname [info script]] common.tcl]

load_stage 9_detail_place TT
read_sdc $::env(FLOW_SDC)
set_wire_model
estimate_parasitics -placement

# The kit gives M8 and M9 no resistance, which stops the analysis.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# MACRO POWER
# Each macro counts at its Liberty power with the clock gated plus the
# customer's estimate, as sign-off adds them.
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $ir_macro_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $ir_macro_power $master]
    }
}
report_power > $flow_dir/reports/power_tt.rpt

# FEED POINTS
# The chip's pad-layer grid lands on every M9 strap at points 25 um apart.
file mkdir $flow_dir/ir
set summary [open $flow_dir/reports/ir_estimate.rpt w]
foreach {net voltage} [list VDD $ir_supply VSS 0.0] {
    set feeds [open $flow_dir/ir/feeds_$net.csv w]
    set count 0
    foreach swire [[[block] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
                continue
            }
            set x [microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
            set width [microns [expr {[$wire xMax] - [$wire xMin]}]]
            set top [microns [$wire yMax]]
            for {set y [expr {[microns [$wire yMin]] + $ir_feed_spacing / 2.0}]} {$y < $top} {set y [expr {$y + $ir_feed_spacing}]} {
                puts $feeds [format "%.3f,%.3f,%.3f,%.3f" $x $y $width $voltage]
                incr count
            }
        }
    }
    close $feeds
    if {$count == 0} {
        fail "no M9 straps on $net"
    }

    analyze_power_grid -net $net -vsrc $flow_dir/ir/feeds_$net.csv \
        -voltage_file $flow_dir/ir/voltage_$net.csv -error_file $flow_dir/ir/errors_$net.rpt

    # worst drop from the cell pins' voltages
    set worst 0.0
    set voltages [open $flow_dir/ir/voltage_$net.csv]
    while {[gets $voltages line] >= 0} {
        set fields [split $line ,]
        set value [lindex $fields end]
        if {[string is double -strict $value]} {
            set worst [expr {max($worst, abs($value - $voltage))}]
        }
    }
    close $voltages
    puts $summary [format "%-4s %3d feed points  worst static drop %5.2f mV  %4.2f %% of %.2f V" \
        $net $count [expr {1000 * $worst}] [expr {100 * $worst / $ir_supply}] $ir_supply]
}
close $summary
puts [exec cat $flow_dir/reports/ir_estimate.rpt]
exit
