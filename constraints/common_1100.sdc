# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10% at every corner instead of 5%
foreach macro {fakeram7_128x64 fakeram_256x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Input and output delays of one interface, against the clock words of at_mean_arrival
proc set_port_budget {clock delay inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$clock -max $delay [get_ports $inputs]
        set_input_delay {*}$clock -min 0 [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $delay [get_ports $outputs]
        set_output_delay {*}$clock -min 0 [get_ports $outputs]
    }
}

# DECODE RESET
# rst_n may change at any time and goes only to the first stage of the three-stage reset synchronizer.
# The bound keeps its wire short. A hold check means nothing for an asynchronous pin.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CLOCK-DOMAIN CROSSINGS
# Every path between clk and hclk ends in a synchronizer's first stage or in a register that takes
# held data. Each is bounded to one clk period of data delay, so the held data settles long before
# the synchronized request takes it and the Gray count's bits arrive well within one hclk period of
# each other. Hold is not checked between asynchronous clocks.
set request_synchronizer [get_pins {u_config_sync.u_request_sync.sync_q[0]*/D}]
set fabric_synchronizers [get_pins {
    u_config_sync.u_acknowledge_sync.sync_q[0]*/D
    u_config_sync.u_busy_sync.sync_q[0]*/D
    u_config_sync.u_decode_reset_sync.sync_q[0]*/D
    u_config_sync.errors_crossing*.u_sync.sync_q[0]*/D
    u_config_sync.frame_count_crossing*.u_sync.sync_q[0]*/D
}]
set held_configuration [get_pins {u_config_sync.hold_*/CLK}]

# Configuration request from hclk into its three-stage synchronizer
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to $request_synchronizer
set_false_path -hold -from [get_clocks hclk] -to $request_synchronizer

# Held configuration and error clears, taken by clk only once the request is synchronized
set_max_delay 909 -ignore_clock_latency -from $held_configuration -to [get_clocks clk]
set_false_path -hold -from $held_configuration -to [get_clocks clk]

# Acknowledge, busy, reset status, errors and Gray frame count into their two-stage synchronizers
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to $fabric_synchronizers
set_false_path -hold -from [get_clocks clk] -to $fabric_synchronizers
