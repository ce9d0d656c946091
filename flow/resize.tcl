source [file join [file dirname [info script]] common.tcl]

load_stage 7_scan_stitch
read_sdc $::env(FLOW_SDC)
set_wire_model
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# CONSTRAINT CHECKS
# Every endpoint must be timed, now that the scan outputs have drivers. The
# timer also lists an endpoint that a set_max_delay alone bounds (rst_n into
# its synchronizer), so an endpoint counts as open only if no path reaches it.
set unconstrained $flow_dir/reports/unconstrained.rpt
check_setup -unconstrained_endpoints -verbose > $unconstrained
set listing [open $unconstrained]
set open {}
foreach line [split [read $listing] \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        set endpoint [get_pins -quiet $name]
        if {[llength $endpoint] == 0} {
            set endpoint [get_ports -quiet $name]
        }
        if {[llength $endpoint] == 0 || [llength [find_timing_paths -to $endpoint -path_delay max]] == 0} {
            lappend open $name
        }
    }
}
close $listing
if {[llength $open] > 0} {
    fail "[llength $open] unconstrained endpoints, such as [lrange $open 0 9]"
}

# PORT BUFFERS AND ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design

# SUPPLY CHECKS
# Cells touch the rails only once they are legal, so the grid is checked
# here with the macros alone, and every cell's supply pins by their nets.
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
set unpowered {}
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unpowered] > 0} {
    fail "[llength $unpowered] supply pins on no net, such as [lrange $unpowered 0 4]"
}

report_design_area

save_stage 8_resize
write_def $flow_dir/8_resize.def
write_verilog -remove_cells [list $tap_master] $flow_dir/8_resize.v
exit
