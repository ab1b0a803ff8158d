include = "signoff/azulite_hle.limits.toml"
design = "design.json"

# Build folder of the flow; another can be judged with -D build=FOLDER
[vars]
build = "build/azulite_hle"

[files]
synth = "$build/synth/azulite_hle.synth.v"
def = "$build/final/azulite_hle.def"
gds = "$build/final/azulite_hle.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/azulite_hle.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/azulite_hle.shift.sdc"]

# Shift mode with scan_en changing in either phase of clk_core
[[extra_bench]]
top = "scan_enable_phase_tb"
files = ["tests/scan_enable_phase_tb.sv"]
plusargs = ["+test=scan_enable_phase"]

# Seven-layer kit, written by the set-up script at build time
[platform]
lef = [
  "build/kit/asap7_tech_m7.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# Corners, extracted with the seven-layer rules
[[corner]]
name = "SS"
role = "slow"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/kit/rcx_patterns.rules"

# Scan chains are stitched in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in layout, by location after global placement and again by clock leaf after the clock tree, and the RTL ties scan_out low"

# Lock-up latches on the scan links between clock leaves
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lock-up latches, each clocked from its launching flop's leaf and open while that clock is low, put in by the clock tree stage on links between leaves"

# Supply feeds
# Each rail is fed at the chip grid's 40 um pitch from 20 um inside the south-west corner, at the M7
# strap of that rail beside each point: VDD about 0.37 um east of it, VSS about 0.36 um west.
[power]
sources.VDD = [
  ["M7", 20.368, 20.0], ["M7", 60.370, 20.0], ["M7", 100.372, 20.0], ["M7", 140.374, 20.0], ["M7", 180.376, 20.0], ["M7", 220.378, 20.0], ["M7", 260.380, 20.0],
  ["M7", 20.368, 60.0], ["M7", 60.370, 60.0], ["M7", 100.372, 60.0], ["M7", 140.374, 60.0], ["M7", 180.376, 60.0], ["M7", 220.378, 60.0], ["M7", 260.380, 60.0],
  ["M7", 20.368, 100.0], ["M7", 60.370, 100.0], ["M7", 100.372, 100.0], ["M7", 140.374, 100.0], ["M7", 180.376, 100.0], ["M7", 220.378, 100.0], ["M7", 260.380, 100.0],
  ["M7", 20.368, 140.0], ["M7", 60.370, 140.0], ["M7", 100.372, 140.0], ["M7", 140.374, 140.0], ["M7", 180.376, 140.0], ["M7", 220.378, 140.0], ["M7", 260.380, 140.0],
  ["M7", 20.368, 180.0], ["M7", 60.370, 180.0], ["M7", 100.372, 180.0], ["M7", 140.374, 180.0], ["M7", 180.376, 180.0], ["M7", 220.378, 180.0], ["M7", 260.380, 180.0],
]
sources.VSS = [
  ["M7", 19.632, 20.0], ["M7", 59.634, 20.0], ["M7", 99.636, 20.0], ["M7", 139.638, 20.0], ["M7", 179.640, 20.0], ["M7", 219.642, 20.0], ["M7", 259.644, 20.0],
  ["M7", 19.632, 60.0], ["M7", 59.634, 60.0], ["M7", 99.636, 60.0], ["M7", 139.638, 60.0], ["M7", 179.640, 60.0], ["M7", 219.642, 60.0], ["M7", 259.644, 60.0],
  ["M7", 19.632, 100.0], ["M7", 59.634, 100.0], ["M7", 99.636, 100.0], ["M7", 139.638, 100.0], ["M7", 179.640, 100.0], ["M7", 219.642, 100.0], ["M7", 259.644, 100.0],
  ["M7", 19.632, 140.0], ["M7", 59.634, 140.0], ["M7", 99.636, 140.0], ["M7", 139.638, 140.0], ["M7", 179.640, 140.0], ["M7", 219.642, 140.0], ["M7", 259.644, 140.0],
  ["M7", 19.632, 180.0], ["M7", 59.634, 180.0], ["M7", 99.636, 180.0], ["M7", 139.638, 180.0], ["M7", 179.640, 180.0], ["M7", 219.642, 180.0], ["M7", 259.644, 180.0],
]

# Clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_pkt_n"]
to = ["u_reset_ctrl.u_pkt_reset_sync.first_stage", "u_reset_ctrl.u_pkt_reset_sync.second_stage",
      "u_reset_ctrl.u_pkt_reset_catch.first_stage", "u_reset_ctrl.u_pkt_reset_catch.second_stage"]
reason = "the packet reset asserts at once and is released through its own synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_ctrl.u_core_reset_sync.first_stage", "u_reset_ctrl.u_core_reset_sync.second_stage",
      "u_reset_ctrl.u_core_reset_catch.first_stage", "u_reset_ctrl.u_core_reset_catch.second_stage"]
reason = "the core reset asserts at once and is released through its own synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.core_open_q", "u_reset_ctrl.core_flush_q", "u_reset_ctrl.pkt_request_q",
        "u_reset_ctrl.u_core_reset_seen.stage[1]", "u_reset_ctrl.u_pkt_reset_seen.stage[1]"]
reason = "flush handshake flags and the reset echoes, each a level held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_request_fifo.write_gray", "u_request_fifo.read_gray", "u_response_fifo.write_gray", "u_response_fifo.read_gray"]
gated_by = ["u_reset_ctrl.pkt_flush_q", "u_reset_ctrl.core_flush_q"]
reason = "Gray-coded FIFO pointers; the flush clears each pointer synchronizer while both sides are closed"

[[crossing]]
scheme = "qualified"
from = ["u_request_fifo.slot[*].value", "u_response_fifo.slot[*].value"]
reason = "FIFO words, read only under the synchronized write pointer"
