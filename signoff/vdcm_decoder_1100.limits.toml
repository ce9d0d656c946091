kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the 50,000 placed cells first planned, as at 1.0 GHz

[limits]
derate_percent = 5                 # OCV, early and late
ir_drop_pct = 2.0                  # static drop on each rail

[routing]
top_layer = "M7"                   # M8 and M9 carry power only

[power]
macro_mw.fakeram_256x64 = 4.4      # line buffer at 1.1 GHz (estimate, scaled from 4.0 mW at 1 GHz)
macro_mw.fakeram7_128x64 = 2.75    # input buffer at 1.1 GHz (estimate, scaled from 2.5 mW at 1 GHz)

[timing]
max_delay_ns = 0.909               # crossing and decode-reset bounds follow one clk period

# CLOCKS
[[timing.clock]]
name = "clk"                       # decode clock of the 1.1 GHz grade
modes = ["func"]
period_ns = 0.909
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
name = ["fm_*"]                    # frame-memory read port, controller across the die; absolute, as at 1.0 GHz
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
figure = "bench_gpixel_per_s"      # scanout pixels per ns over the workload run at 0.909 ns
min = 4.4

# OUTLINE
[[goal]]
figure = "die_area_um2"            # the 1.0 outline, 163.080 x 261.090 um: the grade takes the same slot
max = 42579
