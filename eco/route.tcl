# Azulite-HLE ECO routing of the touched nets

source flow/settings.tcl
source flow/reports.tcl
set_thread_count $thread_count
set eco_db $::env(ECO_DB)
set out_dir $::env(ECO_OUT)
file mkdir $out_dir
set start_time [clock milliseconds]

# Return the seconds since the start, for the progress lines
proc elapsed {} {
    return [format %.1f [expr {([clock milliseconds] - $::start_time) / 1000.0}]]
}

# Stop with a reason
proc fail {reason} {
    puts "route: ERROR $reason"
    exit 1
}

# Read the edited design and both corners
puts "route: reading $eco_db"
read_db $eco_db
set block [ord::get_db_block]
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $flow_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Read the touched nets
set stream [open $::env(ECO_NETS)]
set touched_names [lsort -unique [regexp -all -inline {\S+} [read $stream]]]
close $stream
set touched {}
foreach name $touched_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} { fail "the touched net $name is not in the design" }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { fail "the touched net $name is a supply net" }
    lappend touched $net
}
if {![llength $touched]} { fail "the list of touched nets is empty" }
puts "route: [llength $touched] touched nets"

# Describe a wire shape by query, as its layer and box or its via and place
proc shape_text {shape} {
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        return "[$via getName] [$shape getViaXY]"
    }
    set box [$shape getBox]
    return "[[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Return every shape of a wire, in the order of its encoding
proc wire_shapes {wire} {
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        lappend shapes [shape_text $shape]
    }
    return $shapes
}

# Return every special wire shape of a net
proc special_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lappend shapes "[$via getName] [$box getViaXY]"
            } else {
                lappend shapes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
    return $shapes
}

# Record every cell's master and place, every supply net's shapes and every held net's wiring
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set held {}
set supplies {}
set wiring_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        lappend supplies $net
        dict set wiring_before [$net getName] [special_shapes $net]
        continue
    }
    if {$net in $touched} continue
    lappend held $net
    set wire [$net getWire]
    dict set wiring_before [$net getName] [expr {$wire eq "NULL" ? {} : [wire_shapes $wire]}]
}
puts "route: recorded [llength $held] held nets, [llength $supplies] supply nets and [dict size $cells_before] cells at [elapsed] s"

# Hold every other net as a special net whose shapes are special wires
# The router may move other nets' ordinary wires to make way, whatever their wire type or dont_touch,
# and leaves special wires alone. Each net's own wire is kept aside and put back after routing.
set kept_wires [dict create]
set special_boxes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net $held {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr special_boxes
        }
        $wire detach
        dict set kept_wires [$net getName] $wire
    }
    $net setSpecial
}
puts "route: held [llength $held] nets as $special_boxes special shapes at [elapsed] s"

# Take away the touched nets' old wires and route them anew
# A net that lost a pin would otherwise keep its stub onto that pin, which now belongs to another net.
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    $net clearGuides
}
puts "route: global routing of the touched nets"
global_route -congestion_report_file [file join $out_dir congestion.rpt] -verbose
puts "route: detailed routing of the touched nets at [elapsed] s"

# Cure antennas with metal alone, because a metal-only change may add no diode or repeater
detailed_route -output_drc [file join $out_dir drc.rpt] -bottom_routing_layer M2 -top_routing_layer M7 \
    -bridge_antennas -verbose 1
puts "route: routed at [elapsed] s"

# Give the held nets back their own wires
foreach net $held {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    set name [$net getName]
    if {[dict exists $kept_wires $name]} { [dict get $kept_wires $name] attach $net }
}

# Count the routing violations left in the whole layout
detailed_route -check_only -output_drc [file join $out_dir drc_check.rpt]
set violations [count_markers [file join $out_dir drc_check.rpt]]
puts "route: $violations routing violations at [elapsed] s"

# Compare each held net's wiring with the record
set changed_nets {}
foreach net $held {
    set wire [$net getWire]
    set shapes [expr {$wire eq "NULL" ? {} : [wire_shapes $wire]}]
    if {$shapes ne [dict get $wiring_before [$net getName]]} { lappend changed_nets [$net getName] }
}
foreach net $supplies {
    if {[special_shapes $net] ne [dict get $wiring_before [$net getName]]} { lappend changed_nets [$net getName] }
}
puts "route: [llength $changed_nets] other nets with changed wiring"

# Compare every cell with the record
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} { lappend changed_cells $name }
}
set cells_changed [expr {[llength $changed_cells] + [dict size $cells_before] - [llength [$block getInsts]]}]
puts "route: $cells_changed cells added, removed, resized or moved"

# Summarize each touched net by length and layers, in the log and in a report
set unrouted {}
set report [open [file join $out_dir touched_nets.rpt] w]
foreach net $touched {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        set line [format "%-32s no wire, %d pins" [$net getName] $pins]
        puts "route: net $line"
        puts $report $line
        if {$pins > 1} { lappend unrouted [$net getName] }
        continue
    }
    set layers {}
    set vias 0
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            incr vias
        } elseif {[[$shape getTechLayer] getName] ni $layers} {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    set length [expr {[$wire getLength] / double([$block getDbUnitsPerMicron])}]
    set line [format "%-32s %8.2f um %3d vias  %s" [$net getName] $length $vias [lsort $layers]]
    puts "route: net $line"
    puts $report $line
}
close $report

# Check the whole layout for opens and antennas
set wiring_faults [check_wiring]
puts "route: $wiring_faults wiring faults"
set antennas [check_antennas -report_file [file join $out_dir antenna.rpt]]
puts "route: $antennas antenna violations"

# Write the routed database and DEF
write_db [file join $out_dir $design.odb]
write_def [file join $out_dir $design.def]
puts "route: wrote [file join $out_dir $design.def] at [elapsed] s"

# Fail on anything left
set faults {}
if {$violations} { lappend faults "$violations routing violations" }
if {[llength $unrouted]} { lappend faults "[llength $unrouted] touched nets unrouted: [lrange $unrouted 0 9]" }
if {[llength $changed_nets]} { lappend faults "[llength $changed_nets] held nets changed: [lrange $changed_nets 0 9]" }
if {$cells_changed} { lappend faults "$cells_changed cells changed: [lrange $changed_cells 0 9]" }
if {$wiring_faults} { lappend faults "$wiring_faults wiring faults" }
if {$antennas} { lappend faults "$antennas antenna violations" }
if {[llength $faults]} { fail [join $faults {, }] }
puts "route: done in [elapsed] s"
