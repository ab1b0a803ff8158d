# Azulite-HLE clock tree

source flow/settings.tcl
source flow/reports.tcl
set_thread_count $thread_count
set stage_dir [file join $build_dir cts]
file mkdir $stage_dir

# Read the placed design and both corners
puts "cts: reading the placed design"
read_db [file join $build_dir place $design.odb]
set block [ord::get_db_block]
source flow/corners.tcl
read_sdc $flow_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $cts_dont_use
unset_dont_use $hold_buffers
estimate_parasitics -placement

# Take the memory clock gates off the tree before it is built
# The tree builder would balance the memories against the registers. Each memory clock pin has a gate of
# its own beside it, whose clock input is fed from the register tree afterwards, early enough that hold
# at the memory pins needs no delay cells.
set memory_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![[[$sink getInst] getMaster] isBlock] || [[$sink getMTerm] getName] ni {clk wclk rclk}} continue
        lappend memory_gates [list $inst $sink]
        [$inst findITerm CLK] disconnect
        break
    }
}
puts "cts: took [llength $memory_gates] memory clock gates off the tree"

# Give each memory clock gate the SLVT flavour of its size
# With LVT an ICGx4 took 77 ps at SS to drive a node bank's macro pin from a long feed, and the feed
# could then not reach release 2.2's lead at the memory from any level of the tree.
foreach entry $memory_gates {
    set gate [lindex $entry 0]
    set fast_master [[ord::get_db] findMaster [regsub {_L$} [[$gate getMaster] getName] _SL]]
    if {$fast_master eq "NULL"} {
        error "cts: no SLVT flavour of [[$gate getMaster] getName]"
    }
    $gate swapMaster $fast_master
}

# Build one tree per clock
puts "cts: building the clock trees"
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew -no_inverters

# List the ungated clock nets from a register up to the root, each with the late arrival at its driver at SS
# A net below a clock gate is left out, because a memory hung there would be gated with the registers. The
# port's own net is left out as well, because feeds hung there would load the clock input ahead of the root
# buffer and make the whole tree late.
proc tree_ancestors {register} {
    set chain {}
    set net [[$register findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gate" : "buffer"}]
        lappend chain [list $net $kind [clock_arrival [sta::db_to_sta_pin $driver] max slow]]
        set input [$inst findITerm [expr {$kind eq "gate" ? "CLK" : "A"}]]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    set ancestors {}
    foreach link [lreverse $chain] {
        lassign $link net kind arrival
        if {$kind eq "gate"} break
        set ancestors [linsert $ancestors 0 [list $net $arrival]]
    }
    return $ancestors
}

# Return the place of the pin or port that drives a net, in database units
proc driver_point {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set box [$pin getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    foreach port [$net getBTerms] {
        set box [$port getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    error "cts: the tree net [$net getName] has no driver"
}

# Move a cell's place out of any memory and its halo, to the nearest side
proc outside_macros {x y master} {
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set left [expr {[$box xMin] - $::halo - [$master getWidth]}]
        set right [expr {[$box xMax] + $::halo}]
        set bottom [expr {[$box yMin] - $::halo - [$master getHeight]}]
        set top [expr {[$box yMax] + $::halo}]
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
        set sides [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                       [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
        lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
    }
    return [list $x $y]
}

# Connect a memory's clock gate to a tree net, through a repeater halfway if the net's driver is far away
# Unbuffered feed wires of 135 to 240 um from the root took 44 to 69 ps of RC at SS on the routed layout
# of release 1.0, and 85% of that at FF, while the registers' clock, mostly cell delay, came about 40%
# earlier at FF. Those memories kept their lead at SS and lost most of it at FF. Once placed, a repeater
# stays and moves with its feed.
proc connect_feed {feed tree_net} {
    set gate [dict get $feed gate]
    set input [$gate findITerm CLK]
    set repeater [dict get $feed repeater]
    lassign [driver_point $tree_net] driver_x driver_y
    lassign [$gate getLocation] x y
    if {$repeater eq "" && abs($x - $driver_x) + abs($y - $driver_y) > $::memory_feed_length * $::dbu} {
        set repeater [odb::dbInst_create $::block $::buffer_master "memory_clock_repeater_[dict get $feed index]"]
        set feed_net [odb::dbNet_create $::block "memory_feed_net_[dict get $feed index]"]
        $feed_net setSigType CLOCK
        $input disconnect
        [$repeater findITerm Y] connect $feed_net
        $input connect $feed_net
    }
    if {$repeater ne ""} {
        set input [$repeater findITerm A]
        $repeater setLocation {*}[outside_macros [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}] $::buffer_master]
        $repeater setPlacementStatus PLACED
    }
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $tree_net
    return [dict replace $feed repeater $repeater]
}

# Feed each memory clock gate from the register tree
puts "cts: hanging the memory clock gates on the register tree"
set buffer_master [[ord::get_db] findMaster $memory_clock_buffer]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set feeds {}
set index 0
foreach entry $memory_gates {
    lassign $entry gate memory_pin
    set registers [bank_registers [$memory_pin getInst]]
    set register_arrival [mean_arrival $registers max slow]

    # Start from the deepest ungated tree net that is early enough
    set candidates {}
    foreach ancestor [tree_ancestors [lindex $registers 0]] {
        lassign $ancestor tree_net driver_arrival
        if {$driver_arrival <= $register_arrival - $memory_clock_lead} { lappend candidates $tree_net }
    }
    set feed [dict create memory [$memory_pin getInst] gate $gate repeater "" index $index registers $registers \
                  candidates $candidates level 0 pin [sta::db_to_sta_pin $memory_pin]]
    lappend feeds [connect_feed $feed [lindex $candidates 0]]
    incr index
}

# Return the worst hold slack at FF into a memory's input pins, in ps
proc memory_hold_slack {memory} {
    set ends [find_timing_paths -to [get_cells [$memory getName]] -path_delay min -corner fast \
                  -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { return 1e9 }
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# Move each feed up the tree until its memory clock pin leads the bank registers by memory_clock_lead at
# SS and by at least memory_clock_lead_fast at FF, and the memory's input pins keep memory_hold_margin of
# hold slack at FF
# The lead is measured at the memory pin, so it counts the gate's delay. The fast corner is judged on
# early arrivals, as hold at the memory pins is. The lead is taken over the mean of the bank registers,
# and the registers that write a result memory can come earlier than that mean: in the first routed
# trial of release 2.3 all 59 hold buffers on memory pins stood on two node result memories that led
# their banks by 34 and 36 ps at FF. Feeds share tree nets and load each other, so every round times
# all memories again.
for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set moved 0
    foreach feed $feeds {
        set registers [dict get $feed registers]
        set slow_lead [expr {[mean_arrival $registers max slow] - [clock_arrival [dict get $feed pin] max slow]}]
        set fast_lead [expr {[mean_arrival $registers min fast] - [clock_arrival [dict get $feed pin] min fast]}]
        set hold_slack [memory_hold_slack [dict get $feed memory]]
        set level [dict get $feed level]
        set short [expr {$slow_lead < $memory_clock_lead - $memory_clock_lead_tolerance ||
                         $fast_lead < $memory_clock_lead_fast || $hold_slack < $memory_hold_margin}]
        if {$short && $level + 1 < [llength [dict get $feed candidates]]} {
            set feed [connect_feed $feed [lindex [dict get $feed candidates] [incr level]]]
            incr moved
        }
        lappend next_feeds [dict replace $feed level $level slow_lead $slow_lead fast_lead $fast_lead hold_slack $hold_slack]
    }
    set feeds $next_feeds
    unset next_feeds
    puts "cts: feed round $round moved $moved memory clocks"
    if {!$moved} break
}
foreach feed $feeds {
    set repeated [expr {[dict get $feed repeater] eq "" ? "" : " through a repeater"}]
    set tap [expr {[dict get $feed repeater] eq "" ? [[dict get $feed gate] findITerm CLK] : [[dict get $feed repeater] findITerm A]}]
    puts [format "cts: %s fed from %s%s, lead %.1f ps at SS and %.1f ps at FF, memory pin hold %.1f ps at FF" \
              [get_full_name [dict get $feed pin]] [[$tap getNet] getName] $repeated [dict get $feed slow_lead] \
              [dict get $feed fast_lead] [dict get $feed hold_slack]]
}

# Propagate the clocks and read the constraints again, so port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement

# Report the tree before repair
puts "cts: clock tree before repair"
report_insertion cts [file join $stage_dir insertion_tree.rpt]
report_clock_skew > [file join $stage_dir skew_tree.rpt]
report_clock_latency > [file join $stage_dir latency_tree.rpt]
set summary [file join $stage_dir slack_tree.rpt]
file delete $summary
report_slack_groups cts $summary max
report_slack_groups cts $summary min

# Report each memory clock against its bank registers at both corners
report_memory_lead cts [file join $stage_dir memory_lead_tree.rpt] {slow max fast min}

# Stitch the scan chains again by leaf clock net, now that the tree is built
source flow/restitch.tcl

# Repair setup and then hold at both corners
puts "cts: repairing setup"
repair_timing -setup
puts "cts: repairing hold with a margin of $hold_margin ps"
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
puts "cts: hold repair added $hold_cells cells"

# Legalize
puts "cts: detailed placement"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree, the memory leads and the slack per path group
report_insertion cts [file join $stage_dir insertion.rpt]
report_clock_skew > [file join $stage_dir skew.rpt]
report_clock_skew -hold >> [file join $stage_dir skew.rpt]
report_memory_lead cts [file join $stage_dir memory_lead.rpt] {slow max fast min}
set summary [file join $stage_dir slack_by_clock.rpt]
file delete $summary
report_slack_groups cts $summary max
report_slack_groups cts $summary min
report_cells cts $summary
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
    > [file join $stage_dir setup_paths.rpt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
    > [file join $stage_dir hold_paths.rpt]
report_design_area

# Save
write_db [file join $stage_dir $design.odb]
write_def [file join $stage_dir $design.def]
puts "cts: done"
