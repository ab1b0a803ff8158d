# Azulite-HLE sign-off limits, from the specification
kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; the bar is twice that estimate
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
max_delay_ns = 1.0

# Functional clocks, at the 1.0 GHz core speed grade
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk_pkt"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# Scan shift clocks
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk_pkt"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Request interface, from the parser
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Response interface, to the rewrite stage
[[timing.port]]
name = ["resp_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Scan ports in every mode, and every port in shift mode
[[timing.port]]
name = "*"
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Estimated macro power for the drop analysis
# The specification's 3.0, 2.0 and 1.0 mW hold at 850 MHz; the memories are read and written once a core
# cycle at most, so each figure is scaled by 1000/850 and rounded up. Sign-off adds each figure to the
# power that the memory's timing view states, so the analysis draws more than the estimate alone.
[power]
macro_mw.fakeram_256x128 = 3.53
macro_mw.fakeram_256x64 = 2.36
macro_mw.fakeregfile_64x64 = 1.18

# Sustained lookup rate of the workload run: one lookup per core cycle at 1.0 GHz
[[goal]]
figure = "bench_lookup_mlps"
min = 1000.0

# Outline fixed at RTL freeze of release 1.0: 3:2 at 48% starting utilization, 290.79 x 193.86 um.
# The 1.0 GHz grade keeps it, with the pin plan, so that it replaces the 850 MHz block in the chip.
[[goal]]
figure = "die_area_um2"
min = 56372.0
max = 56373.0
