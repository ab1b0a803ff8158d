# Azulite-HLE power grid

source flow/settings.tcl
set_thread_count $thread_count
set stage_dir [file join $build_dir pdn]
file mkdir $stage_dir

# Read the floorplan
puts "pdn: reading the floorplan"
read_db [file join $build_dir floorplan $design.odb]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard-cell grid: M1 and M2 rails, M5 and M7 upright, M6 across
# The block is fed at M7 points of the chip grid, so M7 carries the pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 cuts to the kit's 45 nm, which pdngen's default array breaks
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Reach the memories' M4 supply stripes with dense M5 straps of their own
# The core's M6 runs on over the memories, so the macro grids stop at M5.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid memories -layer M5 -width $memory_strap_width -spacing $memory_strap_spacing \
    -pitch $memory_strap_pitch -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
define_pdn_grid -name free_lists -voltage_domains CORE -macro -cells {fakeregfile_64x64} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid free_lists -layer M5 -width $free_list_strap_width -spacing $free_list_strap_spacing \
    -pitch $free_list_strap_pitch -offset 0.3
add_pdn_connect -grid free_lists -layers {M4 M5}
add_pdn_connect -grid free_lists -layers {M5 M6}
pdngen

# Report the M7 strap of each rail at every feed point of the chip grid
# The sign-off configuration lists these points as the supply sources, and the abstract's supply pins.
set die [$block getDieArea]
proc rail_straps {block net_name} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $straps
}
foreach net_name {VDD VSS} {
    set straps [rail_straps $block $net_name]
    set points {}
    for {set feed_y $feed_offset} {$feed_y * $dbu < [$die yMax]} {set feed_y [expr {$feed_y + $feed_pitch}]} {
        for {set feed_x $feed_offset} {$feed_x * $dbu < [$die xMax]} {set feed_x [expr {$feed_x + $feed_pitch}]} {
            set nearest {}
            foreach strap $straps {
                lassign $strap x0 y0 x1 y1
                if {$feed_y * $dbu < $y0 || $feed_y * $dbu > $y1} continue
                set distance [expr {abs(($x0 + $x1) / 2.0 / $dbu - $feed_x)}]
                if {$nearest eq {} || $distance < [lindex $nearest 1]} {
                    set nearest [list [expr {($x0 + $x1) / 2.0 / $dbu}] $distance]
                }
            }
            if {$nearest eq {} || [lindex $nearest 1] > $m7_width} {
                error "pdn: no $net_name strap on M7 at the feed point ($feed_x, $feed_y)"
            }
            lappend points [format {["M7", %.3f, %.1f]} [lindex $nearest 0] $feed_y]
        }
    }
    puts "pdn: $net_name feed points [join $points {, }]"
}

# Measure the share of M6 and M7 tracks that the straps take over the standard cells
# A track counts as taken where a wire of least width on it would come closer to a strap than
# the layer's spacing for that strap. M6 is cut across the west strip, M7 across the band
# under the banks, where only standard cells stand.
proc strap_share {block layer_name cut} {
    set tech [[ord::get_db] getTech]
    set layer [$tech findLayer $layer_name]
    set core [$block getCoreArea]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set low [expr {$vertical ? [$core xMin] : [$core yMin]}]
    set high [expr {$vertical ? [$core xMax] : [$core yMax]}]
    set straps {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
                if {$vertical && ([$box yMin] > $cut || [$box yMax] < $cut)} continue
                if {!$vertical && ([$box xMin] > $cut || [$box xMax] < $cut)} continue
                set width [expr {$vertical ? [$box getDX] : [$box getDY]}]
                set reach [expr {[$layer getSpacing $width 0] + [$layer getWidth] / 2}]
                lappend straps [expr {($vertical ? [$box xMin] : [$box yMin]) - $reach}] \
                               [expr {($vertical ? [$box xMax] : [$box yMax]) + $reach}]
            }
        }
    }
    set total 0
    set taken 0
    foreach track $tracks {
        if {$track < $low || $track > $high} continue
        incr total
        foreach {from to} $straps {
            if {$track > $from && $track < $to} {
                incr taken
                break
            }
        }
    }
    return [list $taken $total]
}
set west_cut [expr {[[$block getCoreArea] xMin] + 20 * $dbu}]
set band_cut [expr {[[$block getCoreArea] yMin] + 20 * $dbu}]
foreach layer_name {M6 M7} cut [list $west_cut $band_cut] {
    lassign [strap_share $block $layer_name $cut] taken total
    set share [expr {double($taken) / $total}]
    puts [format "pdn: straps take %d of %d %s tracks over the standard cells (%.1f%%)" $taken $total $layer_name [expr {100 * $share}]]
    if {$share > $strap_track_limit} {
        error "pdn: $layer_name straps take more than [expr {100 * $strap_track_limit}]% of the tracks"
    }
}

# Check both supplies and save
check_power_grid -net VDD
check_power_grid -net VSS
write_db [file join $stage_dir $design.odb]
write_def [file join $stage_dir $design.def]
puts "pdn: done"
