# CLOCKS
# Both clocks keep their own sources in shift, so they stay asynchronous at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

source [file join [file dirname [info script]] common_1100.sdc]

# PORT BUDGETS
# Every port takes 40% of the shift period, counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set decode_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# Decode-domain interfaces
set_port_budget $decode_clock 4000 \
    {fm_req_ready fm_rsp_valid fm_rsp_data* fm_rsp_last pt_in_* re_req_valid re_req_slice_row* re_req_slice_col* \
     re_px_ready so_ready} \
    {fm_req_valid fm_req_addr* fm_req_beats* fm_rsp_ready pt_out_* re_req_ready re_px_valid re_px_data* re_px_last \
     so_valid so_data* so_frame_start so_row_end}

# AHB-Lite slave, its reset included
set_port_budget $fabric_clock 4000 \
    {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready} \
    {ahb_hrdata* ahb_hreadyout ahb_hresp}

# Scan: chains 0 to 14 are on clk and chain 15 on hclk
set decode_scan_in {}
set decode_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend decode_scan_in "scan_in\[$chain\]"
    lappend decode_scan_out "scan_out\[$chain\]"
}
set_port_budget $decode_clock 4000 $decode_scan_in $decode_scan_out
set_port_budget $fabric_clock 4000 {scan_in[15]} {scan_out[15]}

# scan_en reaches the flops and clock gates of both domains
set_input_delay {*}$decode_clock -max 4000 [get_ports scan_en]
set_input_delay {*}$decode_clock -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_clock -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_clock -min 0 -add_delay [get_ports scan_en]
