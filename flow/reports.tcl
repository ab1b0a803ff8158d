# Azulite-HLE stage reports

# Return the rising-edge clock arrival at a pin in ps at one corner, late (max) or early (min), derates included
# The arrival is read from the timer's report for that corner, because the worst arrival path of a vertex
# holds the first corner's arrivals only, whatever the other corners loaded.
proc clock_arrival {pin min_max corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 3 $pin
    set text [sta::redirect_string_end]
    set arrival {}
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge early late]} {
            error "clock_arrival: can't read the line '$line' of the arrival report at [get_full_name $pin]"
        }
        if {$edge ne "^" || $early eq "---"} continue
        set value [expr {[sta::time_ui_sta [expr {$min_max eq "min" ? $early : $late}]] * 1e12}]
        if {$arrival eq {} || ($min_max eq "min" ? $value < $arrival : $value > $arrival)} {
            set arrival $value
        }
    }
    return $arrival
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
# Other corners are given as pairs of corner and arrival, late (max) or early (min).
proc report_insertion {prefix report_file {corners {slow max fast min}}} {
    set report [open $report_file w]
    foreach clock {clk_core clk_pkt} {
        foreach {corner min_max} $corners {
            set registers {}
            set memories {}
            foreach pin [all_registers -clock $clock -clock_pins] {
                set arrival [clock_arrival $pin $min_max $corner]
                if {$arrival eq {}} continue
                if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
                    lappend memories $arrival
                } else {
                    lappend registers $arrival
                }
            }
            set line [format "%-8s %-7s registers %s" $clock $corner [arrival_summary $registers]]
            puts "$prefix: $line"
            puts $report $line
            if {[llength $memories]} {
                set line [format "%-8s %-7s memories  %s" $clock $corner [arrival_summary $memories]]
                puts "$prefix: $line"
                puts $report $line
            }
        }
    }
    close $report
}

# Find the registers that launch into a memory, within a few cells of its input pins
proc bank_registers {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
            lappend inputs [sta::db_to_sta_pin $iterm]
        }
    }
    set registers {}
    foreach pin [get_fanin -to $inputs -startpoints_only -levels 3] {
        if {[get_property $pin is_register_clock]} {
            lappend registers [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        }
    }
    return $registers
}

# Return the mean clock arrival of registers at one corner, late (max) or early (min)
proc mean_arrival {registers min_max corner} {
    set total 0.0
    set count 0
    foreach register $registers {
        set arrival [clock_arrival [sta::db_to_sta_pin [$register findITerm CLK]] $min_max $corner]
        if {$arrival eq {}} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    return [expr {$total / max($count, 1)}]
}

# Report each memory clock pin's lead over the mean clock arrival of its bank registers
# Corners are given as pairs of corner and arrival, late (max) or early (min).
proc report_memory_lead {prefix report_file corners} {
    set report [open $report_file w]
    set totals [dict create]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set registers [bank_registers $inst]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni {clk wclk rclk} || [$iterm getNet] eq "NULL"} continue
            set memory_pin [sta::db_to_sta_pin $iterm]
            set line [format "%-60s" "[$inst getName]/[[$iterm getMTerm] getName]"]
            foreach {corner min_max} $corners {
                set memory_arrival [clock_arrival $memory_pin $min_max $corner]
                if {$memory_arrival eq {} || ![llength $registers]} {
                    error "$prefix: no clock arrival at [get_full_name $memory_pin] or its bank registers at $corner"
                }
                set lead [expr {[mean_arrival $registers $min_max $corner] - $memory_arrival}]
                dict set totals $corner [expr {([dict exists $totals $corner] ? [dict get $totals $corner] : 0.0) + $lead}]
                append line [format "  %s lead %6.1f ps" $corner $lead]
            }
            puts $report $line
            incr count
        }
    }
    set line "mean over $count pins:"
    dict for {corner total} $totals {
        append line [format "  %s lead %6.1f ps" $corner [expr {$total / $count}]]
    }
    puts $report $line
    puts "$prefix: memory clock $line"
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

# Return the setup or hold endpoints whose slack lies below a margin in ps, by default the failing ones
proc timing_violations {min_max {margin 0}} {
    return [find_timing_paths -path_delay $min_max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin]
}
