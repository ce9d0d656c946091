source [file join [file dirname [info script]] common.tcl]

load_stage 2_scan_swap

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect

set taps 0
set tap_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        incr taps
        set tap_area [expr {$tap_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
puts [format "taps and end caps: %d cells, %.1f um2" $taps $tap_area]

save_stage 3_taps
exit
