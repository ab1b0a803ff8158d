# Equivalence job for the placed netlist

lassign $argv eq_dir netlist stages
set design azulite_hle
set in_dir [file join $eq_dir in]
file mkdir $in_dir

# Copy the netlist without its scan outputs, which the reference lacks too
set channel [open $netlist r]
set text [read $channel]
close $channel
if {![regsub {,\s*scan_out\s*\)} $text {)} text] && ![regsub {\(\s*scan_out\s*,} $text {(} text]} {
    regsub {,\s*scan_out\s*,} $text {,} text
}
regsub {output\s+\[15:0\]\s+scan_out\s*;} $text {wire [15:0] scan_out;} text
set channel [open [file join $in_dir netlist.v] w]
puts -nonewline $channel $text
close $channel
puts "eqcheck: netlist copy without scan_out in $in_dir"

# Copy the synthesis stages as hints
file delete -force [file join $in_dir stages]
file copy $stages [file join $in_dir stages]

# List the libraries that the placed netlist may use
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set libraries {}
foreach vt {LVT SLVT} {
    foreach part [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                      SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
        lappend libraries '[file normalize [file join $lib_dir asap7sc7p5t_$part]]'
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    lappend libraries '[file normalize [file join $lib_dir $macro.lib]]'
}

# Write the job
# The reference leaves x where the RTL reads past an index, and any value may stand there.
# Both clocks count, so the check of pulses on controls is off and crossings go unchecked.
# scan_en is held at 0, the functional value, so the scan multiplexers pass D.
set boxes {}
if {[file exists [file join $in_dir reference.v.boxes]]} {
    set boxes ", 'in/reference.v.boxes'"
}
set job [open [file join $eq_dir job.yaml] w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v'$boxes\]"
puts $job "  - \['in/netlist.v'$boxes\]"
puts $job "verilog_design1_top: $design"
puts $job "verilog_design2_top: $design"
puts $job "liberty_files: \[[join $libraries {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: dont_care"
puts $job "coarse_cells: true"
puts $job "clock: \[clk_core, clk_pkt\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "ignored_cells: \['TAPCELL*'\]"
puts $job "hints: \['in/stages'\]"
puts $job "threads: 8"
puts $job "budget_wall_s: 1200"
puts $job "report_json: report.json"
close $job
puts "eqcheck: wrote [file join $eq_dir job.yaml]"
