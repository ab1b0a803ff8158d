# Floorplan and scan target checks

set settings_file [expr {[info exists ::env(TARGETS_SETTINGS)] ? $::env(TARGETS_SETTINGS) : "flow/settings.tcl"}]
source $settings_file
set_thread_count $thread_count
source scripts/scan_trace.tcl
source scripts/check_common.tcl

set database [expr {[info exists ::env(TARGETS_DB)] ? $::env(TARGETS_DB) : [file join $build_dir place $design.odb]}]
set synth_netlist [expr {[info exists ::env(TARGETS_NETLIST)] ? $::env(TARGETS_NETLIST) : [file join $build_dir synth $design.synth.v]}]
set kit_lef [expr {[info exists ::env(TARGETS_KIT_LEF)] ? $::env(TARGETS_KIT_LEF) : [file join $kit_dir asap7_tech_m7.lef]}]
foreach input [list $database $synth_netlist $kit_lef] {
    if {![file readable $input]} { give_up "$input is missing" }
}

# Read the design
puts "targets: reading $database"
read_db $database
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$die dx] == 0 || [$core dx] == 0} { give_up "the database has no die or core area" }

# Check the outline settings against the outline fixed at RTL freeze
report settings_die_um ${die_width}x$die_height 290.79x193.86 [expr {$die_width == 290.79 && $die_height == 193.86}]
report settings_core_margin_um $core_margin 2.16 [expr {$core_margin == 2.16}]

# Measure the outline, and the utilization of the day against it
puts "targets: measuring the synthesized cells in $synth_netlist"
if {[catch {outline_figures $block $synth_netlist} figures]} { give_up $figures }
lassign $figures aspect utilization cell_count cell_area macro_area core_area
puts [format "targets: die %.2f x %.2f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts [format "targets: %d cells of %.0f um2 and memories of %.0f um2 over a core of %.0f um2" $cell_count $cell_area $macro_area $core_area]
report die_aspect [format %.4f $aspect] 1.5+-0.5% [expr {abs($aspect / 1.5 - 1.0) <= 0.005}]
report floorplan_utilization_pct [format %.2f $utilization] 48+-1 [expr {abs($utilization - 48.0) <= 1.0}]

# Find the memories
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] == 0} { give_up "no memories in the database" }

# Check memory orientation
set turned 0
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} {
        puts "targets: [instance_name $inst] stands [$inst getOrient]"
        incr turned
    }
}
report memories_not_R0_or_MY $turned 0 [expr {$turned == 0}]

# Check that no cell stands in a memory's halo
set halo [expr {round($macro_halo * $dbu)}]
set keepouts [lmap inst $macros {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [instance_name $inst]
}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1 macro_name
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            if {$intruders < 10} { puts "targets: [instance_name $inst] stands in the halo of $macro_name" }
            incr intruders
        }
    }
}
report cells_in_memory_halo $intruders 0 [expr {$intruders == 0}]

# Check pin sides
set west_patterns {req_* resp_* clk_pkt rst_pkt_n}
set south_patterns {clk_core rst_core_n scan_* test_mode}
set off_side 0
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side {}
    foreach pattern $west_patterns {
        if {[string match $pattern $name]} { set side west }
    }
    foreach pattern $south_patterns {
        if {[string match $pattern $name]} { set side south }
    }
    if {$side eq ""} {
        puts "targets: port $name belongs to no side"
        incr off_side
        continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend boxes $box }
    }
    if {![llength $boxes]} {
        puts "targets: port $name has no pin shape"
        incr off_side
        continue
    }
    incr pin_count
    foreach box $boxes {
        set on_side [expr {$side eq "west" ? [$box xMin] == [$die xMin] : [$box yMin] == [$die yMin]}]
        if {!$on_side} {
            puts "targets: port $name is off the $side edge at ([expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}])"
            incr off_side
            break
        }
    }
}
puts "targets: $pin_count ports with pin shapes"
report ports_off_their_side $off_side 0 [expr {$off_side == 0}]

# Hold every pin to the pin plan: edge, layer, order along its group and centre
# A centre may lie up to one track (48 nm on M4 and M5) from the plan, where a pin went to the next free
# track. Pins of a group must step along the edge in the plan's order, with no other pin between them.
source flow/pin_plan.tcl
if {[catch {pin_plan $block} plan]} { give_up "pin plan: $plan" }
set pin_tolerance 0.048
set unplanned 0
set off_edge 0
set off_layer 0
set worst_offset 0.0
set off_position 0
set planned [dict create]
set group_pins [dict create]
set edge_pins [dict create]
foreach entry $plan {
    lassign $entry group port edge layer_name x y
    dict set planned $port 1
    set bterm [$block findBTerm $port]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend boxes $box }
    }
    if {[llength $boxes] != 1} {
        puts "targets: port $port has [llength $boxes] pin shapes, not one"
        incr unplanned
        continue
    }
    set box [lindex $boxes 0]
    set on_edge [switch $edge {
        west { expr {[$box xMin] == [$die xMin]} }
        east { expr {[$box xMax] == [$die xMax]} }
        south { expr {[$box yMin] == [$die yMin]} }
        north { expr {[$box yMax] == [$die yMax]} }
    }]
    set layer [[$box getTechLayer] getName]
    if {$layer ne $layer_name} {
        puts "targets: port $port is on $layer, not $layer_name"
        incr off_layer
    }
    if {!$on_edge} {
        puts "targets: port $port is off the $edge edge"
        incr off_edge
        continue
    }
    set along [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2.0 / $dbu : ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set planned_along [expr {$edge in {west east} ? $y : $x}]
    set offset [expr {abs($along - $planned_along)}]
    set worst_offset [expr {max($worst_offset, $offset)}]
    if {$offset > $pin_tolerance + 1e-6} {
        if {$off_position < 10} { puts [format "targets: port %s is at %.3f um, planned at %.3f um" $port $along $planned_along] }
        incr off_position
    }
    dict lappend group_pins $group [list $port $along]
    dict lappend edge_pins $edge [list $port $along $group]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $planned [$bterm getName]]} {
        puts "targets: port [$bterm getName] is not in the pin plan"
        incr unplanned
    }
}

# Count pins out of their group's order, and pins of other groups inside a group's span
# Pins off their edge are counted above and left out here.
set out_of_order 0
set intruders 0
foreach {group edge layer_name first pitch order} $pin_groups {
    if {![dict exists $group_pins $group]} continue
    set pins [dict get $group_pins $group]
    set sign [expr {$pitch < 0 ? -1 : 1}]
    for {set index 1} {$index < [llength $pins]} {incr index} {
        lassign [lindex $pins [expr {$index - 1}]] before_port before
        lassign [lindex $pins $index] port along
        if {$sign * ($along - $before) <= 0} {
            puts [format "targets: port %s at %.3f um does not follow %s at %.3f um" $port $along $before_port $before]
            incr out_of_order
        }
    }
    set span [lsort -real [lmap pin $pins { lindex $pin 1 }]]
    foreach pin [dict get $edge_pins $edge] {
        lassign $pin port along other
        if {$other ne $group && $along > [lindex $span 0] && $along < [lindex $span end]} {
            puts [format "targets: port %s at %.3f um lies inside pin group %s" $port $along $group]
            incr intruders
        }
    }
}
puts [format "targets: %d pins in %d groups of the plan, worst offset %.3f um" [llength $plan] [dict size $group_pins] $worst_offset]
report ports_not_in_pin_plan $unplanned 0 [expr {$unplanned == 0}]
report pins_off_plan_edge $off_edge 0 [expr {$off_edge == 0}]
report pins_off_plan_layer $off_layer 0 [expr {$off_layer == 0}]
report pins_out_of_plan_order $out_of_order 0 [expr {$out_of_order == 0}]
report pins_inside_another_group $intruders 0 [expr {$intruders == 0}]
report pin_offset_from_plan_um [format %.3f $worst_offset] $pin_tolerance [expr {$off_position == 0}]

# Trace every chain from its scan input
puts "targets: tracing $scan_chains scan chains"
set chained [dict create]
set broken 0
set mixed 0
set synchronizers 0
set twice 0
set pkt_chains_wrong 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [trace_chain $block $chain] flops parities end_port problem
    if {$problem ne ""} {
        puts "targets: chain $chain $problem"
        incr broken
    } elseif {$end_port ne "scan_out\[$chain\]"} {
        puts "targets: chain $chain ends on $end_port"
        incr broken
    }
    set domains {}
    foreach flop $flops {
        set name [instance_name $flop]
        if {[dict exists $chained $name]} {
            puts "targets: $name is in chains [dict get $chained $name] and $chain"
            incr twice
        }
        dict lappend chained $name $chain
        foreach pattern $synchronizer_flops {
            if {[string match $pattern $name]} {
                puts "targets: synchronizer flop $name is in chain $chain"
                incr synchronizers
            }
        }
        dict set domains [clock_port [$flop findITerm CLK]] 1
    }
    set domain_names [dict keys $domains]
    if {![llength $flops]} {
        lappend lengths 0
        continue
    }
    if {[llength $domain_names] != 1} {
        puts "targets: chain $chain is clocked from [join $domain_names {, }]"
        incr mixed
    } elseif {($chain in $pkt_scan_chains) != ([lindex $domain_names 0] eq "clk_pkt")} {
        puts "targets: chain $chain is on [lindex $domain_names 0]"
        incr pkt_chains_wrong
    }
    lappend lengths [llength $flops]
    puts "targets: chain $chain, [llength $flops] flops on [join $domain_names {, }]"
}
report scan_chains_complete [expr {$scan_chains - $broken}] 16 [expr {$scan_chains == 16 && $broken == 0}]
set longest [tcl::mathfunc::max {*}$lengths]
report scan_chain_longest $longest $scan_chain_limit [expr {$longest <= $scan_chain_limit}]
report chains_across_domains $mixed 0 [expr {$mixed == 0}]
report chains_on_wrong_clock $pkt_chains_wrong 0 [expr {$pkt_chains_wrong == 0}]
report chain_synchronizer_flops $synchronizers 0 [expr {$synchronizers == 0}]
report flops_in_two_chains $twice 0 [expr {$twice == 0}]

# Check that every scan flop is chained, no synchronizer is a scan flop, and scan_en reaches every SE
# Spare flops are tied off and must stay out of the chains, so they are counted apart. Only a spare
# flop that an ECO connected, named in TARGETS_CHAINED_SPARES, must be in a chain.
set scan_flops 0
set unchained 0
set scanned_synchronizers 0
set se_off 0
set spare_flops 0
set spares_chained 0
set expected_chained [expr {[info exists ::env(TARGETS_CHAINED_SPARES)] ? $::env(TARGETS_CHAINED_SPARES) : {}}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
    set name [instance_name $inst]
    if {[string match $spare_name_pattern $name]} {
        incr spare_flops
        set expected [expr {[lsearch -exact $expected_chained $name] >= 0}]
        if {[dict exists $chained $name] && $expected} {
            puts "targets: spare flop $name is in chain [dict get $chained $name], as the ECO connected it"
        } elseif {[dict exists $chained $name]} {
            puts "targets: spare flop $name is in chain [dict get $chained $name]"
            incr spares_chained
        } elseif {$expected} {
            puts "targets: spare flop $name is in no chain, though the ECO connected it"
            incr spares_chained
        }
        continue
    }
    incr scan_flops
    if {![dict exists $chained $name]} {
        if {$unchained < 10} { puts "targets: scan flop $name is in no chain" }
        incr unchained
    }
    foreach pattern $synchronizer_flops {
        if {[string match $pattern $name]} { incr scanned_synchronizers }
    }
    lassign [source_port [$inst findITerm SE]] port parity
    if {$port ne "scan_en" || $parity} {
        if {$se_off < 10} { puts "targets: SE of $name comes from $port" }
        incr se_off
    }
}
if {$scan_flops == 0} { give_up "no scan flops in the database" }
puts "targets: $scan_flops scan flops, chains of [join $lengths { }]"
puts "targets: $spare_flops spare flops"
report scan_flops_unchained $unchained 0 [expr {$unchained == 0}]
report spare_flops_chained $spares_chained 0 [expr {$spares_chained == 0}]
report synchronizers_with_scan $scanned_synchronizers 0 [expr {$scanned_synchronizers == 0}]
report se_not_from_scan_en $se_off 0 [expr {$se_off == 0}]

# Check the routing layers of the settings
foreach {name range} [list signal_layers $signal_layers clock_layers $clock_layers] {
    if {![regexp {^M\d+-(M\d+)$} $range -> top]} { give_up "$name is $range, not a layer range" }
    report ${name}_top $top M7 [expr {$top eq "M7"}]
}

# Check that the kit copy and the database hold no layer above M7
set lef [open $kit_lef]
set lef_text [read $lef]
close $lef
if {![regexp {LAYER\s+M7\s} $lef_text]} { give_up "$kit_lef defines no M7" }
set present {}
foreach layer_name {M8 M9 V7 V8} {
    if {[regexp "LAYER\\s+$layer_name\\s" $lef_text] || [[$db getTech] findLayer $layer_name] ne "NULL"} {
        lappend present $layer_name
    }
}
report kit_layers_above_M7 [llength $present] 0 [expr {![llength $present]}]
if {[llength $present]} { puts "targets: layers present: [join $present { }]" }

# Verdict
if {$failures} {
    puts "targets: $failures figures fail"
    exit 1
}
puts "targets: every figure passes"
