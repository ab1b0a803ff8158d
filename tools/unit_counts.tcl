# Azulite-HLE cell counts by unit

set top $::env(DESIGN)
set out_dir $::env(SYNTH_DIR)
set sources $::env(RTL_FILES)
set platform [file join $::env(FLOW_HOME) platforms asap7]
set_thread_count $::env(THREADS)
puts "units: $top with its units kept apart"

# Read the libraries as the synthesis does
set lib_dir [file join $platform lib NLDM]
foreach part {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
              SEQ_LVT_SS_nldm_220123.lib SIMPLE_LVT_SS_nldm_211120.lib.gz} {
    read_liberty [file join $lib_dir asap7sc7p5t_$part]
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_liberty [file join $lib_dir $macro.lib]
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_*}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep each unit of the plan as a module of its own, so that its cells are counted apart
# The counts come from this build alone; the netlist of the flow is built flat.
set_keep_hierarchy hle_pkt_if hle_async_fifo hle_reset_ctrl hle_front_end hle_dispatch hle_walker_pool \
    hle_node_xbar hle_update_bus hle_bank hle_free_list hle_node_alloc hle_reorder_buffer
read_rtl -top $top {*}$sources
set hle_mode flow
read_sdc -read_dir /opt/signoff constraints/azulite_hle.common.sdc
synthesize
report_cell_usage > [file join $out_dir unit_cells.txt]
puts "units: wrote [file join $out_dir unit_cells.txt]"
