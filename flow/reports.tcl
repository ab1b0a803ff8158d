# Azulite-HLE stage reports

# Return the rising-edge clock arrival at a pin in ps, late (max) or early (min), the worst over the corners
# The late arrival is the slow corner's and the early one the fast corner's, both with their derates.
proc clock_arrival {pin min_max} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
    if {$path eq "NULL"} { return {} }
    return [expr {[$path arrival] * 1e12}]
}

# Summarize a list of arrivals as min, mean and max
proc arrival_summary {arrivals} {
    if {![llength $arrivals]} { return "none" }
    set total 0.0
    foreach arrival $arrivals { set total [expr {$total + $arrival}] }
    return [format "min %6.1f  mean %6.1f  max %6.1f ps over %d pins" [tcl::mathfunc::min {*}$arrivals] \
                [expr {$total / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}

# Report insertion delay of registers and memories per clock, late at the slow corner and early at the fast one
proc report_insertion {prefix report_file} {
    set report [open $report_file w]
    foreach clock {clk_core clk_pkt} {
        foreach min_max {max min} corner {slow fast} {
            set registers {}
            set memories {}
            foreach pin [all_registers -clock $clock -clock_pins] {
                set arrival [clock_arrival $pin $min_max]
                if {$arrival eq {}} continue
                if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
                    lappend memories $arrival
                } else {
                    lappend registers $arrival
                }
            }
            set line [format "%-8s %-4s registers %s" $clock $corner [arrival_summary $registers]]
            puts "$prefix: $line"
            puts $report $line
            if {[llength $memories]} {
                set line [format "%-8s %-4s memories  %s" $clock $corner [arrival_summary $memories]]
                puts "$prefix: $line"
                puts $report $line
            }
        }
    }
    close $report
}

# Report the worst and total negative slack of each path group, setup (max) or hold (min)
proc report_slack_groups {prefix report_file min_max} {
    set kind [expr {$min_max eq "max" ? "setup" : "hold"}]
    set report [open $report_file a]
    foreach group [sta::path_group_names] {
        set ends [find_timing_paths -path_group [list $group] -path_delay $min_max -group_path_count 1000000 -endpoint_path_count 1]
        if {![llength $ends]} continue
        set slacks [lmap end $ends { sta::time_sta_ui [$end slack] }]
        set total 0.0
        set failing 0
        foreach slack $slacks {
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        set line [format "%-5s %-14s WNS %8.1f ps  TNS %10.1f ps  %d of %d endpoints fail" $kind $group \
                      [tcl::mathfunc::min {*}$slacks] $total $failing [llength $slacks]]
        puts "$prefix: $line"
        puts $report $line
    }
    close $report
}

# Report the cell count, the spare cells among them and the share of SLVT instances, taps and fill aside
proc report_cells {prefix report_file} {
    set cells 0
    set spares 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        incr cells
        if {[string match $::spare_name_pattern [$inst getName]]} { incr spares }
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    set line [format "%d cells, of which %d are spare, %d SLVT (%.1f%%)" $cells $spares $slvt [expr {100.0 * $slvt / $cells}]]
    puts "$prefix: $line"
    set report [open $report_file a]
    puts $report $line
    close $report
}

# Count the markers in a routing violation report
proc count_markers {report_file} {
    if {![file exists $report_file]} {
        error "the router's report $report_file is missing"
    }
    set stream [open $report_file]
    set count [regexp -all -line {^violation type:} [read $stream]]
    close $stream
    return $count
}

# Return the failing setup or hold endpoints
proc timing_violations {min_max} {
    return [find_timing_paths -path_delay $min_max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
}
