# CLOCK GATING
# Enable flops of three bits or more get an inferred gate of the RTL wrapper's
# LVT cell, since synthesis would otherwise pick SLVT gates and the clock path
# is LVT. A gate drives at most 32 flops, so the tree builder can hang each
# one on a single leaf net. Groups whose enable is true in half the workload's
# cycles or more keep their feedback mux: a gate saves them little and adds
# a clock stage in front of paths that launch most cycles.
set ungated_list [file join [file dirname [info script]] ungated_registers.txt]
if {[info exists ::env(SYNTH_UNGATED_LIST)]} {
    set ungated_list $::env(SYNTH_UNGATED_LIST)
}
set ungated {}
set handle [open $ungated_list]
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match #* $line]} {
        continue
    }
    lappend ungated [lindex [split $line \t] 0]
}
close $handle

set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 3 -max_bits 32 -except $ungated
