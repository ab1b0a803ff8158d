# Equivalence job between two netlists

lassign $argv work_dir golden candidate scan
file mkdir [file join $work_dir in]

# Copy both netlists, without scan_out where the candidate has scan chains
# The synthesized netlist ties scan_out low, and a stitched one drives it from the chains.
foreach {source name} [list $golden golden.v $candidate candidate.v] {
    set stream [open $source]
    set text [read $stream]
    close $stream
    if {$scan eq "scan"} {
        if {![regsub {,\s*scan_out\s*\)} $text {)} text] && ![regsub {\(\s*scan_out\s*,} $text {(} text]} {
            regsub {,\s*scan_out\s*,} $text {,} text
        }
        regsub {output\s+\[15:0\]\s+scan_out\s*;} $text {wire [15:0] scan_out;} text
    }
    set stream [open [file join $work_dir in $name] w]
    puts -nonewline $stream $text
    close $stream
}

# List the libraries that either netlist may use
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
# Registers pair by name where they can, so a difference names the registers whose next state differs and
# those that only one netlist has. With scan, scan_en is held at 0, its functional value.
set job [open [file join $work_dir job.yaml] w]
puts $job "input_paths:"
puts $job "  - \['in/golden.v'\]"
puts $job "  - \['in/candidate.v'\]"
puts $job "verilog_design1_top: azulite_hle"
puts $job "verilog_design2_top: azulite_hle"
puts $job "liberty_files: \[[join $libraries {, }]\]"
puts $job "mode: replace"
puts $job "coarse_cells: true"
puts $job "clock: \[clk_core, clk_pkt\]"
puts $job "control_rule: off"
if {$scan eq "scan"} { puts $job "constants: {scan_en: 0}" }
puts $job "budget_wall_s: 900"
close $job
puts "eqcheck: job comparing $candidate with $golden in $work_dir"
