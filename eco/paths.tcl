# Timing of the paths through the ECO's logic

source flow/settings.tcl
set_thread_count $thread_count
set eco_dir $::env(ECO_DIR)
set mode $::env(PATHS_MODE)
set corner_tag $::env(PATHS_CORNER)
set out_dir [file join $eco_dir paths]
file mkdir $out_dir

# Read the ECO's final database with one corner and the mode's constraints
set corner [dict get {SS slow TT typical FF fast} $corner_tag]
puts "paths: reading the ECO's final database for $mode at $corner_tag"
read_db [file join $eco_dir final $design.odb]
set timing_corners [list $corner $corner_tag]
source flow/corners.tcl
read_spef [file join $eco_dir final $design.$corner.spef]
set ::clock_tree_built 1
read_sdc constraints/azulite_hle.$mode.sdc

# Collect the ECO's nets: the new ones and every pin of the spares it used
set nets [get_nets eco_lock_*]
set spares {}
set stream [open [file join $eco_dir connect spares_used.txt]]
foreach line [split [read $stream] \n] {
    if {[llength $line] >= 3 && ![string match #* $line]} { lappend spares [lindex $line 2] }
}
close $stream
puts "paths: [llength $nets] new nets and [llength $spares] spare cells"

# Report the worst setup and hold path through each spare cell's output
set report [file join $out_dir ${mode}_$corner_tag.rpt]
set stream [open $report w]
puts $stream [format "%-22s %-10s %10s %10s  %s" spare kind setup_ps hold_ps "worst setup path"]
set worst_setup ""
set worst_hold ""
foreach name $spares {
    set pins [get_pins -quiet "$name/Y $name/QN"]
    if {![llength $pins]} { error "paths: no output pin on $name" }
    set setup_end [find_timing_paths -through $pins -path_delay max -group_path_count 1]
    set hold_end [find_timing_paths -through $pins -path_delay min -group_path_count 1]
    set setup [expr {[llength $setup_end] ? [get_property [lindex $setup_end 0] slack] : "none"}]
    set hold [expr {[llength $hold_end] ? [get_property [lindex $hold_end 0] slack] : "none"}]
    set route "-"
    if {[llength $setup_end]} {
        set path [lindex $setup_end 0]
        set route "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    }
    set kind [lindex [split $name _] 2]
    puts $stream [format "%-22s %-10s %10s %10s  %s" $name $kind \
        [expr {$setup eq "none" ? $setup : [format %.1f $setup]}] [expr {$hold eq "none" ? $hold : [format %.1f $hold]}] $route]
    if {$setup ne "none" && ($worst_setup eq "" || $setup < $worst_setup)} { set worst_setup $setup }
    if {$hold ne "none" && ($worst_hold eq "" || $hold < $worst_hold)} { set worst_hold $hold }
}
puts $stream ""
close $stream

# Write the worst path of each kind in full
set through [get_pins [lmap name $spares { expr {"$name/*"} }]]
report_checks -through $through -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} >> $report
report_checks -through $through -path_delay min -format full_clock_expanded >> $report
puts [format "paths: %s %s worst setup %.1f ps, worst hold %.1f ps through the ECO's spares, in %s" \
    $mode $corner_tag $worst_setup $worst_hold $report]
