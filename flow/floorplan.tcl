# Azulite-HLE floorplan

source flow/settings.tcl
set_thread_count $thread_count
set stage_dir [file join $build_dir floorplan]
file mkdir $stage_dir

# Read the seven-layer kit, the cells and the memories
puts "floorplan: reading the kit and the netlist"
read_lef [file join $kit_dir asap7_tech_m7.lef]
foreach vt {L SL} {
    read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_lef [file join $platform_dir lef $macro.lef]
}
source flow/libraries.tcl
read_verilog [file join $build_dir synth $design.synth.v]
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure cells and memories
# Each flop counts at its scan twin's area, because the swap follows right after the floorplan.
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
puts [format "floorplan: %d cells of %.0f um2 with scan flops, memories %.0f um2" $cell_count $cell_area $macro_area]

# Take the outline fixed at RTL freeze
# The die and core are set figures from here on, so the utilization of the day is only reported.
set width $die_width
set height $die_height
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$width - $core_margin}]
set core_y1 [expr {$height - $core_margin}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" $width $height \
          [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] [expr {100 * ($cell_area + $macro_area) / $core_area}]]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site
source [file join $kit_dir make_tracks.tcl]

# Find the memories of each bank and free list by master and instance path
proc find_macro {block master_name path} {
    set found {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] getName] eq $master_name && [string first "$path." $name] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master_name under $path"
    }
    return [lindex $found 0]
}
foreach {bank path} $bank_instances {
    set key_macro($bank) [find_macro $block fakeram_256x128 $path]
    set result_macro($bank) [find_macro $block fakeram_256x64 $path]
}
foreach {bank path} $free_list_instances {
    set free_macro($bank) [find_macro $block fakeregfile_64x64 $path]
}
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macro_count }
}
if {$macro_count != [array size key_macro] + [array size result_macro] + [array size free_macro]} {
    error "floorplan: $macro_count memories in the netlist, but the banks and free lists name fewer"
}

# Place the bank pairs against the north edge, the bucket pairs west
# Each column holds a result macro on top of a key macro, 126 um tall. Columns of a pair face each other
# across the channel: the west one mirrored (MY) so that its M4 pins face east, the east one upright (R0).
# Pairs stand back to back and end at the east core edge, which leaves the west strip for the packet side.
# Neighbours keep 0.2 um apart, because their M4 obstructions count as wide metal and need 72 nm of
# spacing, which 50 nm broke. place_macro snaps each macro to the track grid, so each macro is placed
# from the one above it as it actually landed.
set clearance 0.2
set column_width [expr {[[$key_macro(B0) getMaster] getWidth] / double($dbu)}]
set key_height [expr {[[$key_macro(B0) getMaster] getHeight] / double($dbu)}]
set result_height [expr {[[$result_macro(B0) getMaster] getHeight] / double($dbu)}]
set free_width [expr {[[$free_macro(N0) getMaster] getWidth] / double($dbu)}]
set free_height [expr {[[$free_macro(N0) getMaster] getHeight] / double($dbu)}]
set pair_width [expr {2 * $column_width + $channel_width + $clearance}]
set west_strip [expr {$core_x1 - $core_x0 - [llength $bank_pairs] * $pair_width}]
if {$west_strip < 30.0} {
    error "floorplan: the west strip is only $west_strip um wide"
}
set pair_x [expr {$core_x0 + $west_strip}]
set channels {}
foreach pair $bank_pairs {
    lassign $pair west_bank east_bank
    set west_x $pair_x
    set east_x [expr {$pair_x + $column_width + $channel_width}]
    foreach bank [list $west_bank $east_bank] x [list $west_x $east_x] orient {MY R0} {
        place_macro -macro_name [$result_macro($bank) getName] -location [list $x [expr {$core_y1 - $result_height - $clearance}]] -orientation $orient
        set result_bottom [expr {[[$result_macro($bank) getBBox] yMin] / double($dbu)}]
        place_macro -macro_name [$key_macro($bank) getName] -location [list $x [expr {$result_bottom - $key_height - $clearance}]] -orientation $orient
        set key_bottom [expr {[[$key_macro($bank) getBBox] yMin] / double($dbu)}]
        puts [format "floorplan: bank %s at x %.2f, %s, key macro from y %.2f" $bank $x $orient $key_bottom]

        # Centre the free list on its feed point, pins toward the middle of its pair's channel
        if {[info exists free_macro($bank)]} {
            lassign [dict get $free_list_feeds $bank] feed_x feed_y
            set free_x [expr {$feed_x - $free_width / 2}]
            set free_y [expr {$feed_y - $free_height / 2}]
            set free_y [expr {min($free_y, $key_bottom - $free_height - $clearance)}]
            set channel_middle [expr {$pair_x + $column_width + $channel_width / 2}]
            set free_orient [expr {$feed_x < $channel_middle ? "MY" : "R0"}]
            place_macro -macro_name [$free_macro($bank) getName] -location [list $free_x $free_y] -orientation $free_orient
            puts [format "floorplan: free list %s at x %.2f y %.2f, %s" $bank $free_x $free_y $free_orient]

            # Keep cells away from its pin edge
            # Its 210 pins stand on every other M4 track of one edge, and with cells right in front the
            # router left shorts on M6 where their wires turn upward.
            set free_box [$free_macro($bank) getBBox]
            set free_y0 [expr {[$free_box yMin] / double($dbu)}]
            set free_y1 [expr {[$free_box yMax] / double($dbu)}]
            if {$free_orient eq "MY"} {
                set room_x0 [expr {[$free_box xMax] / double($dbu)}]
                set room_x1 [expr {$room_x0 + $free_pin_room}]
            } else {
                set room_x1 [expr {[$free_box xMin] / double($dbu)}]
                set room_x0 [expr {$room_x1 - $free_pin_room}]
            }
            create_blockage -region [list $room_x0 $free_y0 $room_x1 $free_y1]
        }
    }
    lappend channels [list [expr {$west_x + $column_width}] $key_bottom $east_x $core_y1]
    set pair_x [expr {$pair_x + $pair_width}]
}
puts [format "floorplan: west strip %.2f um, channels %.2f um, band under the pairs %.2f um" \
          $west_strip $channel_width [expr {$key_bottom - $core_y0}]]

# Hold the channels to half density for global placement
# Only the two banks' logic belongs there, and the key and result pins need the rest for their wires.
# Placement removes these blockages again before legalizing.
foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    create_blockage -region [list [expr {$x0 + $macro_halo}] $y0 [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}]] -max_density 50
}

# Fix every memory where it stands
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Cut rows around the memories and place taps
# Taps stand 25 um apart and at both ends of every row piece, so no cell is more than 30 um from one.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14
puts "floorplan: [llength [$block getRows]] row pieces"

# Move the taps out of the room in front of the free lists
# The tap command ignores placement blockages, and a fixed cell under one fails the placement check.
# Each tap moves to the far side of the room in its row, because the row piece beyond may be too short
# to hold a tap of its own. A tap that would leave its row piece or meet another tap there goes.
set placed_taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} { lappend placed_taps $inst }
}
proc tap_in_way {taps self x0 y0 x1 y1} {
    foreach inst $taps {
        if {$inst eq $self} continue
        set box [$inst getBBox]
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} { return 1 }
    }
    return 0
}
set moved 0
set removed 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set room [$blockage getBBox]
    foreach inst $placed_taps {
        set box [$inst getBBox]
        if {[$box xMin] >= [$room xMax] || [$room xMin] >= [$box xMax] || [$box yMin] >= [$room yMax] || [$room yMin] >= [$box yMax]} continue
        set target {}
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box yMin] != [$box yMin] || [$row_box xMax] <= [$room xMin] || [$row_box xMin] >= [$room xMax]} continue
            set site [[$row getSite] getWidth]
            set origin [lindex [$row getOrigin] 0]
            if {[$row_box xMax] > [$room xMax]} {
                set x [expr {$origin + int(ceil(double([$room xMax] - $origin) / $site)) * $site}]
            } else {
                set x [expr {$origin + int(floor(double([$room xMin] - [$box dx] - $origin) / $site)) * $site}]
            }
            if {$x >= [$row_box xMin] && $x + [$box dx] <= [$row_box xMax]} { set target $x }
        }
        if {$target ne {} && ![tap_in_way $placed_taps $inst $target [$box yMin] [expr {$target + [$box dx]}] [$box yMax]]} {
            $inst setPlacementStatus PLACED
            $inst setLocation $target [$box yMin]
            $inst setPlacementStatus FIRM
            incr moved
        } else {
            set placed_taps [lsearch -all -inline -not -exact $placed_taps $inst]
            odb::dbInst_destroy $inst
            incr removed
        }
    }
}
puts "floorplan: moved $moved taps out of the room in front of the free lists, removed $removed"

# Place the pins by the plan
# The packet ports stand on the west edge in front of their registers, and the core clock, the test
# controls and the scan chains on the south edge.
source flow/pins.tcl

# Check that every memory lies in the core, upright or mirrored, and clear of the others
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set core [$block getCoreArea]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: [$inst getName] leaves the core ([$box xMin] [$box yMin] [$box xMax] [$box yMax] vs [$core xMin] [$core yMin] [$core xMax] [$core yMax])"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        error "floorplan: [$inst getName] stands [$inst getOrient]"
    }
    foreach other $macros {
        set near [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            error "floorplan: [$inst getName] overlaps [$other getName]"
        }
    }
}
puts "floorplan: [llength $macros] memories placed"

# Save
write_db [file join $stage_dir $design.odb]
write_def [file join $stage_dir $design.def]
puts "floorplan: done"
