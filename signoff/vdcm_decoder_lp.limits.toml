kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000 placed cells

[limits]
derate_percent = 5                 # OCV, early and late
ir_drop_pct = 2.0                  # static drop on each rail

[routing]
top_layer = "M7"                   # M8 and M9 carry power only

[power]
macro_mw.fakeram_256x64 = 4.0      # line buffer at 1 GHz (estimate)
macro_mw.fakeram7_128x64 = 2.5     # input buffer at 1 GHz (estimate)

# CLOCKS
[[timing.clock]]
name = "clk"                       # decode clock
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"                      # fabric clock, asynchronous to clk
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"                         # scan shift on both clocks
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORT BUDGETS
[[timing.port]]
name = ["fm_*"]                    # frame-memory read port, controller across the die
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["pt_*", "re_*"]            # pass-through and re-encoder ports
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["so_*"]                    # scanout to the panel data path
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ahb_*", "hresetn"]        # AHB-Lite slave on hclk, its reset included
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*"]                  # scan ports, in either mode
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"                         # every port in scan shift
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"                         # drive and load at every port, clocks included
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT
[[goal]]
figure = "bench_gpixel_per_s"      # scanout pixels per ns over the workload run
min = 4.0

# POWER
[[goal]]
figure = "power_mw"                # the workload run at 1.0 GHz, macro estimates included; release 1.1 gave 59.3
max = 55.5

[[goal]]
figure = "cell_power_mw"           # the standard cells' share, recorded beside the total
value = "power_mw - macro_power_mw"

# OUTLINE
[[goal]]
figure = "die_area_um2"            # frozen at RTL freeze: 163.080 x 261.090 um at 54% and 1.6:1; never grows
max = 42579
