# CLOCKS
# clk and hclk come from unrelated sources and keep no fixed phase, so they are asynchronous.
# No clock groups are set, because every path between them is bounded in common_1100.sdc instead.
create_clock -name clk -period 909 [get_ports clk]
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift is off in functional mode, which also holds the clock gates' test enables low
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common_1100.sdc]

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers once the clock tree is built.
source /opt/signoff/sdc.tcl
set decode_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# Frame-memory read
set_port_budget $decode_clock 500 \
    {fm_req_ready fm_rsp_valid fm_rsp_data* fm_rsp_last} \
    {fm_req_valid fm_req_addr* fm_req_beats* fm_rsp_ready}

# Pass-through
set_port_budget $decode_clock 400 {pt_in_*} {pt_out_*}

# Re-encoder
set_port_budget $decode_clock 400 \
    {re_req_valid re_req_slice_row* re_req_slice_col* re_px_ready} \
    {re_req_ready re_px_valid re_px_data* re_px_last}

# Scanout
set_port_budget $decode_clock 450 {so_ready} {so_valid so_data* so_frame_start so_row_end}

# AHB-Lite slave, its reset included
set_port_budget $fabric_clock 2000 \
    {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready} \
    {ahb_hrdata* ahb_hreadyout ahb_hresp}

# Scan: chains 0 to 14 are on clk and chain 15 on hclk, each at 40% of its period
set decode_scan_in {}
set decode_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend decode_scan_in "scan_in\[$chain\]"
    lappend decode_scan_out "scan_out\[$chain\]"
}
set_port_budget $decode_clock 364 $decode_scan_in $decode_scan_out
set_port_budget $fabric_clock 1600 {scan_in[15]} {scan_out[15]}
