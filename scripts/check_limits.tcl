# Layout target checks

source flow/settings.tcl
set_thread_count $thread_count
source scripts/check_common.tcl
source flow/extraction.tcl

set database $::env(LIMITS_DB)
set stage $::env(LIMITS_STAGE)
set synth_netlist [expr {[info exists ::env(LIMITS_NETLIST)] ? $::env(LIMITS_NETLIST) : [file join $build_dir synth $design.synth.v]}]
foreach input [list $database $synth_netlist] {
    if {![file readable $input]} { give_up "$input is missing" }
}

# Read the design
puts "limits: reading the $stage database $database"
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Count SLVT instances among the standard cells, spare cells included
set cell_count 0
set spare_count 0
set slvt_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} continue
    incr cell_count
    if {[string match $spare_name_pattern [$inst getName]]} { incr spare_count }
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt_count }
}
if {$cell_count == 0} { give_up "no standard cells in the database" }
puts "limits: $slvt_count SLVT of $cell_count standard cells, of which $spare_count are spare"
set slvt_share [expr {100.0 * $slvt_count / $cell_count}]
report slvt_share_pct [format %.2f $slvt_share] 25 [expr {$slvt_share <= 25.0}]

# Check that every spare cell keeps the cell, place and nets that placement gave it
set spare_file [expr {[info exists ::env(LIMITS_SPARES)] ? $::env(LIMITS_SPARES) : [file join $build_dir place spares.txt]}]
if {![file readable $spare_file]} { give_up "$spare_file is missing" }
set stream [open $spare_file]
set spare_lines [split [string trim [read $stream]] \n]
close $stream
if {![llength $spare_lines]} { give_up "$spare_file lists no spare cell" }
set spares_changed 0
foreach line $spare_lines {
    lassign $line name master_name x y orient pins
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set change "removed"
    } elseif {[[$inst getMaster] getName] ne $master_name} {
        set change "now [[$inst getMaster] getName]"
    } elseif {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
        set change "moved"
    } else {
        set change ""
        foreach {pin net_name} $pins {
            set net [[$inst findITerm $pin] getNet]
            set now [expr {$net eq "NULL" ? "-" : [$net getName]}]
            if {$now ne $net_name} { set change "$pin on $now, not $net_name" }
        }
    }
    if {$change ne ""} {
        if {$spares_changed < 10} { puts "limits: spare cell $name $change" }
        incr spares_changed
    }
}
puts "limits: [llength $spare_lines] spare cells listed at placement"
report spare_cells_changed $spares_changed 0 [expr {$spares_changed == 0}]

# Measure the share of M6 and M7 tracks that supply straps take over the standard-cell rows
# A track counts as taken in a row where a least-width wire on it would come closer to a strap
# than the layer's spacing for that strap's width.
proc track_count {origin count step low high} {
    set first [expr {max(0, int(ceil(double($low - $origin) / $step)))}]
    set last [expr {min($count - 1, int(floor(double($high - $origin) / $step)))}]
    return [expr {max(0, $last - $first + 1)}]
}
foreach layer_name {M6 M7} {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { give_up "no layer $layer_name" }
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} { give_up "no $layer_name tracks" }
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    if {$vertical} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }

    # Collect straps as intervals across the tracks, each with its extent along them
    set straps {}
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { give_up "no net $net_name" }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
                set width [expr {$vertical ? [$box getDX] : [$box getDY]}]
                set reach [expr {[$layer getSpacing $width 0] + [$layer getWidth] / 2}]
                if {$vertical} {
                    lappend straps [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}] [$box yMin] [$box yMax]]
                } else {
                    lappend straps [list [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}] [$box xMin] [$box xMax]]
                }
            }
        }
    }
    if {![llength $straps]} { give_up "no $layer_name straps" }

    # Count tracks and taken tracks row by row
    set total 0
    set taken 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$vertical} {
            set across_low [$box xMin]; set across_high [$box xMax]
            set along_low [$box yMin]; set along_high [$box yMax]
        } else {
            set across_low [$box yMin]; set across_high [expr {[$box yMax] - 1}]
            set along_low [$box xMin]; set along_high [$box xMax]
        }
        incr total [track_count $origin $count $step $across_low $across_high]
        set covering {}
        foreach strap $straps {
            lassign $strap low high from to
            if {$from < $along_high && $to > $along_low && $high > $across_low && $low < $across_high} {
                lappend covering [list [expr {max($low + 1, $across_low)}] [expr {min($high - 1, $across_high)}]]
            }
        }
        set end -1
        foreach interval [lsort -integer -index 0 $covering] {
            lassign $interval low high
            set low [expr {max($low, $end + 1)}]
            if {$high >= $low} {
                incr taken [track_count $origin $count $step $low $high]
                set end $high
            }
        }
    }
    if {$total == 0} { give_up "no $layer_name tracks over the rows" }
    set share [expr {100.0 * $taken / $total}]
    puts "limits: $layer_name straps take $taken of $total row tracks"
    report ${layer_name}_strap_tracks_pct [format %.2f $share] 25 [expr {$share <= 25.0}]
}

# Measure the outline, and the utilization of the day against it
if {[catch {outline_figures $block $synth_netlist} figures]} { give_up $figures }
lassign $figures aspect utilization
report die_aspect [format %.4f $aspect] 1.5+-0.5% [expr {abs($aspect / 1.5 - 1.0) <= 0.005}]
report floorplan_utilization_pct [format %.2f $utilization] 48+-1 [expr {abs($utilization - 48.0) <= 1.0}]

# Measure insertion delay of both clocks at SS, TT and FF
# A clock port that drives registers directly has no tree, whatever the stage says.
set clock_sinks {}
foreach clock_port {clk_core clk_pkt} {
    set net [[$block findBTerm $clock_port] getNet]
    set direct 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] isBlock] == 0 && [[[$iterm getInst] getMaster] findMTerm CLK] ne "NULL"} {
            incr direct
        }
    }
    lappend clock_sinks $clock_port $direct
}
set has_tree [expr {$stage ne "placed" && [lindex $clock_sinks 1] < 64 && [lindex $clock_sinks 3] < 64}]
set insertion_corners {SS TT FF}
if {!$has_tree} {
    puts "limits: clock port sinks [join $clock_sinks { }]"
    foreach clock_port {clk_core clk_pkt} {
        foreach corner $insertion_corners {
            report insertion_delay_${clock_port}_${corner}_ps "no_clock_tree" 350 0
        }
    }
    puts "limits: no clock tree in the $stage database"
} else {
    # Read the three corners, then the constraints with propagated clocks
    define_corners {*}$insertion_corners
    set lib_dir [file join $platform_dir lib NLDM]
    foreach corner $insertion_corners {
        foreach vt {LVT SLVT} {
            foreach part [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                              OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                              SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
                read_liberty -corner $corner [file join $lib_dir asap7sc7p5t_$part]
            }
        }
        foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
            read_liberty -corner $corner [file join $lib_dir $macro.lib]
        }
    }
    source [file join $kit_dir setRC.tcl]
    set ::clock_tree_built 1
    read_sdc constraints/azulite_hle.func.sdc
    set_propagated_clock [all_clocks]

    # Take routed parasitics where the database is routed
    # The kit has one set of extraction rules, so the one SPEF, read without a corner, annotates all three.
    if {$stage eq "routed"} {
        annotate_routed $database [file join [file dirname $::env(LIMITS_LOG)] $design.spef]
        read_sdc constraints/azulite_hle.func.sdc
    } else {
        estimate_parasitics -placement
    }

    foreach corner $insertion_corners {
        puts "limits: clock latency at $corner"
        utl::teeStringBegin
        report_clock_latency -corner $corner -digits 1
        set latency_report [utl::teeStringEnd]
        set latest [dict create]
        set clock_name ""
        foreach line [split $latency_report \n] {
            regexp {^Clock\s+(\S+)} $line -> clock_name
            if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $line -> early late] && $clock_name ne ""} {
                if {![dict exists $latest $clock_name] || $late > [dict get $latest $clock_name]} {
                    dict set latest $clock_name $late
                }
            }
        }
        foreach clock_name {clk_core clk_pkt} {
            if {![dict exists $latest $clock_name]} { give_up "no latency of $clock_name at $corner in the report" }
            set late [dict get $latest $clock_name]
            report insertion_delay_${clock_name}_${corner}_ps $late 350 [expr {$late <= 350.0}]
        }
    }
}

# Verdict
if {$failures} {
    puts "limits: $failures figures fail on the $stage database"
    exit 1
}
puts "limits: every figure passes on the $stage database"
