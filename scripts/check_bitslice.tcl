source [file join [file dirname [info script]] .. flow config.tcl]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $units}]

set sites [open $::env(CHECK_SITES)]
gets $sites
set checked 0
set faults {}
set worst_x 0.0
set worst_y 0.0
while {[gets $sites line] >= 0} {
    lassign [split $line \t] name site_x site_y orient group
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend faults "$name: missing"
        continue
    }
    lassign [$inst getLocation] x y
    set offset_x [expr {abs($x / double($units) - $site_x)}]
    set offset_y [expr {abs($y / double($units) - $site_y)}]
    set worst_x [expr {max($worst_x, $offset_x)}]
    set worst_y [expr {max($worst_y, $offset_y)}]
    if {$offset_x > $bitslice_tolerance_x + 1e-6 || $offset_y > $bitslice_tolerance_rows * $row_height + 1e-6} {
        lappend faults [format "%s: %.3f um across and %.3f um up from its site (%s)" $name $offset_x $offset_y $group]
    }
    incr checked
}
close $sites

puts [format "bit-slice registers checked: %d, largest offsets %.3f um across and %.3f um up" $checked $worst_x $worst_y]
foreach fault [lrange $faults 0 19] {
    puts "  $fault"
}
if {$checked == 0 || [llength $faults] > 0} {
    puts "FAIL: [llength $faults] registers off their sites"
    exit 1
}
puts "PASS: every register within $bitslice_tolerance_rows row and $bitslice_tolerance_x um of its site"
exit
