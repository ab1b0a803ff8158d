# Worst setup endpoints by unit

source flow/settings.tcl
set_thread_count $thread_count
set database $::env(PATHS_DB)
set window [expr {[info exists ::env(PATHS_WINDOW)] ? $::env(PATHS_WINDOW) : 57.0}]
set clock_name [expr {[info exists ::env(PATHS_CLOCK)] ? $::env(PATHS_CLOCK) : "clk_core"}]
set out_file $::env(PATHS_OUT)

# Read the layout at the slow corner
puts "paths: reading $database"
read_db $database
source flow/libraries.tcl
if {[string match *place* $database]} {
    read_sdc $flow_sdc
} else {
    set ::clock_tree_built 1
    read_sdc $flow_sdc
}
estimate_parasitics -placement

# Name a pin by its unit, with indices folded
proc unit_of {pin_name} {
    set path [regsub -all {\[[0-9]+\]} [lindex [split $pin_name /] 0] {[*]}]
    set parts [split $path .]
    if {[llength $parts] > 1} { set parts [lrange $parts 0 end-1] }
    return [join $parts .]
}

# Collect every endpoint of the clock within the window of the worst
set ends [find_timing_paths -path_group $clock_name -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
set worst [sta::time_sta_ui [[lindex $ends 0] slack]]
set limit [expr {$worst + $window}]
set shapes [dict create]
set count 0
foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$slack > $limit} break
    incr count
    set from [unit_of [get_full_name [[lindex [$end points] 0] pin]]]
    set to [unit_of [get_full_name [$end pin]]]
    set key "$from -> $to"
    if {![dict exists $shapes $key]} {
        dict set shapes $key [list 0 $slack [get_full_name [[lindex [$end points] 0] pin]] [get_full_name [$end pin]]]
    }
    dict set shapes $key [lreplace [dict get $shapes $key] 0 0 [expr {[lindex [dict get $shapes $key] 0] + 1}]]
}

# Write the shapes, worst first
set report [open $out_file w]
puts $report [format "%s: worst %.1f ps, %d endpoints within %.0f ps of it" $clock_name $worst $count $window]
puts "paths: $clock_name worst [format %.1f $worst] ps, $count endpoints within $window ps"
foreach {key value} $shapes {
    lassign $value number slack start finish
    set line [format "%6.1f ps %5d  %s  (from %s to %s)" $slack $number $key $start $finish]
    puts $report $line
    puts "paths: $line"
}
close $report
