# Azulite-HLE timing ECO on the routed design

source flow/settings.tcl
source flow/reports.tcl
source flow/extraction.tcl
set_thread_count $thread_count
set stage_dir [file join $build_dir eco]
file mkdir $stage_dir
set stage_def [file join $stage_dir $design.def]
set stage_spef [file join $stage_dir $design.spef]

# Read the routed design and both corners, with the route stage's extraction of it
puts "eco: reading the routed design"
read_db [file join $build_dir route $design.odb]
set block [ord::get_db_block]
source flow/corners.tcl
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $cts_dont_use
unset_dont_use $hold_buffers
read_stage_spef [file join $build_dir route $design.spef] [file join $build_dir route $design.def]
read_sdc $flow_sdc
set spef_now [file join $build_dir route $design.spef]

# Extract the database as it stands, and read the constraints again after the parasitics
# The port budgets count from the clock arrival at a reference register, which is measured when the
# constraints are read.
proc extract_database {} {
    write_def $::stage_def
    extract_wires $::stage_spef $::stage_def
    read_sdc $::flow_sdc
    set ::spef_now $::stage_spef
}

# Count setup, hold and electrical misses at both corners, in the functional mode's constraints and the flow's
proc count_misses {} {
    set misses [dict create setup 0 hold 0 slew 0 capacitance 0 fanout 0]
    foreach sdc [list [file join [file dirname $::flow_sdc] azulite_hle.func.sdc] $::flow_sdc] {
        read_sdc $sdc
        dict for {kind count} [dict create setup [llength [timing_violations max]] hold [llength [timing_violations min]] \
                                   slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
                                   fanout [sta::max_fanout_violation_count]] {
            dict set misses $kind [expr {max([dict get $misses $kind], $count)}]
        }
    }
    return $misses
}

# Judge hold at FF in a session of the fast corner alone, as the sign-off does, in every mode
# A session with both corners picks the port registers' reference by both, and read scan inputs 0.2 ps
# apart from a session of the fast corner alone on release 2.4's final database. Returns the endpoints
# under the margin in any mode, each once, and keeps the list of those under 15 ps.
set hold_checks 0
proc hold_endpoints {label} {
    global stage_dir design eco_hold_margin
    set db_file [file join $stage_dir hold_check.odb]
    write_db $db_file
    set list_file [file join $stage_dir hold_$label.tsv]
    set ::env(HOLD_DB) $db_file
    set ::env(HOLD_SPEF) $::spef_now
    set ::env(HOLD_OUT) $list_file
    set ::env(HOLD_LIMIT) 15
    if {![info exists ::env(HOLD_RUN)]} {
        error "eco: no command for the hold session; the layout runs name it in HOLD_RUN"
    }
    run_logged [concat $::env(HOLD_RUN) [list flow/eco_hold.tcl]] [file join $stage_dir hold_$label.log] hold:
    set ends {}
    set under [dict create flow 0 func 0 shift 0]
    set worst [dict create flow 15 func 15 shift 15]
    set stream [open $list_file]
    foreach line [split [read $stream] \n] {
        if {$line eq ""} continue
        lassign [split $line \t] mode endpoint slack
        if {$slack < [dict get $worst $mode]} { dict set worst $mode $slack }
        if {$slack < $eco_hold_margin} {
            dict incr under $mode
            if {$endpoint ni $ends} { lappend ends $endpoint }
        }
    }
    close $stream
    set counts [join [lmap mode {flow func shift} { format "%s %d (worst %+.2f)" $mode [dict get $under $mode] [dict get $worst $mode] }] {, }]
    puts "eco: hold at FF, $label: [llength $ends] endpoints under $eco_hold_margin ps, by mode $counts"
    incr ::hold_checks
    set ::last_hold_list $list_file
    return $ends
}

# Find an endpoint by the name that the timer gives
proc endpoint_pin {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {[llength $pin] != 1} {
        error "eco: can't find the endpoint $name"
    }
    return $pin
}

# Describe each signal net by its pins, with their cells' masters and places
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set items {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend items [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $items]
    }
    return $pins
}

# Route again every net whose pins changed or moved since the global router's incremental start
# Their wires are taken away, so the global router gives them new routes and the detailed router
# routes them afresh around the wires that stay.
proc route_changed_nets {block pins_before drc_file} {
    set changed 0
    dict for {name items} [net_pins $block] {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $items} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr changed
    }
    puts "eco: $changed nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $drc_file -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    filler_placement $::filler_cells
    global_connect
}

# Return the place and the signal nets of each marker in a router's report
proc marker_places {block report_file} {
    set stream [open $report_file]
    set places {}
    set nets {}
    foreach line [split [read $stream] \n] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            set nets {}
            foreach source [split [string trim $sources]] {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    set net [$block findNet [string map {\\ {}} $name]]
                    if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
                }
            }
        } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x0 y0 x1 y1]} {
            lappend places [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $nets]
        }
    }
    close $stream
    return $places
}

# Class of the pin that a delay cell serves: scan input, flop data input, memory pin, port or other logic
proc pin_class {pin} {
    if {[get_property $pin is_port]} { return port }
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    set master [$inst getMaster]
    if {[$master isBlock]} { return memory }
    if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]] || [string match DLL* [$master getName]]} {
        return [expr {[get_property $pin lib_pin_name] eq "SI" || [string match DLL* [$master getName]] ? "scan" : "data"}]
    }
    return logic
}

# Put one delay cell in front of each endpoint below the margin, and legalize the new cells alone
# The router's own hold repair is not used here. In release 2.1 it was asked to mend three endpoints
# and inserted 430 buffers on nets whose pins had 5 to 25 ps of hold slack on extracted wires.
set eco_delay_cell HB1xp67_ASAP7_75t_L
set delay_cells 0
set added_by_class [dict create scan 0 data 0 memory 0 logic 0 port 0]
proc add_delay_cells {block stage_dir round ends} {
    global eco_delay_cell delay_cells added_by_class
    set pins_before [net_pins $block]
    remove_fillers
    global_route -start_incremental
    set placed [$block getInsts]
    foreach pin_name $ends {
        set pin [endpoint_pin $pin_name]
        set class [pin_class $pin]
        if {$class eq "port"} {
            set net [get_nets -of_objects $pin]
            insert_buffer -buffer_cell $eco_delay_cell -net $net -buffer_name hold_eco_$delay_cells -net_name hold_eco_net_$delay_cells
        } else {
            insert_buffer -buffer_cell $eco_delay_cell -load_pins [list $pin_name] -buffer_name hold_eco_$delay_cells \
                -net_name hold_eco_net_$delay_cells
        }
        puts "eco: delay cell $eco_delay_cell in front of $pin_name, $class"
        dict incr added_by_class $class
        incr delay_cells
    }
    set locked {}
    foreach inst $placed {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    route_changed_nets $block $pins_before [file join $stage_dir drc_round$round.rpt]
}

# Mend in rounds: setup and electrical misses by the router's repair, hold by delay cells
# Setup, slew, capacitance and fanout misses, which none of the last runs had, go to the router's
# repair. Each round works on the extraction of the database as it stands, and hold is judged in every
# mode, the shift mode's included, whose port budgets count from its own port registers.
set round 0
set misses [count_misses]
puts "eco: before repair, misses at both corners: $misses"
set summary [file join $stage_dir slack_by_clock.rpt]
file delete $summary
report_slack_groups eco $summary max
report_slack_groups eco $summary min
set ends [hold_endpoints before]
for {set mend 1} {$mend <= $eco_rounds} {incr mend} {
    set others [expr {[dict get $misses setup] + [dict get $misses slew] + [dict get $misses capacitance] + [dict get $misses fanout]}]
    if {!$others && ![llength $ends]} break
    if {$others} {
        incr round
        puts "eco: round $round, repair of setup and electrical misses"
        set pins_before [net_pins $block]
        set cells_before {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED"} { dict set cells_before [$inst getName] [[$inst getMaster] getName] }
        }
        remove_fillers
        global_route -start_incremental
        if {[dict get $misses slew] || [dict get $misses capacitance] || [dict get $misses fanout]} {
            repair_design
        }
        if {[dict get $misses setup]} {
            repair_timing -setup
        }
        set locked {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked { $inst setPlacementStatus PLACED }
        route_changed_nets $block $pins_before [file join $stage_dir drc_round$round.rpt]
        extract_database
        set misses [count_misses]
        set ends [hold_endpoints round$round]
    }
    if {[llength $ends]} {
        incr round
        puts "eco: round $round, a delay cell in front of each of [llength $ends] endpoints under $eco_hold_margin ps"
        add_delay_cells $block $stage_dir $round $ends
        extract_database
        set misses [count_misses]
        set ends [hold_endpoints round$round]
    }
    puts "eco: after round $round, misses at both corners: $misses"
}
set class_counts [join [lmap {class count} $added_by_class { format "%s %d" $class $count }] {, }]
puts "eco: $delay_cells delay cells added, by the pin they serve: $class_counts"
if {$round == 0} {
    puts "eco: nothing to mend, the routed design is kept as it is"
}

# Route again where the router left markers
# A further detailed route goes on from its wires. Where that is not enough, the cell of each marked
# net nearest to the marker moves by two sites, so that its nets get new global and detailed routes.
set routing_changed 0
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
for {set fix 1} {$fix <= $eco_route_rounds} {incr fix} {
    set check_file [file join $stage_dir drc_reroute$fix.rpt]
    detailed_route -check_only -output_drc $check_file
    set markers [count_markers $check_file]
    if {!$markers} break
    if {$fix == 1} {
        puts "eco: routing again over $markers routing violations, round $fix"
        set routing_changed 1
        detailed_route -output_drc [file join $stage_dir drc_reroute_round$fix.rpt] -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
        continue
    }
    puts "eco: moving cells at $markers routing violations, round $fix"
    set routing_changed 1
    set pins_before [net_pins $block]
    remove_fillers
    global_route -start_incremental
    set moved {}
    foreach place [marker_places $block $check_file] {
        lassign $place x y nets
        foreach net $nets {
            set nearest ""
            set distance inf
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
                lassign [$inst getLocation] inst_x inst_y
                set here [expr {hypot($inst_x / double($dbu) - $x, $inst_y / double($dbu) - $y)}]
                if {$here < $distance} {
                    set distance $here
                    set nearest $inst
                }
            }
            if {$nearest eq "" || $nearest in $moved} continue
            lassign [$nearest getLocation] inst_x inst_y
            $nearest setLocation [expr {$inst_x + 2 * $site_width}] $inst_y
            lappend moved $nearest
        }
    }
    puts "eco: moved [llength $moved] cells: [lmap inst $moved { $inst getName }]"
    detailed_placement
    route_changed_nets $block $pins_before [file join $stage_dir drc_reroute_round$fix.rpt]
}

# Judge hold again after the routing fixes, which move cells, and mend what is under the margin
# The stage fails on any endpoint still under the margin, because the sign-off holds hold at zero and
# would pass an endpoint that the margin does not.
if {$routing_changed} {
    extract_database
    set ends [hold_endpoints after_routing]
} else {
    puts "eco: the routing fixes changed nothing, so the last judgement of hold stands"
}
for {set mend 1} {[llength $ends] && $mend <= $eco_rounds} {incr mend} {
    incr round
    puts "eco: round $round, after the routing fixes, a delay cell in front of each of [llength $ends] endpoints under $eco_hold_margin ps"
    add_delay_cells $block $stage_dir $round $ends
    set check_file [file join $stage_dir drc_round${round}_check.rpt]
    detailed_route -check_only -output_drc $check_file
    if {[count_markers $check_file]} {
        puts "eco: routing again over [count_markers $check_file] routing violations, round $round"
        detailed_route -output_drc [file join $stage_dir drc_round${round}_again.rpt] -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    }
    extract_database
    set ends [hold_endpoints round$round]
}
file copy -force $last_hold_list [file join $stage_dir hold_last.tsv]
if {[llength $ends]} {
    error "eco: [llength $ends] endpoints stay under $eco_hold_margin ps at FF: [lrange $ends 0 9]"
}
puts "eco: hold at FF judged $hold_checks times, and no endpoint is under $eco_hold_margin ps in any mode"

# Save the database, and extract it unless its DEF is the one last extracted
write_db [file join $stage_dir $design.odb]
write_def $stage_def
detailed_route -check_only -output_drc [file join $stage_dir drc_check.rpt]
puts "eco: [count_markers [file join $stage_dir drc_check.rpt]] routing violations"
set note {}
if {[file readable $stage_spef.source]} {
    set stream [open $stage_spef.source]
    set note [string trim [read $stream]]
    close $stream
}
if {$spef_now eq $stage_spef && [string match "* md5 [file_md5 $stage_def]" $note]} {
    puts "eco: $stage_spef was made from the saved DEF, so it is not extracted again"
} else {
    extract_database
}
set summary [file join $stage_dir slack_after.rpt]
file delete $summary
report_slack_groups eco $summary max
report_slack_groups eco $summary min
report_cells eco $summary
puts "eco: done"
