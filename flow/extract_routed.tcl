# Azulite-HLE extraction of a routed DEF

set def_file $::env(EXTRACT_DEF)
set spef_file $::env(EXTRACT_SPEF)
set kit_dir $::env(KIT_DIR)
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
foreach input [list $def_file [file join $kit_dir asap7_tech_m7.lef] [file join $kit_dir rcx_patterns.rules] \
                   [file join $kit_dir setRC.tcl]] {
    if {![file readable $input]} {
        error "extraction: $input is missing"
    }
}

# Read the seven-layer kit, the cells and the memories
puts "extraction: reading $def_file"
read_lef [file join $kit_dir asap7_tech_m7.lef]
foreach vt {L SL} {
    read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_lef [file join $platform_dir lef $macro.lef]
}
read_def $def_file

# Set the cut resistances
# The seven-layer LEF has no cut resistance, so the cuts take the kit's figures, which count in kohm as
# the cells' Liberty does. One Liberty file sets those units before the figures are read.
read_liberty [file join $platform_dir lib NLDM asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz]
source [file join $kit_dir setRC.tcl]
set tech [ord::get_db_tech]
foreach cut {V1 V2 V3 V4 V5 V6} {
    set layer [$tech findLayer $cut]
    puts [format "extraction: %s %.1f ohm a cut" $cut [$layer getResistance]]
}

# Extract with the rules' first model and write one file for every corner
puts "extraction: extracting"
extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules]
write_spef $spef_file
puts "extraction: wrote $spef_file"
