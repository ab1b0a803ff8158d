# Azulite-HLE flow settings

# Design and kit
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set kit_dir $::env(KIT_DIR)
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set thread_count $::env(THREADS)
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set flow_sdc constraints/azulite_hle.common.sdc

# Floorplan: outline
set target_utilization 0.48
set die_aspect 1.5
set core_margin 2.16

# Floorplan: memories
# Banks are named by the instance path of their hle_bank, and free lists by that of their hle_free_list.
set bank_instances {
    B0 u_core.g_bucket_bank[0].u_bank
    B1 u_core.g_bucket_bank[1].u_bank
    B2 u_core.g_bucket_bank[2].u_bank
    B3 u_core.g_bucket_bank[3].u_bank
    N0 u_core.g_node_bank[4].u_bank
    N1 u_core.g_node_bank[5].u_bank
    N2 u_core.g_node_bank[6].u_bank
    N3 u_core.g_node_bank[7].u_bank
}
set free_list_instances {
    N0 u_core.g_free_list[0].u_free_list
    N1 u_core.g_free_list[1].u_free_list
    N2 u_core.g_free_list[2].u_free_list
    N3 u_core.g_free_list[3].u_free_list
}
set bank_pairs {{B0 B1} {B2 B3} {N0 N1} {N2 N3}}
set channel_width 22.0
set macro_halo 2.0

# Floorplan: pins and taps
set pin_layer_horizontal M4
set pin_layer_vertical M5
set tap_distance 25

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m7_width 0.544
set m7_spacing 0.192
set m7_pitch 10.24
set strap_track_limit 0.25
set macro_strap_width 0.12
set macro_strap_pitch 2.4

# Scan
# Synchronizer flops keep their plain cells and stay out of the chains.
set synchronizer_flops {*_sync.stage* *_seen.stage* *_echo.stage*}
set scan_chains 16
set pkt_scan_chains {14 15}

# Placement
set place_density 0.55
set signal_layers M2-M7
set clock_layers M4-M7
