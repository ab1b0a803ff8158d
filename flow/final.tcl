# Azulite-HLE final database, netlist and parasitics

source flow/settings.tcl
source flow/reports.tcl
source flow/extraction.tcl
set_thread_count $thread_count
set stage_dir [file join $build_dir final]
file mkdir $stage_dir

# Read the design after the ECO and both corners
puts "final: reading the design after the ECO"
read_db [file join $build_dir eco $design.odb]
set block [ord::get_db_block]
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $flow_sdc

# Connect every supply pin and check placement and wiring
global_connect
check_placement
set wiring_faults [check_wiring]
puts "final: $wiring_faults wiring faults"

# Write the database, the DEF that sign-off reads and the netlist without taps and fill
write_db [file join $stage_dir $design.odb]
write_def [file join $stage_dir $design.def]
write_verilog -remove_cells $handoff_cells [file join $stage_dir $design.v]
write_verilog -include_pwr_gnd -remove_cells $handoff_cells [file join $stage_dir $design.pg.v]
puts "final: wrote [file join $stage_dir $design.def] and the netlists"

# Extract the final DEF and write its parasitics for each corner
# The kit has one set of extraction rules, so every corner gets the same resistance and capacitance.
puts "final: extracting parasitics"
set spef_slow [file join $stage_dir $design.slow.spef]
extract_wires $spef_slow [file join $stage_dir $design.def]
foreach corner {typical fast} {
    file copy -force $spef_slow [file join $stage_dir $design.$corner.spef]
    file copy -force $spef_slow.source [file join $stage_dir $design.$corner.spef.source]
}
read_sdc $flow_sdc

# Report timing and the tree with the flow constraints, then in functional mode
set summary [file join $stage_dir slack_by_clock.rpt]
file delete $summary
report_slack_groups final $summary max
report_slack_groups final $summary min
report_cells final $summary
report_insertion final [file join $stage_dir insertion.rpt]
report_clock_skew > [file join $stage_dir skew.rpt]
report_clock_skew -hold >> [file join $stage_dir skew.rpt]
report_wire_length -summary > [file join $stage_dir wire_length.rpt]
report_design_area

read_sdc [file join [file dirname $flow_sdc] azulite_hle.func.sdc]
set summary [file join $stage_dir slack_func.rpt]
file delete $summary
report_slack_groups func $summary max
report_slack_groups func $summary min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
    > [file join $stage_dir setup_paths.rpt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [file join $stage_dir hold_paths.rpt]
puts "final: done"
