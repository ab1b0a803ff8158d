# Clock arrivals at one corner

source flow/settings.tcl
source flow/reports.tcl
set_thread_count $thread_count
set database $::env(LEADS_DB)
set stage $::env(LEADS_STAGE)
set report_dir $::env(LEADS_DIR)
if {![file readable $database]} {
    error "leads: $database is missing"
}

# Pick the corner and the arrival that it is judged by
# The lead is taken from late arrivals at SS, where the flow sets it, and from early ones at TT and FF,
# where hold at the memory pins is checked.
set tag $::env(LEADS_CORNER)
if {![dict exists {SS slow TT typical FF fast} $tag]} {
    error "leads: unknown corner $tag"
}
set corner [dict get {SS slow TT typical FF fast} $tag]
set min_max [expr {$tag eq "SS" ? "max" : "min"}]

# Read the design at this corner alone
puts "leads: reading the $stage database $database at $tag"
read_db $database
set timing_corners [list $corner $tag]
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $flow_sdc

# Time the routed database on extracted wires, an earlier one on estimates
if {$stage eq "routed"} {
    extract_parasitics -for_timing -ext_model_file [file join $kit_dir rcx_patterns.rules]
} else {
    estimate_parasitics -placement
}

# Report insertion delay and the memory clock leads
report_insertion leads [file join $report_dir insertion_$tag.rpt] [list $corner $min_max]
report_memory_lead leads [file join $report_dir memory_lead_$tag.rpt] [list $corner $min_max]

# Report the worst setup slack out of and into the memories, and the worst hold slack into them
# The lead adds to the compare cycle what it takes from the request register's path to the memory pins.
set memory_names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend memory_names [$inst getName] }
}
set memories [get_cells $memory_names]
foreach {label direction min_max_check} {compare_cycle -from max request_to_memory -to max memory_pin_hold -to min} {
    set ends [find_timing_paths $direction $memories -path_delay $min_max_check -corner $corner -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        error "leads: no $label path at $tag"
    }
    set end [lindex $ends 0]
    puts [format "leads: %s %s worst %s slack %.1f ps at %s, from %s to %s" $tag $label \
              [expr {$min_max_check eq "max" ? "setup" : "hold"}] [sta::time_sta_ui [$end slack]] $tag \
              [get_full_name [[lindex [$end points] 0] pin]] [get_full_name [$end pin]]]
}
puts "leads: done at $tag"
