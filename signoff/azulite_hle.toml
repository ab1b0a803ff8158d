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
# Each rail is fed at the chip grid's 40 um pitch, at the M7 strap of that rail nearest to each point.
[power]
sources.VDD = [
  ["M7", 17.976, 20.0], ["M7", 60.216, 20.0], ["M7", 102.456, 20.0], ["M7", 137.656, 20.0], ["M7", 179.896, 20.0], ["M7", 222.136, 20.0], ["M7", 257.336, 20.0],
  ["M7", 17.976, 60.0], ["M7", 60.216, 60.0], ["M7", 102.456, 60.0], ["M7", 137.656, 60.0], ["M7", 179.896, 60.0], ["M7", 222.136, 60.0], ["M7", 257.336, 60.0],
  ["M7", 17.976, 100.0], ["M7", 60.216, 100.0], ["M7", 102.456, 100.0], ["M7", 137.656, 100.0], ["M7", 179.896, 100.0], ["M7", 222.136, 100.0], ["M7", 257.336, 100.0],
  ["M7", 17.976, 140.0], ["M7", 60.216, 140.0], ["M7", 102.456, 140.0], ["M7", 137.656, 140.0], ["M7", 179.896, 140.0], ["M7", 222.136, 140.0], ["M7", 257.336, 140.0],
  ["M7", 17.976, 180.0], ["M7", 60.216, 180.0], ["M7", 102.456, 180.0], ["M7", 137.656, 180.0], ["M7", 179.896, 180.0], ["M7", 222.136, 180.0], ["M7", 257.336, 180.0],
]
sources.VSS = [
  ["M7", 17.240, 20.0], ["M7", 59.480, 20.0], ["M7", 101.720, 20.0], ["M7", 136.920, 20.0], ["M7", 179.160, 20.0], ["M7", 221.400, 20.0], ["M7", 256.600, 20.0],
  ["M7", 17.240, 60.0], ["M7", 59.480, 60.0], ["M7", 101.720, 60.0], ["M7", 136.920, 60.0], ["M7", 179.160, 60.0], ["M7", 221.400, 60.0], ["M7", 256.600, 60.0],
  ["M7", 17.240, 100.0], ["M7", 59.480, 100.0], ["M7", 101.720, 100.0], ["M7", 136.920, 100.0], ["M7", 179.160, 100.0], ["M7", 221.400, 100.0], ["M7", 256.600, 100.0],
  ["M7", 17.240, 140.0], ["M7", 59.480, 140.0], ["M7", 101.720, 140.0], ["M7", 136.920, 140.0], ["M7", 179.160, 140.0], ["M7", 221.400, 140.0], ["M7", 256.600, 140.0],
  ["M7", 17.240, 180.0], ["M7", 59.480, 180.0], ["M7", 101.720, 180.0], ["M7", 136.920, 180.0], ["M7", 179.160, 180.0], ["M7", 221.400, 180.0], ["M7", 256.600, 180.0],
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
