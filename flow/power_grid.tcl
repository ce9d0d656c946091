source [file join [file dirname [info script]] common.tcl]

load_stage 3_taps

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 join the M8 and M9 mesh only through M7 straps under the
# M9 straps, so that every via stack runs straight down from the mesh. A ring
# in the core margin feeds the rail ends beyond the outermost straps.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins $grid_pin_layer
add_pdn_ring -grid core -layers {M8 M7} -widths [dict get $core_ring width] \
    -spacings [dict get $core_ring spacing] -core_offsets [dict get $core_ring offset]
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins -extend_to_core_ring
foreach {layer strap} [list M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset] \
        -spacing [expr {[dict get $strap pitch] / 2.0 - [dict get $strap width]}] -extend_to_core_ring
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# MACRO GRIDS
# Each macro's M4 supply bars are crossed by M5 straps, and those by M6
# straps that meet the core grid's M7.
define_pdn_grid -name macros -macro -cells [list $input_buffer_master $line_buffer_master] \
    -grid_over_boundary -halo {0 0 0 0}
foreach {layer strap} [list M5 $macro_m5_strap M6 $macro_m6_strap] {
    add_pdn_stripe -grid macros -layer $layer -width [dict get $strap width] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset] \
        -spacing [expr {[dict get $strap pitch] / 2.0 - [dict get $strap width]}]
}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $v6_cut_pitch

pdngen

save_stage 4_power_grid
exit
