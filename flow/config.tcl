# DESIGN AND KIT
set design vdcm_decoder
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
    $platform_dir/lef/fakeram7_128x64.lef \
    $platform_dir/lef/fakeram_256x64.lef]
set site_name asap7sc7p5t
set vt_flavours {LVT RVT SLVT}
set macro_libs [list \
    $platform_dir/lib/NLDM/fakeram7_128x64.lib \
    $platform_dir/lib/NLDM/fakeram_256x64.lib]
set tap_master TAPCELL_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG*DC_* *DF*_ASAP7_75t_R *DF*_ASAP7_75t_SL}   ;# flops stay LVT

# FLOORPLAN
set target_utilization 0.54
set aspect_ratio 1.6                  ;# height over width, long sides east and west
set core_size {158.760 254.070}       ;# frozen at RTL freeze, at the target utilization of that netlist
set core_margin {2.16 3.51}           ;# die edge to core, east and west then north and south, so the die is 1.6:1 too
set macro_grid 2.16                   ;# macro origins, so that rows and the M4 pin tracks both line up
set input_buffer_master fakeram7_128x64
set line_buffer_master fakeram_256x64
set channel_height 10.0               ;# between the north and south macro pairs
set macro_halo 1.08                   ;# hard keep-out around every macro
set macro_spacing 0.072               ;# between macros, for the M4 spacing of their wide obstructions
set hold_room_width 3.24              ;# strip along each macro's pin edge, kept half empty for hold buffers
set hold_room_density 50

# PINS
set vertical_pin_layers {M5 M7}       ;# north and south edges
set horizontal_pin_layers {M4 M6}     ;# east and west edges
set pass_through_span 60.0            ;# pt_in_ and pt_out_ pins, centred on the spine
set pass_through_fields {data addr valid}
set edge_pin_spacing 0.432            ;# default pitch of the other groups along their edge
set north_pins {fm_*}
set south_east_pins {re_*}
set east_pins {so_*}
set west_pins {clk rst_n hclk hresetn scan_en ahb_*}
set scan_in_port scan_in
set scan_out_port scan_out

# SCAN
set scan_master_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFHQx4 SDFHx4 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3 DFFLQx4 SDFLx4}
set scan_enable_port scan_en
set scan_chains_main 15               ;# on clk
set scan_chains_fabric 1              ;# on hclk
set fabric_chain 15                   ;# the hclk chain's scan_in and scan_out bit
set main_clock_port clk
set fabric_clock_port hclk
set synchronizer_first_stage {sync_q\\?\[0\\?\]}     ;# regexp on register names

# TAPS
set tap_distance 25

# POWER GRID
set rail_width 0.018
set core_ring {width 0.544 spacing 0.5 offset 0.2}   ;# M8 north and south, M7 east and west
set m7_strap {width 0.544 pitch 5.4 offset 2.7}
set m8_strap {width 1.6 pitch 10.8 offset 2.7}
set m9_strap {width 1.6 pitch 10.8 offset 2.7}
set macro_m5_strap {width 0.12 pitch 2.16 offset 0.54}
set macro_m6_strap {width 0.288 pitch 2.16 offset 0.54}
set v6_cut_pitch 0.078                ;# V6 spacing rule of the DRC deck, tighter than the LEF
set v8_cut_pitch 0.114
set grid_pin_layer M9

# BIT-SLICE PLACEMENT
set bitslice_modules {inverse_transform reconstruction}   ;# units whose registers go in columns
set bitslice_column_gap 2.7           ;# room for the logic between two register columns
set bitslice_edge_offset 1.08         ;# from the hold-buffer strip to the first column
set pass_through_rows 8               ;# register rows of each pass-through stage
set pass_through_row_offset 4         ;# rows between the core edge and the stage registers
set bitslice_tolerance_x 2.0
set bitslice_tolerance_rows 1

# PLACEMENT
set port_buffer BUFx2_ASAP7_75t_L
set place_density 0.62
set place_pad_left 1
set place_pad_right 1

# TIMING AND ROUTING
set min_routing_layer M2
set max_routing_layer M7
set clock_wire_layer M5
set worst_paths 20

# CLOCK TREE
set timing_corners {slow SS fast FF}  ;# scene, then library corner
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_branch_buffer BUFx12_ASAP7_75t_L
set clock_tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_gate_dont_use {ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL}   ;# clock gates stay LVT when the builder sizes them
set clock_max_skew 30
set clock_gates_at_sinks 0            ;# move each clock gate to the centre of its registers before the trees
set clock_sink_cluster_size {}        ;# registers under a leaf buffer, or the builder's own choice
set clock_sink_cluster_diameter {}    ;# microns
set clock_sink_buffer {}              ;# leaf buffer, or the builder's own choice
set clock_max_slew {}                 ;# ps at the registers, or the builder's aim from the libraries
set clock_trunk_layers M5-M7
set scan_enable_leaf_buffer BUFx4_ASAP7_75t_R
set scan_enable_branch_buffer BUFx8_ASAP7_75t_R
set scan_enable_leaf_loads 24
set scan_enable_fanout 12

# REPAIR
set setup_margin 10
set hold_margin 5
set eco_hold_margin 2                 ;# on sign-off's parasitics the ECO's session read hold within 0.5 ps of sign-off; 1.5 ps more for the rerouted wires
set hold_cells {HB*xp67_ASAP7_75t_R}  ;# delay cells, barred with the other *xp* cells except for hold repair

# ROUTING
set global_route_adjustments {}       ;# layer range and share of its tracks held back
set fill_cells {}                     ;# each flavour, since a gap takes fill of its neighbours' implant
foreach flavour {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set extraction_rules rcx_patterns.rules

# IR ESTIMATE
set ir_supply 0.7
set ir_feed_spacing 25.0              ;# pad-layer feeds along every M9 strap
set ir_macro_power {fakeram_256x64 5.4e-3 fakeram7_128x64 3.9e-3}   ;# watts: estimate plus Liberty with the clock gated
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# GRADES AND IMPLEMENTATIONS
# A grade is the same block for a faster clock, and the low-power level the
# same block built for less power. Each one's file changes only the settings
# above that it needs, each with its reason, so the released levels, which
# set none, build as before.
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
    source [file join [file dirname [info script]] grade_$::env(FLOW_GRADE).tcl]
}
