# Azulite-HLE constraints common to every mode

set_units -time ps -capacitance fF

if {![info exists hle_mode]} {
    set hle_mode flow
}
if {$hle_mode eq "shift"} {
    set core_period 10000
    set pkt_period 10000
} else {
    set core_period 1000
    set pkt_period 1000
}

# Core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Packet clock
create_clock -name clk_pkt -period $pkt_period [get_ports clk_pkt]
set_clock_uncertainty -setup 30 [get_clocks clk_pkt]
set_clock_uncertainty -hold 10 [get_clocks clk_pkt]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the test controls by mode
# The flow leaves scan_en and test_mode free, so that shift paths are timed and repaired with the functional ones.
if {$hle_mode eq "func"} {
    # Case analysis: functional operation has scan and the reset bypass off
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$hle_mode eq "shift"} {
    # Case analysis: scan shift has the scan enable and the reset bypass on
    set_case_analysis 1 [get_ports {scan_en test_mode}]

    # Case analysis: the tester holds both resets released while it shifts
    # The bypass hands the reset pins straight to the registers and the port gates in test mode, so a
    # reset during shift would clear the chains.
    set_case_analysis 1 [get_ports {rst_core_n rst_pkt_n}]
}

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derate cells and wires for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the memories twice as much, because they have a typical view only
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Count port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set pkt_clock [at_mean_arrival clk_pkt]
set core_clock [at_mean_arrival clk_core]

# Request interface
set request_inputs [get_ports {req_valid req_data[*]}]
if {$hle_mode eq "shift"} {
    set request_in_max [expr {0.2 * $pkt_period}]
    set request_out_max [expr {0.2 * $pkt_period}]
} else {
    set request_in_max 450
    set request_out_max 450
}
set_input_delay {*}$pkt_clock -max $request_in_max $request_inputs
set_input_delay {*}$pkt_clock -min 0 $request_inputs
set_output_delay {*}$pkt_clock -max $request_out_max [get_ports req_ready]
set_output_delay {*}$pkt_clock -min 0 [get_ports req_ready]

# Response interface
set response_outputs [get_ports {resp_valid resp_data[*]}]
if {$hle_mode eq "shift"} {
    set response_in_max [expr {0.2 * $pkt_period}]
    set response_out_max [expr {0.2 * $pkt_period}]
} else {
    set response_in_max 500
    set response_out_max 500
}
set_output_delay {*}$pkt_clock -max $response_out_max $response_outputs
set_output_delay {*}$pkt_clock -min 0 $response_outputs
set_input_delay {*}$pkt_clock -max $response_in_max [get_ports resp_ready]
set_input_delay {*}$pkt_clock -min 0 [get_ports resp_ready]

# Scan chains, 2 to 13 on the core clock and 0, 1, 14 and 15 on the packet clock
set core_scan_in [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set pkt_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[14] scan_in[15]}]
set pkt_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_clock -max [expr {0.2 * $core_period}] $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max [expr {0.2 * $core_period}] $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$pkt_clock -max [expr {0.2 * $pkt_period}] $pkt_scan_in
set_input_delay {*}$pkt_clock -min 0 $pkt_scan_in
set_output_delay {*}$pkt_clock -max [expr {0.2 * $pkt_period}] $pkt_scan_out
set_output_delay {*}$pkt_clock -min 0 $pkt_scan_out

# Test controls
# They reach both domains but change only between modes, so they are timed against clk_pkt alone
# and their paths into clk_core fall under the crossing bound. A delay against clk_core as well
# would count that clock's insertion into paths to the packet outputs that no mode times.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$pkt_clock -max [expr {0.2 * $pkt_period}] $test_inputs
set_input_delay {*}$pkt_clock -min 0 $test_inputs

# Reset pins
# The resets assert at any time and are released through synchronizers, so they get a bound
# instead of a clock.
set reset_inputs [get_ports {rst_core_n rst_pkt_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs

# Skip hold from the reset pins, because the synchronizers settle their release
set_false_path -hold -from $reset_inputs

# Clock domain crossings
# Every crossing goes through a Gray-coded FIFO pointer, a FIFO word read under a synchronized
# pointer, or a two-flop synchronizer. The bound keeps the skew between pointer bits under one
# destination period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pkt]

# Bound the packet to core crossings the same way, for the same reason
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_pkt] -to [get_clocks clk_core]

# Bound the Gray pointer crossings to half a period
# The pointers change every cycle at 1.0 GHz, so a bound of a whole period would let the bits of two
# successive changes arrive out of order and read as a wrong pointer. 500 ps from the launching clock
# pin keeps the skew between the bits under half a period of either clock.
set_max_delay 500 -ignore_clock_latency -from [get_cells {u_request_fifo.write_gray*}] -to [get_clocks clk_core]
set_max_delay 500 -ignore_clock_latency -from [get_cells {u_request_fifo.read_gray*}] -to [get_clocks clk_pkt]
set_max_delay 500 -ignore_clock_latency -from [get_cells {u_response_fifo.write_gray*}] -to [get_clocks clk_pkt]
set_max_delay 500 -ignore_clock_latency -from [get_cells {u_response_fifo.read_gray*}] -to [get_clocks clk_core]

# Skip hold on core to packet crossings, because the receiver never samples a changing word
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pkt]

# Skip hold on packet to core crossings for the same reason
set_false_path -hold -from [get_clocks clk_pkt] -to [get_clocks clk_core]
