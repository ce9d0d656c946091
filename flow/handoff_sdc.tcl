source [file join [file dirname [info script]] common.tcl]

# Each mode's constraints as sign-off reads them, with every port budget
# tied to the register clock pin that at_mean_arrival picked on the
# extracted wires at both corners, so the files need no helper to be read.
set handoff_dir $::env(HANDOFF_DIR)
load_stage_corners final
read_modes_after_tree [list read_spef $flow_dir/final.spef]
foreach mode {func shift} {
    write_sdc -mode $mode -map_hpins -digits 3 $handoff_dir/${design}_$mode.sdc
}
exit
