source [file join [file dirname [info script]] .. flow common.tcl]

read_db $::env(NETLIST_DB)
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $::env(NETLIST_FILE)
exit
