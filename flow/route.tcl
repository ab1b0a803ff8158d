# Azulite-HLE routing

source flow/settings.tcl
source flow/reports.tcl
source flow/extraction.tcl
set_thread_count $thread_count
set stage_dir [file join $build_dir route]
file mkdir $stage_dir

# Read the clock tree and both corners
puts "route: reading the clock tree"
read_db [file join $build_dir cts $design.odb]
set block [ord::get_db_block]
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $flow_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $cts_dont_use
unset_dont_use $hold_buffers

# Return the overflow of the last global route, summed over the layers of its final congestion table
proc route_overflow {log} {
    set overflow 0
    set final [string last "Final congestion report" $log]
    foreach line [split [string range $log $final end] \n] {
        if {[regexp {^M\d+\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical total]} {
            incr overflow $total
        }
    }
    return $overflow
}

# Route globally on M2 to M7
puts "route: global routing"
utl::teeStringBegin
global_route -allow_congestion -congestion_iterations 100 -congestion_report_file [file join $stage_dir congestion.rpt] -verbose
set overflow [route_overflow [utl::teeStringEnd]]
puts "route: global route overflow $overflow"

# Repair setup on the global routes at both corners, then route the changes
# Hold waits for the extracted wires of the ECO stage. On global routes the clock nets read up to
# 65 ps later at the leaves than once routed, and hold repair here buffered thousands of paths
# that pass on the routed design.
puts "route: repairing setup on global routes"
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
detailed_placement
utl::teeStringBegin
global_route -end_incremental -congestion_report_file [file join $stage_dir congestion_repaired.rpt]
set log [utl::teeStringEnd]
if {[string first "Final congestion report" $log] >= 0} { set overflow [route_overflow $log] }
puts "route: global route overflow after repair $overflow"

# Report global route timing, the tree and the crowded places
estimate_parasitics -global_routing
set summary [file join $stage_dir global_slack.rpt]
file delete $summary
report_slack_groups route $summary max
report_slack_groups route $summary min
report_cells route $summary
report_insertion route [file join $stage_dir insertion_global.rpt]
check_routability -report_file [file join $stage_dir crowded.rpt]

# Write the global routes for the congestion picture
write_guides [file join $stage_dir $design.guide]
write_def [file join $stage_dir $design.global.def]

# Stop unless global routing is clean and timing nearly met
if {$overflow > 0} {
    error "route: $overflow tracks of overflow, so detailed routing is not started"
}
set late [lmap end [timing_violations max] { sta::time_sta_ui [$end slack] }]
if {[llength $late] && [tcl::mathfunc::min {*}$late] < $route_setup_limit} {
    error "route: setup is missed by more than [expr {-$route_setup_limit}] ps, so detailed routing is not started"
}

# Check antennas on the global routes and repair them
set antennas [check_antennas -report_file [file join $stage_dir antenna_global.rpt]]
puts "route: $antennas antenna violations on global routes"
if {$antennas > 0} {
    repair_antennas -jumper_only
}

# Route in detail
puts "route: detailed routing"
detailed_route -output_drc [file join $stage_dir drc.rpt] -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set antennas [check_antennas -report_file [file join $stage_dir antenna.rpt]]
puts "route: $antennas antenna violations after detailed routing"

# Fill the rows
filler_placement $filler_cells
global_connect
check_placement

# Save the routed design
write_db [file join $stage_dir $design.odb]
write_def [file join $stage_dir $design.def]

# Count routing violations and report extracted timing at both corners
detailed_route -check_only -output_drc [file join $stage_dir drc_check.rpt]
puts "route: [count_markers [file join $stage_dir drc_check.rpt]] routing violations"
report_wire_length -summary > [file join $stage_dir wire_length.rpt]
extract_wires [file join $stage_dir $design.spef] [file join $stage_dir $design.def]
read_sdc $flow_sdc
set summary [file join $stage_dir slack_by_clock.rpt]
file delete $summary
report_slack_groups route $summary max
report_slack_groups route $summary min
report_cells route $summary
report_insertion route [file join $stage_dir insertion.rpt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
    > [file join $stage_dir setup_paths.rpt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [file join $stage_dir hold_paths.rpt]
puts "route: done"
