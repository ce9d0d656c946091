source [file join [file dirname [info script]] .. flow common.tcl]

# Both corners and both modes, as the repairs saw them
load_stage_corners $::env(REPORT_STAGE)
set_wire_model
if {[info exists ::env(REPORT_SPEF)]} {
    read_modes_after_tree [list read_spef $::env(REPORT_SPEF)]
} else {
    read_modes_after_tree {estimate_parasitics -placement}
}

# HOLD BUFFERS
# Hold repair names its cells hold<N>. A run of them between two other pins
# is one repaired connection: it is counted once, by what drives its head
# and by what its tail drives.
proc is_hold {inst} {
    return [regexp {^hold[0-9]+$} [$inst getName]]
}

# The worst hold path through a run's head names both of its ends.
proc path_ends {inst} {
    set worst ""
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        foreach path [find_timing_paths -corner $scene -path_delay min -through [get_pins [$inst getName]/A] \
                -group_path_count 1 -endpoint_path_count 1] {
            if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
                set worst $path
            }
        }
    }
    if {$worst eq ""} {
        return [list "untimed" "untimed"]
    }
    return [list [point_kind [get_property $worst startpoint] start] [point_kind [get_property $worst endpoint] end]]
}

proc point_kind {pin side} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        if {[string match scan_* $name]} {
            return "scan port"
        }
        return [expr {$side eq "start" ? "input port" : "output port"}]
    }
    set inst [[block] findInst [get_full_name [get_property $pin instance]]]
    if {[[$inst getMaster] isBlock]} {
        return "macro"
    }
    if {$side eq "end" && [get_property $pin lib_pin_name] eq "SI"} {
        return "register SI"
    }
    return "register"
}

set heads {}
set count 0
set area 0.0
foreach inst [[block] getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    incr count
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    set input ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input [$iterm getNet]
        }
    }
    set driven_by_hold 0
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [is_hold [$iterm getInst]]} {
            set driven_by_hold 1
        }
    }
    if {!$driven_by_hold} {
        lappend heads $inst
    }
}
if {$count == 0} {
    fail "no hold cells (hold<N>) in $::env(REPORT_DB)"
}

# Each run is charged to the ends of the worst hold path through it, over
# both corners and both modes.
set cells_by_kind {}
set area_by_kind {}
proc run_cells {inst} {
    set cells [list $inst]
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [is_hold [$iterm getInst]]} {
            lappend cells {*}[run_cells [$iterm getInst]]
        }
    }
    return $cells
}
foreach head $heads {
    lassign [path_ends $head] from to
    set key "$from -> $to"
    set cells [run_cells $head]
    dict incr cells_by_kind $key [llength $cells]
    set run_area 0.0
    foreach cell $cells {
        set master [$cell getMaster]
        set run_area [expr {$run_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    dict set area_by_kind $key [expr {[dict exists $area_by_kind $key] ? [dict get $area_by_kind $key] + $run_area : $run_area}]
}

set lines [list [format "%d hold cells, %.1f um2, in %d runs" $count $area [llength $heads]]]
foreach key [lsort [dict keys $cells_by_kind]] {
    lappend lines [format "%6d cells %8.1f um2  %s" [dict get $cells_by_kind $key] [dict get $area_by_kind $key] $key]
}
write_figures $::env(REPORT_FILE) $lines
exit
