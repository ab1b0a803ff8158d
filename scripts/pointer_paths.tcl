# Gray pointer crossings at the slow corner

source flow/settings.tcl
source flow/reports.tcl
source flow/extraction.tcl
set_thread_count $thread_count
set database $::env(POINTERS_DB)
set stage $::env(POINTERS_STAGE)
if {![file readable $database]} {
    error "pointers: $database is missing"
}

# Read the design at SS alone, in functional mode
puts "pointers: reading the $stage database $database at SS"
read_db $database
set timing_corners {slow SS}
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/azulite_hle.func.sdc

# Time the routed database on extracted wires, an earlier one on estimates
if {$stage eq "routed"} {
    annotate_routed $database [file join $::env(POINTERS_DIR) $design.spef]
    read_sdc constraints/azulite_hle.func.sdc
} else {
    estimate_parasitics -placement
}

# Report the worst path of each pointer, from its launching clock pin to the first synchronizer flop
# The bound is 500 ps without clock latency, so the data delay of the path is 500 ps less its slack.
set failures 0
foreach {fifo pointer to_clock} {
    u_request_fifo write_gray clk_core
    u_request_fifo read_gray clk_pkt
    u_response_fifo write_gray clk_pkt
    u_response_fifo read_gray clk_core
} {
    set cells [get_cells "$fifo.$pointer*"]
    if {![llength $cells]} {
        error "pointers: no register matches $fifo.$pointer"
    }
    set ends [find_timing_paths -from $cells -to [get_clocks $to_clock] -path_delay max -group_path_count 100 -endpoint_path_count 1]
    if {![llength $ends]} {
        error "pointers: no path from $fifo.$pointer to $to_clock"
    }
    set worst [lindex $ends 0]
    set slack [sta::time_sta_ui [$worst slack]]
    if {$slack < 0} { incr failures }
    puts [format "pointers: %s.%s to %s, %d bits timed, worst slack %.1f ps against the 500 ps bound, at %s" \
              $fifo $pointer $to_clock [llength $ends] $slack [get_full_name [$worst pin]]]
}
puts "pointers: $failures pointers miss their bound"
