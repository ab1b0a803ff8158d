# Azulite-HLE spare cells

# Lay out one group in a row, kinds in order, then the tie cells
set db [ord::get_db]
set group_cells {}
foreach {kind master_name count tie} $spare_kinds {
    for {set index 0} {$index < $count} {incr index} {
        lappend group_cells [list $kind $index [$db findMaster $master_name] $tie]
    }
}
foreach {tie master_name} $spare_ties {
    lappend group_cells [list tie$tie 0 [$db findMaster $master_name] {}]
}
set group_width 0
foreach cell $group_cells {
    if {[lindex $cell 2] eq "NULL"} { error "spares: no cell of kind [lindex $cell 0] in the libraries" }
    incr group_width [[lindex $cell 2] getWidth]
}

# Collect the keep-outs: memories with their halos, and the free lists' pin rooms
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Anchor the columns on the middle of the westmost channel
set first_pair [lindex $bank_pairs 0]
set channel_edges {}
foreach bank $first_pair {
    set path [dict get $bank_instances $bank]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x128" && [string first "$path." [string map {\\ {}} [$inst getName]]] == 0} {
            lappend channel_edges [expr {$bank eq [lindex $first_pair 0] ? [[$inst getBBox] xMax] : [[$inst getBBox] xMin]}]
        }
    }
}
if {[llength $channel_edges] != 2} { error "spares: the key memories of $first_pair were not found" }
set anchor_x [expr {([lindex $channel_edges 0] + [lindex $channel_edges 1]) / 2.0}]

# Find the row pieces by their lower edge
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

# Return whether a group at x0 in the row at y0 stays in the core and clear of every keep-out
proc spare_spot_free {x0 y0 width height core keepouts} {
    set x1 [expr {$x0 + $width}]
    set y1 [expr {$y0 + $height}]
    if {$x0 < [$core xMin] || $x1 > [$core xMax]} { return 0 }
    foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} { return 0 }
    }
    return 1
}

# Find each group's spot on the grid, moving it along its row where a keep-out is in the way
set pitch_x [expr {$spare_pitch_x * $dbu}]
set pitch_y [expr {$spare_pitch_y * $dbu}]
set shift_sites [expr {int($spare_shift_limit * $dbu / $site_width)}]
set first_column [expr {-int(floor(($anchor_x - [$core xMin]) / $pitch_x))}]
set spots {}
set left_out 0
set moved 0
for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch_y}]} {
    set row_y [expr {[$core yMin] + int(($y - [$core yMin]) / $row_height) * $row_height}]
    for {set column $first_column} {$anchor_x + $column * $pitch_x <= [$core xMax]} {incr column} {
        set x [expr {$anchor_x + $column * $pitch_x}]
        set start [expr {[$core xMin] + int(round(($x - $group_width / 2.0 - [$core xMin]) / $site_width)) * $site_width}]
        set found {}
        for {set step 0} {$step <= $shift_sites && $found eq {}} {incr step} {
            foreach offset [lsort -unique [list $step -$step]] {
                set x0 [expr {$start + $offset * $site_width}]
                if {[spare_spot_free $x0 $row_y $group_width $row_height $core $keepouts]} {
                    set found $x0
                    break
                }
            }
        }
        if {$found eq {}} {
            incr left_out
            continue
        }
        if {$found != $start} { incr moved }
        lappend spots [list $found $row_y]
    }
}
puts "spares: [llength $spots] groups, $moved of them moved along their row and $left_out grid points left out"

# Create each group with its tie nets, inputs tied and outputs open
set spare_cells {}
set kept {}
set group 0
foreach spot $spots {
    lassign $spot x y
    set label [format %02d $group]
    set tie_nets [dict create]
    foreach {tie master_name} $spare_ties {
        dict set tie_nets $tie [odb::dbNet_create $block spare_${label}_tie${tie}_net]
        lappend kept spare_${label}_tie${tie}_net
    }
    foreach cell $group_cells {
        lassign $cell kind index master tie
        set name spare_${label}_${kind}_$index
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {$tie eq {} && [$iterm isOutputSignal]} {
                $iterm connect [dict get $tie_nets [string range $kind 3 end]]
            } elseif {$tie ne {} && [$iterm isInputSignal]} {
                $iterm connect [dict get $tie_nets $tie]
            }
        }
        lappend spare_cells $inst

        # Keep gates and ties from the optimizer
        # A spare flop stays free, because the tree builder stops on a flop that it may not touch (ODB-0370).
        if {$kind ne "flop"} { lappend kept $name }
        set x [expr {$x + [$master getWidth]}]
    }
    incr group
}
global_connect
set_dont_touch $kept
puts "spares: [llength $spare_cells] spare cells in $group groups of [llength $group_cells]"
