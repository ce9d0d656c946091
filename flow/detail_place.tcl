source [file join [file dirname [info script]] common.tcl]

load_stage 8_resize

# The half-density strips only steer the global placer. The legalizer would
# take them as hard blockages, so they go before it runs.
foreach blockage [[block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $flow_dir/reports/placement.rpt

# SUPPLY CHECKS
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $flow_dir/reports/grid_$net.rpt
}

report_design_area

save_stage 9_detail_place
write_def $flow_dir/9_detail_place.def
exit
