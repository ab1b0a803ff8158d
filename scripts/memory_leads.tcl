# Clock arrivals at one corner

source flow/settings.tcl
source flow/reports.tcl
source flow/extraction.tcl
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
    annotate_routed $database [file join $report_dir $design.$tag.spef]
    read_sdc $flow_sdc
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

# List each memory clock gate with its distance to the macro clock pin and its enable's setup or hold check
# The check is timed at the gate's clock input, which the macro pin follows by the gate's delay.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_report [open [file join $report_dir memory_gates_$tag.rpt] w]
set gate_count 0
set worst_gate {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set memory_pin ""
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$sink isInputSignal] && [[[$sink getInst] getMaster] isBlock]} { set memory_pin $sink }
    }
    if {$memory_pin eq ""} continue
    set gate_box [$inst getBBox]
    set pin_box [$memory_pin getBBox]
    set distance [expr {(abs(([$gate_box xMin] + [$gate_box xMax]) - ([$pin_box xMin] + [$pin_box xMax])) +
                         abs(([$gate_box yMin] + [$gate_box yMax]) - ([$pin_box yMin] + [$pin_box yMax]))) / 2.0 / $dbu}]
    set enable_pin [get_pins [$inst getName]/ENA]
    set ends [find_timing_paths -to $enable_pin -path_delay $min_max -corner $corner -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        error "leads: no gating check at [$inst getName]/ENA at $tag"
    }
    set end [lindex $ends 0]
    set slack [sta::time_sta_ui [$end slack]]
    set start [get_full_name [[lindex [$end points] 0] pin]]
    set pin_name "[[$memory_pin getInst] getName]/[[$memory_pin getMTerm] getName]"
    puts $gate_report [format "%-52s %-14s %5.1f um  %s %7.1f ps  from %s" $pin_name [[$inst getMaster] getName] $distance \
                           [expr {$min_max eq "max" ? "setup" : "hold"}] $slack $start]
    if {$worst_gate eq {} || $slack < [lindex $worst_gate 0]} { set worst_gate [list $slack $pin_name $start] }
    incr gate_count
}
close $gate_report
if {!$gate_count} {
    error "leads: no memory clock gate found"
}
puts [format "leads: %s memory_gate worst gating %s slack %.1f ps at %s over %d gates, at %s from %s" $tag \
          [expr {$min_max eq "max" ? "setup" : "hold"}] {*}[lrange $worst_gate 0 0] [lindex $worst_gate 1] $gate_count $tag [lindex $worst_gate 2]]
puts "leads: done at $tag"
