include = "signoff/azulite_hle.limits.toml"
design = "design.json"

[files]
synth = "build/azulite_hle/synth/azulite_hle.synth.v"
def = "build/azulite_hle/final/azulite_hle.def"
gds = "build/azulite_hle/final/azulite_hle.gds"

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
reason = "the scan chains are stitched by location after the first global placement, and the RTL ties scan_out low"

# Supply feeds
# Each rail is fed at the chip grid's 40 um pitch, at the M7 strap of that rail nearest to each point.
[power]
sources.VDD = [
  ["M7", 24.376, 20.0], ["M7", 55.096, 20.0], ["M7", 96.056, 20.0], ["M7", 137.016, 20.0], ["M7", 177.976, 20.0], ["M7", 218.936, 20.0], ["M7", 259.896, 20.0],
  ["M7", 24.376, 60.0], ["M7", 55.096, 60.0], ["M7", 96.056, 60.0], ["M7", 137.016, 60.0], ["M7", 177.976, 60.0], ["M7", 218.936, 60.0], ["M7", 259.896, 60.0],
  ["M7", 24.376, 100.0], ["M7", 55.096, 100.0], ["M7", 96.056, 100.0], ["M7", 137.016, 100.0], ["M7", 177.976, 100.0], ["M7", 218.936, 100.0], ["M7", 259.896, 100.0],
  ["M7", 24.376, 140.0], ["M7", 55.096, 140.0], ["M7", 96.056, 140.0], ["M7", 137.016, 140.0], ["M7", 177.976, 140.0], ["M7", 218.936, 140.0], ["M7", 259.896, 140.0],
  ["M7", 24.376, 180.0], ["M7", 55.096, 180.0], ["M7", 96.056, 180.0], ["M7", 137.016, 180.0], ["M7", 177.976, 180.0], ["M7", 218.936, 180.0], ["M7", 259.896, 180.0],
]
sources.VSS = [
  ["M7", 23.640, 20.0], ["M7", 64.600, 20.0], ["M7", 95.320, 20.0], ["M7", 136.280, 20.0], ["M7", 177.240, 20.0], ["M7", 218.200, 20.0], ["M7", 259.160, 20.0],
  ["M7", 23.640, 60.0], ["M7", 64.600, 60.0], ["M7", 95.320, 60.0], ["M7", 136.280, 60.0], ["M7", 177.240, 60.0], ["M7", 218.200, 60.0], ["M7", 259.160, 60.0],
  ["M7", 23.640, 100.0], ["M7", 64.600, 100.0], ["M7", 95.320, 100.0], ["M7", 136.280, 100.0], ["M7", 177.240, 100.0], ["M7", 218.200, 100.0], ["M7", 259.160, 100.0],
  ["M7", 23.640, 140.0], ["M7", 64.600, 140.0], ["M7", 95.320, 140.0], ["M7", 136.280, 140.0], ["M7", 177.240, 140.0], ["M7", 218.200, 140.0], ["M7", 259.160, 140.0],
  ["M7", 23.640, 180.0], ["M7", 64.600, 180.0], ["M7", 95.320, 180.0], ["M7", 136.280, 180.0], ["M7", 177.240, 180.0], ["M7", 218.200, 180.0], ["M7", 259.160, 180.0],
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
      "u_reset_ctrl.u_core_reset_catch.first_stage", "u_reset_ctrl.u_core_reset_catch.second_stage",
      "u_reset_ctrl.u_core_reset_seen.stage"]
reason = "the core reset asserts at once and is released through its own synchronizer in each domain; the packet side passes the caught reset through a second synchronizer before its logic reads it"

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
