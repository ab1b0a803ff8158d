# Flow timing of the final database at one mode and one corner, for comparison with a sign-off run

source flow/settings.tcl
source flow/reports.tcl
source flow/extraction.tcl
set_thread_count $thread_count
set database $::env(CORR_DB)
set mode $::env(CORR_MODE)
set tag $::env(CORR_CORNER)
set work $::env(CORR_DIR)
set paths_file $::env(CORR_PATHS)
foreach input [list $database $paths_file] {
    if {![file readable $input]} {
        error "correlation: $input is missing"
    }
}
if {![dict exists {SS slow TT typical FF fast} $tag]} {
    error "correlation: unknown corner $tag"
}
set corner [dict get {SS slow TT typical FF fast} $tag]

# Read the design at this corner alone, as the sign-off does, with the flow's own extraction
puts "correlation: reading $database in $mode mode at $tag"
read_db $database
set timing_corners [list $corner $tag]
source flow/corners.tcl
set ::clock_tree_built 1
annotate_routed $database [file join $work $mode.$tag.spef]
read_sdc [file join [file dirname $flow_sdc] azulite_hle.$mode.sdc]

# Worst setup and hold, and the mean clock arrival of each clock at its registers
set out [open [file join $work $mode.$tag.tsv] w]
foreach min_max {max min} {
    set path [lindex [find_timing_paths -path_delay $min_max -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        error "correlation: no $min_max path in $mode mode at $tag"
    }
    puts $out [join [list worst $min_max [format %.4f [get_property $path slack]] [get_full_name [get_property $path endpoint]]] \t]
}
foreach clock {clk_core clk_pkt} {
    puts $out [join [list arrival $clock [format %.4f [mean_clock_arrival $clock]]] \t]
}

close $out

# Time each path that the sign-off lists, from its startpoint to its endpoint
# Lines of the list: side (max or min), startpoint and endpoint, each an instance or a port.
proc find_point {name} {
    set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
    set found [get_ports -quiet $pattern]
    if {![llength $found]} { set found [get_cells -quiet $pattern] }
    if {![llength $found]} { error "correlation: no port or cell $name" }
    return $found
}
set report [open [file join $work $mode.$tag.paths.rpt] w]
set count 0
set list [open $paths_file]
foreach line [split [read $list] \n] {
    if {[string trim $line] eq ""} continue
    lassign [split $line \t] min_max from to
    if {$min_max ni {max min} || $from eq "" || $to eq ""} {
        error "correlation: can't read the line '$line' of $paths_file"
    }
    sta::redirect_string_begin
    report_checks -path_delay $min_max -from [find_point $from] -to [find_point $to] -format full_clock_expanded \
        -fields {cap slew fanout} -digits 4
    set text [sta::redirect_string_end]
    if {[string first "slack" $text] < 0} {
        error "correlation: no $min_max path from $from to $to in $mode mode at $tag"
    }
    puts $report "Correlation path\t$min_max\t$from\t$to"
    puts $report $text
    incr count
}
close $list
close $report
puts "correlation: $mode $tag timed, $count listed paths"
