include = ["signoff/vdcm_decoder_lp.limits.toml", "signoff/vdcm_decoder.sources.toml"]
name = "vdcm_decoder_r14"
patience = 3                       # as at the low-power level, whose timing audits took 22 and 30 minutes here
design = "eco/design_1_4.json"

[files]
synth = "build/r14/synth/vdcm_decoder.v"
def = "build/r14/flow/final.def"
gds = "build/r14/flow/final.gds"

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
# Release 1.4's views stand in a folder of their own, beside those of the released levels.
[[rebuilt]]
committed = "handoff_1_4/*.lef"
built = "build/r14/handoff/*.lef"

[[rebuilt]]
committed = "handoff_1_4/*.lib"
built = "build/r14/handoff/*.lib"

[[rebuilt]]
committed = "handoff_1_4/*.sdc"
built = "build/r14/handoff/*.sdc"

# SLOT IN THE CHIP
# Release 1.4 is placed and routed afresh, so only its boundary is held to
# the routed 1.0 layout, whose pins, pin order and outline release 1.1 kept.
[frozen]
start = "build/flow/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.4 drops into the slot of releases 1.1 and 1.3, so the chip's floorplan and its routes to the block take it unchanged"

# FAULTS
# Each of the project's own checks on release 1.4 is run once more on a damaged copy of what it reads, and must fail.
[[fault]]
name = "r14_bitslice_site_moved"
build = "python3 tests/faults/move_bitslice_site.py build/r14/flow/bitslice_sites.tsv"
command = "make LEVEL=r14 check-bitslice-routed"
says = "registers off their sites"
needs = ["build/r14/flow/final.odb", "build/r14/flow/bitslice_sites.tsv"]
release = true

[[fault]]
name = "r14_slvt_share_over_limit"
build = "python3 tests/faults/swap_to_slvt.py build/r14/flow/final.def"
command = "make LEVEL=r14 check-vt-final"
says = "above the 25% limit"
needs = ["build/r14/flow/final.def"]

[[fault]]
name = "r14_pin_on_wrong_edge"
build = "make LEVEL=r14 damage-db DAMAGE_DB=build/r14/flow/8_resize.odb DAMAGE_SCRIPT=tests/faults/move_pin.tcl"
command = "make LEVEL=r14 check-floorplan-built"
says = "so_valid is on the west edge"
needs = ["build/r14/flow/8_resize.odb"]
release = true

[[fault]]
name = "r14_routed_pin_on_wrong_edge"
build = "make LEVEL=r14 damage-db DAMAGE_DB=build/r14/flow/final.odb DAMAGE_SCRIPT=tests/faults/move_pin.tcl"
command = "make LEVEL=r14 check-floorplan-built FLOORPLAN_DB=build/r14/flow/final.odb FLOORPLAN_STAGE=routed"
says = "so_valid is on the west edge"
needs = ["build/r14/flow/final.odb"]
release = true

[[fault]]
name = "r14_feed_point_dropped"
build = "python3 tests/faults/drop_feed_point.py build/r14/flow/power_sources.toml"
command = "make LEVEL=r14 check-power-sources"
says = "FAIL power sources"
needs = ["build/r14/flow/power_sources.toml"]

[[fault]]
name = "r14_scan_chain_cut"
build = "python3 tests/faults/cut_scan_chain.py build/r14/flow/final.v"
command = "make LEVEL=r14 scan-shift-final"
says = "FAIL"
needs = ["build/r14/flow/final.v", "build/r14/flow/scan_chains_clock_tree.tsv",
         "build/r14/flow/reports/scan_chains_clock_tree.rpt", "build/r14/src/tb/scan_shift_tb.sv"]
release = true

[[fault]]
name = "r14_response_flop_never_reset"
build = "python3 tests/faults/hold_response_flop.py build/r14/flow/final.v"
command = "make LEVEL=r14 reset-x-run RESET_X_NETLIST=build/r14/flow/final.v"
says = "FAIL"
needs = ["build/r14/flow/final.v", "build/r14/src/tb/reset_x_tb.sv"]
release = true

[[fault]]
name = "r14_port_arc_over_budget"
build = "python3 tests/faults/slow_port_arc.py build/r14/handoff/vdcm_decoder_ss.lib"
command = "make LEVEL=r14 check-port-budgets"
says = "misses its 450 ps budget"
needs = ["build/r14/handoff/vdcm_decoder_ss.lib", "build/r14/handoff/vdcm_decoder_ff.lib", "constraints/func.sdc"]

[[fault]]
name = "r14_scan_chains_unbalanced"
build = "python3 tests/faults/unbalance_chains.py build/r14/flow/scan_chains_clock_tree.tsv"
command = "make LEVEL=r14 check-chain-balance"
says = "FAIL chain balance"
needs = ["build/r14/flow/scan_chains_clock_tree.tsv"]

[[fault]]
name = "r14_clock_gate_test_enable_tied"
build = "make LEVEL=r14 damage-db DAMAGE_DB=build/r14/flow/8_resize.odb DAMAGE_SCRIPT=tests/faults/tie_gate_test_enable.tcl"
command = "make LEVEL=r14 check-floorplan-built"
says = "not scan_en"
needs = ["build/r14/flow/8_resize.odb"]
release = true

[[fault]]
name = "r14_routed_clock_gate_test_enable_tied"
build = "make LEVEL=r14 damage-db DAMAGE_DB=build/r14/flow/final.odb DAMAGE_SCRIPT=tests/faults/tie_gate_test_enable.tcl"
command = "make LEVEL=r14 check-floorplan-built FLOORPLAN_DB=build/r14/flow/final.odb FLOORPLAN_STAGE=routed"
says = "not scan_en"
needs = ["build/r14/flow/final.odb"]
release = true
