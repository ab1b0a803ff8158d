# Azulite-HLE extraction of routed wires

# Extract the routed wires and hand them to the timer for every loaded corner by a SPEF file
# The route, ECO and final stages and the checks that time a routed database all extract here, with the
# options of extraction_args and the engine setting of extraction_hook (settings, section Extraction), so
# that they read the wires with one set of options. The kit has one set of extraction rules, so the one
# file annotates every corner.
proc extract_wires {spef_file} {
    if {![info exists ::extraction_hook] || ![file exists $::extraction_hook]} {
        error "extract_wires: no extraction hook; the layout runs name it in EXTRACTION_HOOK"
    }
    source $::extraction_hook
    extract_parasitics {*}$::extraction_args -ext_model_file [file join $::kit_dir rcx_patterns.rules]
    write_spef $spef_file
    read_spef $spef_file
}
