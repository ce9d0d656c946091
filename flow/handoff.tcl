source [file join [file dirname [info script]] common.tcl]

# One corner a session, since a timing model written with several corners
# loaded takes the slow corner's delays into the fast view.
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
load_stage final $corner

# The model leaves out the ports' driving cell, which it would otherwise add
# to every arc. The chip's own drivers take its place at integration.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints_after_tree [list read_spef $flow_dir/final.spef]

set name [string tolower $corner]
write_timing_model -library_name ${design}_$name -cell_name $design $handoff_dir/${design}_$name.lib

# ABSTRACT
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
}
exit
