# Azulite-HLE placement

source flow/settings.tcl
set_thread_count $thread_count
set stage_dir [file join $build_dir place]
file mkdir $stage_dir

# Read the scan netlist and the libraries
puts "place: reading the scan netlist"
read_db [file join $build_dir scan $design.odb]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/libraries.tcl

# Read the flow constraints and stop on one that names nothing
utl::teeStringBegin
read_sdc $flow_sdc
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages \n] {
    if {[regexp {not found|does nothing} $line]} {
        error "place: a constraint matches nothing: $line"
    }
}

# Route signals on M2 to M7 and clocks on M4 to M7
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep SLVT for timing repair after the clock tree
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}

# Place globally, driven by timing and routability
puts "place: global placement"
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the scan chains by location
puts "place: stitching $scan_chains scan chains"
source flow/stitch.tcl

# Put a buffer behind every input and in front of every output
# The chip then sees one known cell at each port, and no port meets the logic inside.
puts "place: buffering the ports"
buffer_ports

# Buffer the reset inputs too, and keep their buffers
# buffer_ports leaves out inputs that a mode holds by case analysis, as shift mode holds both resets,
# and timing repair later took out a buffer that slew repair had put behind rst_pkt_n.
foreach port_name {rst_core_n rst_pkt_n} {
    set net [[$block findBTerm $port_name] getNet]
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -buffer_name ${port_name}_buffer]
    set_dont_touch [get_name $buffer]
    puts "place: buffered $port_name with [get_name $buffer]"
}

# Buffer long and high-fanout nets, scan_en among them
puts "place: repairing slew, capacitance and fanout"
estimate_parasitics -placement
repair_design

# Add the spare cells
puts "place: adding spare cells"
source flow/spares.tcl

# Move each clock gate to the centre of the registers that it clocks
# The placer leaves a gate where its enable logic pulls it, up to 41 um from its registers in release 2.0,
# and the gated branch then runs out to the gate and back.
set halo [expr {round($macro_halo * $dbu)}]
set moved_gates 0
set memory_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set master [$inst getMaster]
    set sum_x 0
    set sum_y 0
    set count 0
    set memory_pin ""
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$sink isInputSignal]} continue
        if {[[[$sink getInst] getMaster] isBlock]} { set memory_pin $sink }
        set box [[$sink getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }

    # Put a memory's gate just outside the macro edge that holds its clock pin, level with the pin
    if {$memory_pin ne ""} {
        set pin_box [$memory_pin getBBox]
        set memory_box [[$memory_pin getInst] getBBox]
        if {[$pin_box xMin] - [$memory_box xMin] < [$memory_box xMax] - [$pin_box xMax]} {
            set x [expr {[$memory_box xMin] - $halo - [$master getWidth]}]
        } else {
            set x [expr {[$memory_box xMax] + $halo}]
        }
        $inst setLocation $x [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - [$master getHeight] / 2}]
        incr memory_gates
        continue
    }
    if {!$count} continue
    $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] [expr {$sum_y / $count - [$master getHeight] / 2}]
    incr moved_gates
}
puts "place: moved $memory_gates clock gates beside their memory clock pins"
puts "place: moved $moved_gates clock gates to their registers"

# Remove the channel blockages and legalize
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}
puts "place: detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose

# Fix the spare cells where legalization put them, so later legalizations leave them there
# The list of their cells, places and nets is what the checks hold later databases to.
set spare_list [open [file join $stage_dir spares.txt] w]
foreach inst $spare_cells {
    $inst setPlacementStatus FIRM
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
    puts $spare_list [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins]
}
close $spare_list

# Report the worst setup paths of each clock at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
    > [file join $stage_dir setup_paths.rpt]

# Report the worst and total negative setup slack of each path group, the clocks and the crossings
set summary {}
foreach group [sta::path_group_names] {
    set ends [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $ends]} continue
    set slacks [lmap end $ends { sta::time_sta_ui [$end slack] }]
    set total 0.0
    foreach slack $slacks {
        if {$slack < 0} { set total [expr {$total + $slack}] }
    }
    lappend summary [format "%-14s WNS %8.1f ps  TNS %10.1f ps  over %d endpoints" $group [tcl::mathfunc::min {*}$slacks] $total [llength $slacks]]
}
set report [open [file join $stage_dir slack_by_clock.rpt] w]
foreach line $summary {
    puts "place: $line"
    puts $report $line
}
close $report
report_worst_slack -max
report_tns -max
report_design_area
report_design_area > [file join $stage_dir area.rpt]

# Save
write_db [file join $stage_dir $design.odb]
write_def [file join $stage_dir $design.def]
write_verilog [file join $stage_dir $design.placed.v]
puts "place: done"
