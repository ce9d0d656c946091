include = ["signoff/vdcm_decoder.limits.toml", "signoff/vdcm_decoder.sources.toml"]
patience = 3                       # the timing audit of one mode at SS took 34 minutes here and 51 to over 60 on a busier machine
design = "design.json"

[files]
synth = "build/synth/vdcm_decoder.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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

# CONSTANT AND UNUSED PORTS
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

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the slave has no wait states and never answers with an error"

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
# The committed views of handoff/ equal the ones that make handoff builds from this checkout.
[[rebuilt]]
committed = "handoff/*.lef"
built = "build/handoff/*.lef"

[[rebuilt]]
committed = "handoff/*.lib"
built = "build/handoff/*.lib"

[[rebuilt]]
committed = "handoff/*.sdc"
built = "build/handoff/*.sdc"

# FAULTS
# Each of the project's own checks is run once more on a damaged copy of what it reads, and must fail.
[[fault]]
name = "bitslice_site_moved"
build = "python3 tests/faults/move_bitslice_site.py build/flow/bitslice_sites.tsv"
command = "make check-bitslice-routed"
says = "registers off their sites"
needs = ["build/flow/final.odb", "build/flow/bitslice_sites.tsv"]
release = true

[[fault]]
name = "slvt_share_over_limit"
build = "python3 tests/faults/swap_to_slvt.py build/flow/final.def"
command = "make check-vt-final"
says = "above the 25% limit"
needs = ["build/flow/final.def"]

[[fault]]
name = "pin_on_wrong_edge"
build = "make damage-db DAMAGE_DB=build/flow/8_resize.odb DAMAGE_SCRIPT=tests/faults/move_pin.tcl"
command = "make check-floorplan-built"
says = "so_valid is on the west edge"
needs = ["build/flow/8_resize.odb"]
release = true

[[fault]]
name = "feed_point_dropped"
build = "python3 tests/faults/drop_feed_point.py build/flow/power_sources.toml"
command = "make check-power-sources"
says = "FAIL power sources"
needs = ["build/flow/power_sources.toml"]

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/cut_scan_chain.py build/flow/final.v"
command = "make scan-shift-final"
says = "FAIL"
needs = ["build/flow/final.v", "build/flow/scan_chains_clock_tree.tsv", "build/flow/reports/scan_chains_clock_tree.rpt"]
release = true

[[fault]]
patch = "tests/faults/clock_gate_reset.patch"
build = "make synth"
command = "make reset-x-netlist"
says = "FAIL"
release = true

[[fault]]
name = "port_arc_over_budget"
build = "python3 tests/faults/slow_port_arc.py build/handoff/vdcm_decoder_ss.lib"
command = "make check-port-budgets"
says = "misses its 450 ps budget"
needs = ["build/handoff/vdcm_decoder_ss.lib", "build/handoff/vdcm_decoder_ff.lib"]

[[fault]]
name = "scan_chains_unbalanced"
build = "python3 tests/faults/unbalance_chains.py build/flow/scan_chains_clock_tree.tsv"
command = "make check-chain-balance"
says = "FAIL chain balance"
needs = ["build/flow/scan_chains_clock_tree.tsv"]
