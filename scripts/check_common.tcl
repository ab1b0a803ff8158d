# Shared check procedures

set failures 0

# Print one figure against its limit
proc report {name value limit pass} {
    global failures
    set verdict [expr {$pass ? "PASS" : "FAIL"}]
    if {!$pass} { incr failures }
    puts "check: $name $value $limit $verdict"
}

# Stop when a figure can't be produced
proc give_up {message} {
    puts "check: ERROR $message"
    exit 2
}

# Measure the die aspect and the utilization of the day against the fixed outline
# Cells are those of the synthesized netlist, each flop at its scan twin's area, with the memories.
# Returns {aspect utilization_pct cell_count cell_area macro_area core_area}.
proc outline_figures {block synth_netlist} {
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    if {[$die dx] == 0 || [$core dx] == 0} { error "the database has no die or core area" }
    set aspect [expr {double([$die dx]) / [$die dy]}]

    set netlist [open $synth_netlist]
    set cell_area 0.0
    set macro_area 0.0
    set cell_count 0
    while {[gets $netlist line] >= 0} {
        if {![regexp {^\s+([A-Za-z_]\w*)\s+\S+\s*\(} $line -> master_name]} continue
        if {$master_name in {module input output inout wire assign reg}} continue
        if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
            set master_name SDFHx${drive}_ASAP7_75t_$vt
        }
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            close $netlist
            error "unknown cell $master_name in $synth_netlist"
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cell_count
        }
    }
    close $netlist
    if {$cell_count == 0 || $macro_area == 0} { error "no cells or no memories read from $synth_netlist" }
    set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
    set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
    return [list $aspect $utilization $cell_count $cell_area $macro_area $core_area]
}
