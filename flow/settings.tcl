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
# The 3:2 outline was sized at RTL freeze for 48% utilization, and is fixed since.
set die_width 290.79
set die_height 193.86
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
set free_pin_room 5.0
# Each free list stands on a feed point of the chip grid, where its drop is least: at the top of the
# band where the point lies under its own bank, else centred on the point at y 20 um. Two free lists
# share the column at x 220 um, because no point lies under N2 or N3.
set free_list_feeds {N0 {180 60} N1 {220 60} N2 {220 20} N3 {260 20}}

# Floorplan: taps
set tap_distance 25

# Floorplan: pins
# West edge pins are horizontal on M4 and south edge pins vertical on M5.
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Each group gives its edge, layer, the centre of its first pin along the edge in um, the pitch in um and
# its pins in order, where a bus name stands for its bits in index order. Every centre snaps to a track
# of its layer. The request band runs south from req_valid and the response band north from resp_valid,
# so both handshakes lie beside clk_pkt between the bands.
set pin_groups {
    request west M4 89.580 -0.288 {req_valid req_ready req_data}
    packet_clock west M4 91.500 0.576 {clk_pkt rst_pkt_n}
    response west M4 128.124 0.288 {resp_valid resp_ready resp_data}
    packet_test south M5 2.988 4.320 {test_mode scan_in[14] scan_out[14] scan_in[15] scan_out[15]}
    packet_scan south M5 24.012 7.200 {scan_in[0] scan_out[0] scan_in[1] scan_out[1]}
    core_scan_west south M5 52.812 7.200 {
        scan_in[2] scan_out[2] scan_in[3] scan_out[3] scan_in[4] scan_out[4] scan_in[5] scan_out[5]
        scan_in[6] scan_out[6]
    }
    core_clock south M5 143.388 2.016 {scan_en clk_core rst_core_n}
    core_scan_east south M5 149.964 9.120 {
        scan_in[7] scan_out[7] scan_in[8] scan_out[8] scan_in[9] scan_out[9] scan_in[10] scan_out[10]
        scan_in[11] scan_out[11] scan_in[12] scan_out[12] scan_in[13] scan_out[13]
    }
}
set pin_min_spacing 0.096

# Power grid
# The chip feeds the block at M7 points on its 40 um grid, 20 um in from the south-west corner. The M6
# strap pairs repeat seven times in 40 um and the M7 pairs six times, so one pair of each crosses at
# every feed point, with its two straps either side of the point. The deck allows M6 and M7 straps of
# at most 0.64 um, and M7 at 40/7 um would take more than 25% of its tracks.
set feed_pitch 40.0
set feed_offset 20.0
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.216
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.544
set m6_spacing 0.096
set m6_pitch 5.714
set m6_offset 0.38
set m7_width 0.544
set m7_spacing 0.192
set m7_pitch 6.667
set m7_offset 4.138
set strap_track_limit 0.25

# Power grid: memories
# Dense M5 straps cross every M4 supply stripe of a memory near its middle, where the drop analysis
# draws the memory's current.
set memory_strap_width 0.408
set memory_strap_spacing 0.144
set memory_strap_pitch 1.536
set free_list_strap_width 0.600
set free_list_strap_spacing 0.168
set free_list_strap_pitch 1.536

# Scan
# Synchronizer flops keep their plain cells and stay out of the chains.
set synchronizer_flops {*_sync.stage* *_seen.stage* *_echo.stage*}
set scan_chains 16
# The packet clock's chains are listed from west to east, since each takes the next stripe of its flops.
# Chains 0 and 1 moved to clk_pkt in release 2.2, so that its 3,071 flops make four chains of 768 at
# most and the core's 11,034 twelve of 920 at most.
set pkt_scan_chains {14 15 0 1}
set scan_chain_limit 920

# Placement
set place_density 0.55
set signal_layers M2-M7
set clock_layers M4-M7

# Placement: spare cells
# One line per kind of cell in a group: name, LVT cell, count and the tie cell on its inputs.
# The AO22 and one inverter make the 2:1 multiplexer that the kit lacks.
set spare_kinds {
    nand2 NAND2x1_ASAP7_75t_L 1 low
    nor2  NOR2x1_ASAP7_75t_L  1 high
    inv   INVx1_ASAP7_75t_L   2 low
    aoi21 AOI21x1_ASAP7_75t_L 1 low
    aoi22 AOI22x1_ASAP7_75t_L 1 low
    oai21 OAI21x1_ASAP7_75t_L 1 high
    oai22 OAI22x1_ASAP7_75t_L 1 high
    ao22  AO22x1_ASAP7_75t_L  1 low
    flop  SDFHx1_ASAP7_75t_L  1 low
}
set spare_ties {low TIELOx1_ASAP7_75t_L high TIEHIx1_ASAP7_75t_L}
set spare_name_pattern spare_*
# Columns stand every half pair pitch, on the middle of each channel and halfway between, and five
# rows share the core height. A group that meets a memory, its macro_halo or a free list's pin room
# of free_pin_room moves along its row by up to half a column pitch, or is left out.
set spare_pitch_x 27.82
set spare_pitch_y 37.908
set spare_shift_limit 13.91

# Clock tree
# SLVT is freed for timing repair from here on, and the hold buffers HB*xp67 with it.
set cts_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set hold_buffers {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# The tree is built of SLVT buffers, which keep the insertion delay about 35 ps further under the
# specification's limit than LVT ones, for about 950 cells of the SLVT share. With BUFx4 and BUFx8
# allowed, the tree put BUFx8 on branch nets of 34 fF, each 40 ps at SS, and the latest register saw
# clk_core 350.9 ps after the pin; with BUFx12 and BUFx16f alone it saw it 318.5 ps after.
set cts_buffers {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_root_buffer BUFx24_ASAP7_75t_SL
set cts_max_skew 40
# The repeater of a long memory clock feed is a BUFx12: a BUFx4 took 60 to 97 ps at SS to drive a
# memory's clock pins, where a BUFx12 takes 33 to 48 ps.
set memory_clock_buffer BUFx12_ASAP7_75t_SL
set memory_clock_lead 60
set memory_clock_lead_tolerance 0
# The memories hold their inputs 50 ps after the clock at every corner, from their typical-only view,
# while a bank register's clock-to-output falls to about 32 ps at FF. Their clocks must lead the bank
# registers' by 30 ps at FF or more, or their input pins need delay cells.
set memory_clock_lead_fast 30
set memory_feed_length 100
# A feed also moves up while a memory's input pins keep less than this hold slack at FF. The feeds are
# timed before setup repair, which took N0's result memory from 9.1 ps to 5.7 ps in the first trial of
# release 2.3, after which hold repair put delay cells on 38 of its pins.
set memory_hold_margin 15
set hold_margin 5

# Routing
# Detailed routing starts only when no clock misses setup on global routes by more than this.
set route_setup_limit -25
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Extraction
# Routed wires are extracted from the stage's DEF in a session of their own, with OpenROAD's
# extraction, the kit set-up's rules and the cut resistances of setRC.tcl, as the sign-off extracts them.
# The layout tool's engines read long wires up to 7 ps apart from the sign-off (run record "Extraction
# correlation"). Every stage that times routed wires checks that the file annotates every signal net.

# ECO
set eco_rounds 3
set eco_route_rounds 3
# The ECO gives each endpoint under this margin at FF, in the flow's, functional and shift constraints, a
# delay cell of its own. The slack already holds the constraints' 10 ps hold uncertainty. The margin is
# the release's hold target at sign-off, +7.3 ps, plus the remainder: the most that the ECO's hold
# session read an endpoint above the sign-off's own reading, among the 5,912 endpoints per mode that it
# read under 15 ps on release 2.4's final database, matched by name. That is 0.850 ps, at eight data
# pins of B1's result memory. Flops differ by 0.083 ps at most and port-launched paths by 0.043 ps
# (run record "Sign-off extraction"). 7.3 + 0.850, rounded up to 0.1 ps, is 8.2 ps.
set eco_hold_margin 8.2

# Hand-off
set handoff_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
