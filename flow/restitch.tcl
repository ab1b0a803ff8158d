# Azulite-HLE scan chains on the clock tree

# Find the clock port behind a clock pin, through clock gates and buffers
proc restitch_clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set input [restitch_driver_input $net]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return unknown
}

# Return the clock or data input of the cell that drives a net
proc restitch_driver_input {net} {
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} continue
        set inst [$pin getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        return $input
    }
    return NULL
}

# List the clock nets from the root down to a leaf net, each with the place of its driver
proc restitch_tree_path {net} {
    set path {}
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set input [restitch_driver_input $net]
        if {$input eq "NULL"} {
            set path [linsert $path 0 [list 0 0 [$net getName]]]
            break
        }
        lassign [[$input getInst] getLocation] x y
        set path [linsert $path 0 [list $y $x [$net getName]]]
        set net [$input getNet]
    }
    return $path
}

# Compare two leaves by their tree paths, level by level, southern branches first
proc restitch_compare_leaves {first second} {
    foreach a [dict get $::leaf_path $first] b [dict get $::leaf_path $second] {
        if {$a eq ""} { return -1 }
        if {$b eq ""} { return 1 }
        lassign $a ay ax a_name
        lassign $b by bx b_name
        if {$a_name eq $b_name} continue
        if {$ay != $by} { return [expr {$ay < $by ? -1 : 1}] }
        if {$ax != $bx} { return [expr {$ax < $bx ? -1 : 1}] }
        return [string compare $a_name $b_name]
    }
    return 0
}

# Order flops by a nearest-neighbour walk from a point
proc restitch_walk {flops x y} {
    set pending [lmap flop $flops { list $flop {*}[$flop getLocation] }]
    set order {}
    while {[llength $pending]} {
        set best 0
        set best_distance inf
        set index 0
        foreach entry $pending {
            lassign $entry flop flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $pending $best] flop x y
        lappend order $flop
        set pending [lreplace $pending $best $best]
    }
    return $order
}

# Find the leaf with the flop nearest a point, passing over one leaf
proc restitch_nearest_leaf {groups x y skip} {
    set nearest {}
    set best_distance inf
    dict for {leaf_name flops} $groups {
        if {$leaf_name eq $skip} continue
        foreach flop $flops {
            lassign [$flop getLocation] flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$distance < $best_distance} {
                set nearest $leaf_name
                set best_distance $distance
            }
        }
    }
    return $nearest
}

# Hand a pin over to another net
proc restitch_reconnect {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Group the scan flops by domain and by leaf clock net
# A net below a clock gate is a leaf like any other. Spare flops have their clock tied off and stay out.
set leaf_flops [dict create]
set domain_leaves [dict create clk_core {} clk_pkt {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match $spare_name_pattern [$inst getName]]} continue
    set leaf_name [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $leaf_flops $leaf_name]} {
        set domain [restitch_clock_port [$inst findITerm CLK]]
        if {![dict exists $domain_leaves $domain]} {
            error "restitch: [$inst getName] is clocked from $domain"
        }
        dict lappend domain_leaves $domain $leaf_name
    }
    dict lappend leaf_flops $leaf_name $inst
}
puts "restitch: [dict size $leaf_flops] leaf clock nets, [llength [dict get $domain_leaves clk_core]] on clk_core\
      and [llength [dict get $domain_leaves clk_pkt]] on clk_pkt"

# Find each leaf's mean x and its path from the clock root
set leaf_x [dict create]
set leaf_path [dict create]
dict for {leaf_name flops} $leaf_flops {
    set total 0
    foreach flop $flops { incr total [lindex [$flop getLocation] 0] }
    dict set leaf_x $leaf_name [expr {$total / [llength $flops]}]
    dict set leaf_path $leaf_name [restitch_tree_path [$block findNet $leaf_name]]
}

# Cut each domain into vertical stripes of equal flop count, taking whole leaves in x order
# A leaf at the edge of two stripes is split between their chains.
set core_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain ni $pkt_scan_chains} { lappend core_chains $chain }
}
set domain_chains [dict create clk_core $core_chains clk_pkt $pkt_scan_chains]
set chain_groups [dict create]
dict for {domain leaves} $domain_leaves {
    set flops {}
    foreach leaf_name [lsort -command {apply {{a b} { expr {[dict get $::leaf_x $a] - [dict get $::leaf_x $b]} }}} $leaves] {
        set members [lmap flop [dict get $leaf_flops $leaf_name] { list $flop [lindex [$flop getLocation] 0] }]
        foreach member [lsort -integer -index 1 $members] { lappend flops [lindex $member 0] }
    }
    set chains [dict get $domain_chains $domain]
    set count [llength $flops]
    set index 0
    foreach chain $chains {
        set first [expr {$index * $count / [llength $chains]}]
        set last [expr {($index + 1) * $count / [llength $chains] - 1}]
        set groups [dict create]
        foreach flop [lrange $flops $first $last] {
            dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
        }
        dict set chain_groups $chain $groups
        incr index
    }
}

# Order each chain's leaves depth first through the tree, and each leaf's flops by a short walk
# Leaves that follow each other then share as much of the tree as the stripe allows, which keeps the
# clock path that only one of them sees, and the hold pessimism on it, short. The chain starts on the
# leaf nearest scan_in, climbs through the western half of its other leaves, southern branches first,
# comes back through the eastern half, northern branches first, and ends on the leaf nearest scan_out.
set chain_order [dict create]
dict for {chain groups} $chain_groups {
    set in_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set out_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    set first_leaf [restitch_nearest_leaf $groups [$in_box xMin] [$in_box yMin] {}]
    set last_leaf [restitch_nearest_leaf $groups [$out_box xMin] [$out_box yMin] $first_leaf]

    # Split the other leaves at the chain's middle in x, by flop count
    set by_x {}
    set inner_count 0
    dict for {leaf_name flops} $groups {
        if {$leaf_name in [list $first_leaf $last_leaf]} continue
        set total 0
        foreach flop $flops { incr total [lindex [$flop getLocation] 0] }
        lappend by_x [list $leaf_name [expr {$total / [llength $flops]}] [llength $flops]]
        incr inner_count [llength $flops]
    }
    set west {}
    set east {}
    set count 0
    foreach entry [lsort -integer -index 1 $by_x] {
        lassign $entry leaf_name x size
        if {2 * $count < $inner_count} { lappend west $leaf_name } else { lappend east $leaf_name }
        incr count $size
    }
    set leaves [concat [list $first_leaf] [lsort -command restitch_compare_leaves $west] \
                    [lsort -decreasing -command restitch_compare_leaves $east]]

    # Walk the leaves from scan_in, and the last one back from scan_out so that the chain ends beside it
    set x [$in_box xMin]
    set y [$in_box yMin]
    set order {}
    foreach leaf_name $leaves {
        set walk [restitch_walk [dict get $groups $leaf_name] $x $y]
        lassign [[lindex $walk end] getLocation] x y
        lappend order {*}$walk
    }
    if {$last_leaf ne {}} {
        lappend order {*}[lreverse [restitch_walk [dict get $groups $last_leaf] [$out_box xMin] [$out_box yMin]]]
    }
    dict set chain_order $chain $order
}

# Link scan_in's buffer, each flop's QN to the next SI, and the last QN to scan_out's buffer
foreach chain [lsort -integer [dict keys $chain_order]] {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach pin [$previous getITerms] {
        if {[regexp {^BUF} [[[$pin getInst] getMaster] getName]]} {
            set previous [[[$pin getInst] findITerm Y] getNet]
            break
        }
    }
    foreach flop [dict get $chain_order $chain] {
        restitch_reconnect [$flop findITerm SI] $previous
        set previous [[$flop findITerm QN] getNet]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set out_buffer NULL
    foreach pin [[$scan_out getNet] getITerms] {
        if {[$pin isOutputSignal] && [[$pin getInst] findITerm A] ne "NULL"} { set out_buffer [$pin getInst] }
    }
    if {$out_buffer ne "NULL"} {
        restitch_reconnect [$out_buffer findITerm A] $previous
    } else {
        $scan_out disconnect
        $scan_out connect $previous
    }
}

# Remove the buffers that the old links leave without a load
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set found 1
    }
}
puts "restitch: removed $removed buffers of the old links"

# Find the links between leaves, and time the new chains
estimate_parasitics -placement
set links {}
dict for {chain order} $chain_order {
    set launch {}
    foreach capture $order {
        if {$launch ne {} && [[$launch findITerm CLK] getNet] ne [[$capture findITerm CLK] getNet]} {
            lappend links [list $chain $launch $capture]
        }
        set launch $capture
    }
}

# Choose the links between leaves that get a lock-up latch
# A link gets one where its hold slack before repair is under 10 ps, which is the flow's 5 ps margin plus
# the 5 ps that global routing of the tree took from one link in ten when the threshold was chosen.
set lockup_slack 10.0
set lockup_links {}
foreach link $links {
    lassign $link chain launch capture
    if {[get_property [sta::db_to_sta_pin [$capture findITerm SI]] slack_min] < $lockup_slack} {
        lappend lockup_links $link
    }
}

# Put each latch beside its launching flop, clocked from that flop's leaf and open while the clock is low
# It holds the launched bit through the high phase, so a capture flop on a later leaf still sees the old one.
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set latch_count [dict create]
set index 0
foreach link $lockup_links {
    lassign $link chain launch capture
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$index"]
    set latch_net [odb::dbNet_create $block "scan_lockup_net_$index"]
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
    [$latch findITerm D] connect [[$launch findITerm QN] getNet]
    [$latch findITerm Q] connect $latch_net
    restitch_reconnect [$capture findITerm SI] $latch_net
    lassign [$launch getLocation] x y
    $latch setOrient [$launch getOrient]
    $latch setLocation [expr {$x + [[$launch getMaster] getWidth]}] $y
    $latch setPlacementStatus PLACED
    dict incr latch_count $chain
    incr index
}
global_connect
estimate_parasitics -placement

# Report the chains
set lengths {}
dict for {chain order} $chain_order {
    set leaves [llength [dict keys [dict get $chain_groups $chain]]]
    set latches [expr {[dict exists $latch_count $chain] ? [dict get $latch_count $chain] : 0}]
    puts "restitch: chain $chain, [llength $order] flops on $leaves leaves, $latches lock-up latches"
    lappend lengths [llength $order]
}
puts "restitch: [llength $links] links between leaves, [llength $lockup_links] of them with a lock-up latch"
puts "restitch: chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
