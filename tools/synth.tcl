# Azulite-HLE synthesis

set top $::env(DESIGN)
set out_dir $::env(SYNTH_DIR)
set sources $::env(RTL_FILES)
set platform [file join $::env(FLOW_HOME) platforms asap7]
set_thread_count $::env(THREADS)
puts "synth: $top from [llength $sources] files into $out_dir"

# Read the LVT slow corner, then the macros, whose files are in ns and pF
set lib_dir [file join $platform lib NLDM]
foreach part {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
              SEQ_LVT_SS_nldm_220123.lib SIMPLE_LVT_SS_nldm_211120.lib.gz} {
    read_liberty [file join $lib_dir asap7sc7p5t_$part]
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_liberty [file join $lib_dir $macro.lib]
}

# Bar cells that layout or scan can't use
# Flops without a scan twin (DFFHQx4, DFFLQx4) are barred, since every flop is swapped to SDFH after
# the floorplan. DFFASRHQNx1 stays for the reset synchronizers, which are not scanned.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_*}

# Keep every register under its own name and polarity for the sign-off and equivalence checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design and the flow constraints, which leave scan_en and test_mode free
read_rtl -top $top {*}$sources
set hle_mode flow
read_sdc -read_dir /opt/signoff constraints/azulite_hle.common.sdc

# Build
synthesize -stages [file join $out_dir stages]
report_results
report_results > [file join $out_dir synth_results.txt]
report_cell_usage > [file join $out_dir synth_cells.txt]
report_checks -path_count 5 > [file join $out_dir synth_paths.txt]
write_netlist [file join $out_dir $top.synth.v]
puts "synth: wrote [file join $out_dir $top.synth.v]"
