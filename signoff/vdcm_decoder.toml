include = "signoff/vdcm_decoder.limits.toml"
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
# end and then every 25 um. The points below are the strap centres of the present outline
# (162.972 x 261.090 um) and must be written again from the power grid whenever the outline changes.
[power]
workload = "test=workload"
sources.VDD = [
    ["M9", 4.86, 14.222], ["M9", 4.86, 39.222], ["M9", 4.86, 64.222], ["M9", 4.86, 89.222], ["M9", 4.86, 114.222], ["M9", 4.86, 139.222], ["M9", 4.86, 164.222], ["M9", 4.86, 189.222], ["M9", 4.86, 214.222], ["M9", 4.86, 239.222],
    ["M9", 15.66, 14.222], ["M9", 15.66, 39.222], ["M9", 15.66, 64.222], ["M9", 15.66, 89.222], ["M9", 15.66, 114.222], ["M9", 15.66, 139.222], ["M9", 15.66, 164.222], ["M9", 15.66, 189.222], ["M9", 15.66, 214.222], ["M9", 15.66, 239.222],
    ["M9", 26.46, 14.222], ["M9", 26.46, 39.222], ["M9", 26.46, 64.222], ["M9", 26.46, 89.222], ["M9", 26.46, 114.222], ["M9", 26.46, 139.222], ["M9", 26.46, 164.222], ["M9", 26.46, 189.222], ["M9", 26.46, 214.222], ["M9", 26.46, 239.222],
    ["M9", 37.26, 14.222], ["M9", 37.26, 39.222], ["M9", 37.26, 64.222], ["M9", 37.26, 89.222], ["M9", 37.26, 114.222], ["M9", 37.26, 139.222], ["M9", 37.26, 164.222], ["M9", 37.26, 189.222], ["M9", 37.26, 214.222], ["M9", 37.26, 239.222],
    ["M9", 48.06, 14.222], ["M9", 48.06, 39.222], ["M9", 48.06, 64.222], ["M9", 48.06, 89.222], ["M9", 48.06, 114.222], ["M9", 48.06, 139.222], ["M9", 48.06, 164.222], ["M9", 48.06, 189.222], ["M9", 48.06, 214.222], ["M9", 48.06, 239.222],
    ["M9", 58.86, 14.222], ["M9", 58.86, 39.222], ["M9", 58.86, 64.222], ["M9", 58.86, 89.222], ["M9", 58.86, 114.222], ["M9", 58.86, 139.222], ["M9", 58.86, 164.222], ["M9", 58.86, 189.222], ["M9", 58.86, 214.222], ["M9", 58.86, 239.222],
    ["M9", 69.66, 14.222], ["M9", 69.66, 39.222], ["M9", 69.66, 64.222], ["M9", 69.66, 89.222], ["M9", 69.66, 114.222], ["M9", 69.66, 139.222], ["M9", 69.66, 164.222], ["M9", 69.66, 189.222], ["M9", 69.66, 214.222], ["M9", 69.66, 239.222],
    ["M9", 80.46, 14.222], ["M9", 80.46, 39.222], ["M9", 80.46, 64.222], ["M9", 80.46, 89.222], ["M9", 80.46, 114.222], ["M9", 80.46, 139.222], ["M9", 80.46, 164.222], ["M9", 80.46, 189.222], ["M9", 80.46, 214.222], ["M9", 80.46, 239.222],
    ["M9", 91.26, 14.222], ["M9", 91.26, 39.222], ["M9", 91.26, 64.222], ["M9", 91.26, 89.222], ["M9", 91.26, 114.222], ["M9", 91.26, 139.222], ["M9", 91.26, 164.222], ["M9", 91.26, 189.222], ["M9", 91.26, 214.222], ["M9", 91.26, 239.222],
    ["M9", 102.06, 14.222], ["M9", 102.06, 39.222], ["M9", 102.06, 64.222], ["M9", 102.06, 89.222], ["M9", 102.06, 114.222], ["M9", 102.06, 139.222], ["M9", 102.06, 164.222], ["M9", 102.06, 189.222], ["M9", 102.06, 214.222], ["M9", 102.06, 239.222],
    ["M9", 112.86, 14.222], ["M9", 112.86, 39.222], ["M9", 112.86, 64.222], ["M9", 112.86, 89.222], ["M9", 112.86, 114.222], ["M9", 112.86, 139.222], ["M9", 112.86, 164.222], ["M9", 112.86, 189.222], ["M9", 112.86, 214.222], ["M9", 112.86, 239.222],
    ["M9", 123.66, 14.222], ["M9", 123.66, 39.222], ["M9", 123.66, 64.222], ["M9", 123.66, 89.222], ["M9", 123.66, 114.222], ["M9", 123.66, 139.222], ["M9", 123.66, 164.222], ["M9", 123.66, 189.222], ["M9", 123.66, 214.222], ["M9", 123.66, 239.222],
    ["M9", 134.46, 14.222], ["M9", 134.46, 39.222], ["M9", 134.46, 64.222], ["M9", 134.46, 89.222], ["M9", 134.46, 114.222], ["M9", 134.46, 139.222], ["M9", 134.46, 164.222], ["M9", 134.46, 189.222], ["M9", 134.46, 214.222], ["M9", 134.46, 239.222],
    ["M9", 145.26, 14.222], ["M9", 145.26, 39.222], ["M9", 145.26, 64.222], ["M9", 145.26, 89.222], ["M9", 145.26, 114.222], ["M9", 145.26, 139.222], ["M9", 145.26, 164.222], ["M9", 145.26, 189.222], ["M9", 145.26, 214.222], ["M9", 145.26, 239.222],
    ["M9", 156.06, 14.222], ["M9", 156.06, 39.222], ["M9", 156.06, 64.222], ["M9", 156.06, 89.222], ["M9", 156.06, 114.222], ["M9", 156.06, 139.222], ["M9", 156.06, 164.222], ["M9", 156.06, 189.222], ["M9", 156.06, 214.222], ["M9", 156.06, 239.222],
]
sources.VSS = [
    ["M9", 10.26, 14.222], ["M9", 10.26, 39.222], ["M9", 10.26, 64.222], ["M9", 10.26, 89.222], ["M9", 10.26, 114.222], ["M9", 10.26, 139.222], ["M9", 10.26, 164.222], ["M9", 10.26, 189.222], ["M9", 10.26, 214.222], ["M9", 10.26, 239.222],
    ["M9", 21.06, 14.222], ["M9", 21.06, 39.222], ["M9", 21.06, 64.222], ["M9", 21.06, 89.222], ["M9", 21.06, 114.222], ["M9", 21.06, 139.222], ["M9", 21.06, 164.222], ["M9", 21.06, 189.222], ["M9", 21.06, 214.222], ["M9", 21.06, 239.222],
    ["M9", 31.86, 14.222], ["M9", 31.86, 39.222], ["M9", 31.86, 64.222], ["M9", 31.86, 89.222], ["M9", 31.86, 114.222], ["M9", 31.86, 139.222], ["M9", 31.86, 164.222], ["M9", 31.86, 189.222], ["M9", 31.86, 214.222], ["M9", 31.86, 239.222],
    ["M9", 42.66, 14.222], ["M9", 42.66, 39.222], ["M9", 42.66, 64.222], ["M9", 42.66, 89.222], ["M9", 42.66, 114.222], ["M9", 42.66, 139.222], ["M9", 42.66, 164.222], ["M9", 42.66, 189.222], ["M9", 42.66, 214.222], ["M9", 42.66, 239.222],
    ["M9", 53.46, 14.222], ["M9", 53.46, 39.222], ["M9", 53.46, 64.222], ["M9", 53.46, 89.222], ["M9", 53.46, 114.222], ["M9", 53.46, 139.222], ["M9", 53.46, 164.222], ["M9", 53.46, 189.222], ["M9", 53.46, 214.222], ["M9", 53.46, 239.222],
    ["M9", 64.26, 14.222], ["M9", 64.26, 39.222], ["M9", 64.26, 64.222], ["M9", 64.26, 89.222], ["M9", 64.26, 114.222], ["M9", 64.26, 139.222], ["M9", 64.26, 164.222], ["M9", 64.26, 189.222], ["M9", 64.26, 214.222], ["M9", 64.26, 239.222],
    ["M9", 75.06, 14.222], ["M9", 75.06, 39.222], ["M9", 75.06, 64.222], ["M9", 75.06, 89.222], ["M9", 75.06, 114.222], ["M9", 75.06, 139.222], ["M9", 75.06, 164.222], ["M9", 75.06, 189.222], ["M9", 75.06, 214.222], ["M9", 75.06, 239.222],
    ["M9", 85.86, 14.222], ["M9", 85.86, 39.222], ["M9", 85.86, 64.222], ["M9", 85.86, 89.222], ["M9", 85.86, 114.222], ["M9", 85.86, 139.222], ["M9", 85.86, 164.222], ["M9", 85.86, 189.222], ["M9", 85.86, 214.222], ["M9", 85.86, 239.222],
    ["M9", 96.66, 14.222], ["M9", 96.66, 39.222], ["M9", 96.66, 64.222], ["M9", 96.66, 89.222], ["M9", 96.66, 114.222], ["M9", 96.66, 139.222], ["M9", 96.66, 164.222], ["M9", 96.66, 189.222], ["M9", 96.66, 214.222], ["M9", 96.66, 239.222],
    ["M9", 107.46, 14.222], ["M9", 107.46, 39.222], ["M9", 107.46, 64.222], ["M9", 107.46, 89.222], ["M9", 107.46, 114.222], ["M9", 107.46, 139.222], ["M9", 107.46, 164.222], ["M9", 107.46, 189.222], ["M9", 107.46, 214.222], ["M9", 107.46, 239.222],
    ["M9", 118.26, 14.222], ["M9", 118.26, 39.222], ["M9", 118.26, 64.222], ["M9", 118.26, 89.222], ["M9", 118.26, 114.222], ["M9", 118.26, 139.222], ["M9", 118.26, 164.222], ["M9", 118.26, 189.222], ["M9", 118.26, 214.222], ["M9", 118.26, 239.222],
    ["M9", 129.06, 14.222], ["M9", 129.06, 39.222], ["M9", 129.06, 64.222], ["M9", 129.06, 89.222], ["M9", 129.06, 114.222], ["M9", 129.06, 139.222], ["M9", 129.06, 164.222], ["M9", 129.06, 189.222], ["M9", 129.06, 214.222], ["M9", 129.06, 239.222],
    ["M9", 139.86, 14.222], ["M9", 139.86, 39.222], ["M9", 139.86, 64.222], ["M9", 139.86, 89.222], ["M9", 139.86, 114.222], ["M9", 139.86, 139.222], ["M9", 139.86, 164.222], ["M9", 139.86, 189.222], ["M9", 139.86, 214.222], ["M9", 139.86, 239.222],
    ["M9", 150.66, 14.222], ["M9", 150.66, 39.222], ["M9", 150.66, 64.222], ["M9", 150.66, 89.222], ["M9", 150.66, 114.222], ["M9", 150.66, 139.222], ["M9", 150.66, 164.222], ["M9", 150.66, 189.222], ["M9", 150.66, 214.222], ["M9", 150.66, 239.222],
]
