# Bank check synthesis for the mutant proof

set out_dir $::env(PROOF_OUT)
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach part {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
              SEQ_LVT_SS_nldm_220123.lib SIMPLE_LVT_SS_nldm_211120.lib.gz} {
    read_liberty [file join $lib_dir asap7sc7p5t_$part]
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_liberty [file join $lib_dir $macro.lib]
}

# Keep the cells and register rules of the flow's synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_*}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top bank_response_check {*}$::env(PROOF_SOURCES)
synthesize -stages [file join $out_dir stages]
write_netlist [file join $out_dir netlist.v]
