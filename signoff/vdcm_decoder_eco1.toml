include = ["signoff/vdcm_decoder.limits.toml", "signoff/vdcm_decoder.sources.toml"]
name = "vdcm_decoder_eco1"
patience = 3                       # the timing audit of one mode at SS took 34 minutes here and 51 to over 60 on a busier machine
design = "eco/design.json"

[files]
synth = "build/eco1/synth/vdcm_decoder.v"
def = "build/eco1/flow/final.def"
gds = "build/eco1/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after the floorplan and stitches the chains after global placement"

# UNUSED PORTS
[[allow]]
what = "unread_input"
names = ["ahb_hsize", "ahb_hburst", "ahb_hprot"]
reason = "every write writes the whole word, so the slave needs no size, burst or protection attribute"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "the registers are word-addressed, and htrans[1] alone tells a transfer from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
         "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register field is wider than 24 bits"

[[allow]]
what = "unread_input"
names = ["fm_rsp_last"]
reason = "each request's beat count is known when it is issued, so the last flag adds nothing"

[[allow]]
what = "unread_input"
names = ["re_req_slice_col[2]"]
reason = "column values 4 to 7 select the column of the two low bits"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the asynchronous decode reset enters only the three-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.request_q"]
reason = "configuration request into a three-stage synchronizer on clk"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.hold_*"]
reason = "configuration and error clears held on hclk while the synchronized request takes them"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.acknowledge_q"]
reason = "acknowledge back into a two-stage synchronizer on hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_job_control.busy", "u_config_sync.decode_reset_q", "u_config_sync.errors_q"]
reason = "busy, decode reset status and sticky error bits into two-stage synchronizers on hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.frame_gray_q"]
reason = "Gray-coded frame count, one two-stage synchronizer a bit on hclk"

# POWER
# The chip's pad-layer grid feeds every M9 strap through V9, from 12.5 um above the strap's south
# end and then every 25 um. The points are in signoff/vdcm_decoder.sources.toml, written from the
# built grid by make power-sources.
[power]
workload = "test=workload"

# HAND-OFF VIEWS
# Release 1.1's views stand in a folder of their own, so that 1.0's stay in handoff/.
[[rebuilt]]
committed = "handoff_1_1/*.lef"
built = "build/eco1/handoff/*.lef"

[[rebuilt]]
committed = "handoff_1_1/*.lib"
built = "build/eco1/handoff/*.lib"

[[rebuilt]]
committed = "handoff_1_1/*.sdc"
built = "build/eco1/handoff/*.sdc"

# FROZEN 1.0 LAYOUT
[frozen]
start = "build/flow/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_ahb_registers.ahb_hreadyout$_SDFF_PP1_", "u_ahb_registers.ahb_hresp$_DFF_P_", "_131557_", "_131558_"]
reason = "the two response flops are new sinks of the hclk tree, and the two tie cells that held ahb_hresp low and ahb_hreadyout high are removed, since the flops drive those ports through the same port buffers now"

# ECO SIZE
# The cells are the two flops and the 27 gates of their next-state and output
# logic as synthesis gave them; the ports keep their 1.0 port buffers. The
# trial ECO rerouted 49 nets, the 47 whose pins changed and the two tie nets;
# the allowance of six covers neighbours that the router may still move.
[[goal]]
figure = "cells_added"
max = 29

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 55

# FAULTS
# Each of the project's own checks on the ECO layout is run once more on a damaged copy of what it reads, and must fail.
[[fault]]
name = "eco_bitslice_site_moved"
build = "python3 tests/faults/move_bitslice_site.py build/flow/bitslice_sites.tsv"
command = "make LEVEL=eco1 check-bitslice-routed"
says = "registers off their sites"
needs = ["build/eco1/flow/final.odb", "build/flow/bitslice_sites.tsv"]
release = true

[[fault]]
name = "eco_slvt_share_over_limit"
build = "python3 tests/faults/swap_to_slvt.py build/eco1/flow/final.def"
command = "make LEVEL=eco1 check-vt-final"
says = "above the 25% limit"
needs = ["build/eco1/flow/final.def"]

[[fault]]
name = "eco_pin_on_wrong_edge"
build = "make LEVEL=eco1 damage-db DAMAGE_DB=build/eco1/flow/final.odb DAMAGE_SCRIPT=tests/faults/move_pin.tcl"
command = "make LEVEL=eco1 check-floorplan-built"
says = "so_valid is on the west edge"
needs = ["build/eco1/flow/final.odb"]
release = true

[[fault]]
name = "eco_feed_point_dropped"
build = "python3 tests/faults/drop_feed_point.py build/eco1/flow/power_sources.toml"
command = "make LEVEL=eco1 check-power-sources"
says = "FAIL power sources"
needs = ["build/eco1/flow/power_sources.toml"]

[[fault]]
name = "eco_scan_chain_cut"
build = "python3 tests/faults/cut_scan_chain.py build/eco1/flow/final.v"
command = "make LEVEL=eco1 scan-shift-final"
says = "FAIL"
needs = ["build/eco1/flow/final.v", "build/eco1/flow/scan_chains_clock_tree.tsv",
         "build/eco1/flow/reports/scan_chains_clock_tree.rpt", "build/eco1/src/tb/scan_shift_tb.sv"]
release = true

[[fault]]
name = "eco_response_flop_never_reset"
build = "python3 tests/faults/hold_response_flop.py build/eco1/flow/final.v"
command = "make LEVEL=eco1 reset-x-run RESET_X_NETLIST=build/eco1/flow/final.v"
says = "FAIL"
needs = ["build/eco1/flow/final.v", "build/eco1/src/tb/reset_x_tb.sv"]
release = true

[[fault]]
name = "eco_port_arc_over_budget"
build = "python3 tests/faults/slow_port_arc.py build/eco1/handoff/vdcm_decoder_ss.lib"
command = "make LEVEL=eco1 check-port-budgets"
says = "misses its 450 ps budget"
needs = ["build/eco1/handoff/vdcm_decoder_ss.lib", "build/eco1/handoff/vdcm_decoder_ff.lib"]

[[fault]]
name = "eco_scan_chains_unbalanced"
build = "python3 tests/faults/unbalance_chains.py build/eco1/flow/scan_chains_clock_tree.tsv"
command = "make LEVEL=eco1 check-chain-balance"
says = "FAIL chain balance"
needs = ["build/eco1/flow/scan_chains_clock_tree.tsv"]
