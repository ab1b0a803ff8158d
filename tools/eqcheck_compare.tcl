# Equivalence job between the release netlist and the patched one

lassign $argv work_dir release patched
file mkdir [file join $work_dir in]
file copy -force $release [file join $work_dir in release.v]
file copy -force $patched [file join $work_dir in patched.v]

# List the libraries of the synthesized netlists
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set libraries {}
foreach part {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
              SEQ_LVT_SS_nldm_220123.lib SIMPLE_LVT_SS_nldm_211120.lib.gz} {
    lappend libraries '[file normalize [file join $lib_dir asap7sc7p5t_$part]]'
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    lappend libraries '[file normalize [file join $lib_dir $macro.lib]]'
}

# Write the job
# Registers pair by name, so the report lists each paired register whose next state differs and
# each register that only one netlist has.
set job [open [file join $work_dir job.yaml] w]
puts $job "input_paths:"
puts $job "  - \['in/release.v'\]"
puts $job "  - \['in/patched.v'\]"
puts $job "verilog_design1_top: azulite_hle"
puts $job "verilog_design2_top: azulite_hle"
puts $job "liberty_files: \[[join $libraries {, }]\]"
puts $job "mode: replace"
puts $job "coarse_cells: true"
puts $job "clock: \[clk_core, clk_pkt\]"
puts $job "control_rule: off"
puts $job "budget_wall_s: 900"
close $job
puts "eqcheck: job comparing $release with $patched in $work_dir"
