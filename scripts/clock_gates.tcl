# Clock gate placement and hold buffers by capture gate

source flow/settings.tcl
source flow/reports.tcl
source flow/extraction.tcl
set_thread_count $thread_count

set database $::env(GATES_DB)
set stage $::env(GATES_STAGE)
set report_file $::env(GATES_REPORT)
set far_limit 20.0

# Read the database and the slow corner alone
puts "clock_gates: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set timing_corners {slow SS}
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $flow_sdc
if {$stage eq "routed"} {
    annotate_routed $database [file join [file dirname $report_file] $design.spef]
    read_sdc $flow_sdc
} else {
    estimate_parasitics -placement
}

# Return the centre of an instance in um
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Tell a clock tree cell from a clock gate and a clock sink
proc clock_role {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} { return memory }
    if {[string match ICG* $name]} { return gate }
    if {[string match SDFH* $name] || [string match DFF* $name] || [string match DLL* $name]} { return register }
    if {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]} { return buffer }
    return other
}

# Collect the registers that a clock gate's output reaches through tree buffers
proc gated_registers {gate} {
    set registers {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} continue
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} continue
            set inst [$sink getInst]
            switch [clock_role $inst] {
                register { if {[[$sink getMTerm] getName] eq "CLK"} { lappend registers $inst } }
                buffer { lappend pending [[$inst findITerm Y] getNet] }
            }
        }
    }
    return $registers
}

# Find the clock gate above a register, or none for an ungated leaf
proc gate_above {register} {
    set net [[$register findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        switch [clock_role $inst] {
            gate { return $inst }
            buffer { set net [[$inst findITerm A] getNet] }
            default { return "" }
        }
    }
    return ""
}

# Return the clock of a register's clock pin
proc register_clock {register} {
    set clocks [get_property [sta::db_to_sta_pin [$register findITerm CLK]] clocks]
    if {![llength $clocks]} { return none }
    return [get_name [lindex $clocks 0]]
}

# Mean late arrival of every register of each clock at SS
puts "clock_gates: timing the register clock pins"
set clock_totals [dict create]
foreach inst [$block getInsts] {
    if {[clock_role $inst] ne "register"} continue
    set arrival [clock_arrival [sta::db_to_sta_pin [$inst findITerm CLK]] max slow]
    if {$arrival eq {}} continue
    set clock [register_clock $inst]
    dict set arrivals [$inst getName] $arrival
    dict lappend clock_totals $clock $arrival
}

# Describe every clock gate against its registers
set rows {}
foreach inst [$block getInsts] {
    if {[clock_role $inst] ne "gate"} continue
    set registers [gated_registers $inst]
    if {![llength $registers]} continue
    lassign [centre $inst] gate_x gate_y
    set sum_x 0.0
    set sum_y 0.0
    set far 0
    set farthest 0.0
    set register_arrivals {}
    foreach register $registers {
        lassign [centre $register] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$distance > $::far_limit} { incr far }
        set farthest [expr {max($farthest, $distance)}]
        if {[dict exists $arrivals [$register getName]]} { lappend register_arrivals [dict get $arrivals [$register getName]] }
    }
    set count [llength $registers]
    set centroid_x [expr {$sum_x / $count}]
    set centroid_y [expr {$sum_y / $count}]
    set offset [expr {abs($centroid_x - $gate_x) + abs($centroid_y - $gate_y)}]
    set gate_arrival [clock_arrival [sta::db_to_sta_pin [$inst findITerm CLK]] max slow]
    set mean 0.0
    foreach arrival $register_arrivals { set mean [expr {$mean + $arrival}] }
    set mean [expr {$mean / max(1, [llength $register_arrivals])}]
    set spread [expr {[llength $register_arrivals] ? [tcl::mathfunc::max {*}$register_arrivals] - [tcl::mathfunc::min {*}$register_arrivals] : 0.0}]
    lappend rows [list [$inst getName] [register_clock [lindex $registers 0]] $count $far $offset $farthest \
                      $gate_x $gate_y $centroid_x $centroid_y $gate_arrival $mean $spread]
}

# Count hold buffers by the clock gate of the register that each serves
proc served_registers {inst} {
    set registers {}
    set pending [list $inst]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach sink [[$iterm getNet] getITerms] {
                if {![$sink isInputSignal]} continue
                set sink_inst [$sink getInst]
                if {[string match hold* [$sink_inst getName]]} {
                    lappend pending $sink_inst
                } elseif {[clock_role $sink_inst] eq "register"} {
                    lappend registers $sink_inst
                } elseif {[clock_role $sink_inst] eq "memory"} {
                    lappend registers memory
                }
            }
        }
    }
    return $registers
}
set by_gate [dict create]
set hold_total 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr hold_total
    set registers [served_registers $inst]
    set register [lindex $registers 0]
    if {$register eq ""} {
        set key "logic or port"
    } elseif {$register eq "memory"} {
        set key "memory pins"
    } else {
        set gate [gate_above $register]
        set key [expr {$gate eq "" ? "ungated [register_clock $register]" : "[$gate getName] ([register_clock $register])"}]
    }
    dict incr by_gate $key
}

# Write the report
set report [open $report_file w]
proc say {line} {
    puts "clock_gates: $line"
    puts $::report $line
}
dict for {clock values} $clock_totals {
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    say [format "%s: %d registers, mean clock arrival %.1f ps at SS" $clock [llength $values] [expr {$total / [llength $values]}]]
}
set far_rows [lsort -real -decreasing -index 4 $rows]
set listed 0
say [format "clock gates whose registers' centroid lies more than %.0f um from the gate:" $far_limit]
say [format "%-58s %-8s %5s %5s %7s %7s %15s %15s %7s %7s %6s" gate clock regs far offset farthest \
         "gate at" "registers at" gate_ps regs_ps spread]
foreach row $far_rows {
    lassign $row name clock count far offset farthest gate_x gate_y centroid_x centroid_y gate_arrival mean spread
    if {$offset <= $far_limit} continue
    incr listed
    say [format "%-58s %-8s %5d %5d %7.1f %7.1f %7.1f,%-7.1f %7.1f,%-7.1f %7.1f %7.1f %6.1f" $name $clock $count $far \
             $offset $farthest $gate_x $gate_y $centroid_x $centroid_y $gate_arrival $mean $spread]
}
say "$listed of [llength $rows] clock gates lie more than $far_limit um from their registers' centroid"

# List every clock gate in the report file alone
puts $report "every clock gate:"
foreach row [lsort -index 0 $rows] {
    lassign $row name clock count far offset farthest gate_x gate_y centroid_x centroid_y gate_arrival mean spread
    puts $report [format "%-58s %-8s %5d %5d %7.1f %7.1f %7.1f,%-7.1f %7.1f,%-7.1f %7.1f %7.1f %6.1f" $name $clock $count \
                      $far $offset $farthest $gate_x $gate_y $centroid_x $centroid_y $gate_arrival $mean $spread]
}
set split_count 0
foreach row $rows {
    lassign $row name clock count far
    if {$far > 0} { incr split_count }
}
say "$split_count of [llength $rows] clock gates have at least one register more than $far_limit um away"
say "$hold_total hold buffers, by the clock gate of the register or pin that each serves:"
foreach {key count} [lsort -integer -decreasing -stride 2 -index 1 $by_gate] {
    say [format "  %5d  %s" $count $key]
}
# Show where the logic around chosen registers stands, to tell which nets pull them
# GATES_TRACE holds instance name patterns; each register gets the place of its data input's driver
# and of its output's loads.
if {[info exists ::env(GATES_TRACE)] && $::env(GATES_TRACE) ne ""} {
    say "registers traced, with the places of the cells that drive and load them:"
    foreach inst [$block getInsts] {
        if {[clock_role $inst] ne "register"} continue
        set matched 0
        foreach pattern [split [string trim $::env(GATES_TRACE)]] {
            if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { set matched 1 }
        }
        if {!$matched} continue
        lassign [centre $inst] x y
        set gate [gate_above $inst]
        set gate_text [expr {$gate eq "" ? "ungated" : "[$gate getName] at [format %.1f,%.1f {*}[centre $gate]]"}]
        say [format "  %s at %.1f,%.1f on %s" [$inst getName] $x $y $gate_text]
        foreach {pin_name direction} {D input Q output QN output} {
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            foreach other [[$iterm getNet] getITerms] {
                if {[$other getInst] eq $inst} continue
                if {$direction eq "input" && ![$other isOutputSignal]} continue
                if {$direction eq "output" && ![$other isInputSignal]} continue
                lassign [centre [$other getInst]] other_x other_y
                say [format "    %s %s of %s at %.1f,%.1f" [expr {$direction eq "input" ? "driven by" : "loads"}] \
                         [[$other getMTerm] getName] [[$other getInst] getName] $other_x $other_y]
            }
        }
    }
}

close $report
puts "clock_gates: wrote $report_file"
