source [file join [file dirname [info script]] common.tcl]

load_stage 14_eco

# A netlist reader refuses an instance and a net of one name.
set net_names {}
foreach net [[block] getNets] {
    dict set net_names [$net getName] 1
}
set clashes {}
foreach inst [[block] getInsts] {
    if {[dict exists $net_names [$inst getName]]} {
        lappend clashes [$inst getName]
    }
}
if {[llength $clashes] > 0} {
    fail "[llength $clashes] instances share their name with a net, such as [lrange $clashes 0 4]"
}

save_stage final
write_def $flow_dir/final.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $flow_dir/final.v
exit
