lassign $argv out_dir threads sdc_file
set rtl_files [lrange $argv 3 end]
set top vdcm_decoder

# LIBRARIES
# LVT is read first and so sets the time unit (ps). The macros come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] end]
    }
}
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib

# DFFHQx4 has no scan twin, so every flop maps to DFFHQN, which the flow swaps for SDFH after
# the floorplan. Flops other than LVT are barred so that all share the clock tree's flavour.
# The fractional-drive cells (xp, x1p) stay out, as in the layout flow.
set_dont_use {
    DFFHQx4_ASAP7_75t_*
    SDF*_ASAP7_75t_*
    DFF*_ASAP7_75t_R
    DFF*_ASAP7_75t_SL
    *x1p*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
}

set_thread_count $threads

# DESIGN
read_rtl -top $top {*}$rtl_files

# Registers keep their RTL names and polarity, because the bit-slice placement and the
# equivalence and sign-off checks find them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# A level that gates its enable flops names its settings here
if {[info exists ::env(SYNTH_CLOCK_GATING)]} {
    source $::env(SYNTH_CLOCK_GATING)
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# The clock gates are instantiated by hand, and each stays even where its enable is constant.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*} *]

# SYNTHESIS
synthesize -stages $out_dir/hints

# REPORTS
report_results > $out_dir/results.rpt
report_estimate > $out_dir/estimate.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 4 > $out_dir/paths.rpt
write_register_record $out_dir/registers.tsv

# Cell count, area and Vt mix. Macros are counted apart from the standard cells.
set total_cells 0
set total_area 0.0
foreach vt {LVT RVT SLVT macro} {
    set vt_cells($vt) 0
    set vt_area($vt) 0.0
}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    switch -glob -- $master {
        *_ASAP7_75t_L  { set vt LVT }
        *_ASAP7_75t_R  { set vt RVT }
        *_ASAP7_75t_SL { set vt SLVT }
        default        { set vt macro }
    }
    incr vt_cells($vt)
    set vt_area($vt) [expr {$vt_area($vt) + $area}]
    incr total_cells
    set total_area [expr {$total_area + $area}]
}
set standard_cells [expr {$total_cells - $vt_cells(macro)}]
set standard_area [expr {$total_area - $vt_area(macro)}]

set report [open $out_dir/cells.rpt w]
puts $report [format "%-10s %8s %8s %12s %8s" group cells share area_um2 share]
foreach vt {LVT RVT SLVT} {
    puts $report [format "%-10s %8d %7.1f%% %12.1f %7.1f%%" $vt $vt_cells($vt) \
        [expr {100.0 * $vt_cells($vt) / max(1, $standard_cells)}] $vt_area($vt) \
        [expr {100.0 * $vt_area($vt) / max(1.0, $standard_area)}]]
}
puts $report [format "%-10s %8d %8s %12.1f" standard $standard_cells "" $standard_area]
puts $report [format "%-10s %8d %8s %12.1f" macros $vt_cells(macro) "" $vt_area(macro)]
puts $report [format "%-10s %8d %8s %12.1f" total $total_cells "" $total_area]
close $report

# NETLIST
write_hints $out_dir/hints
write_netlist $out_dir/$top.v
