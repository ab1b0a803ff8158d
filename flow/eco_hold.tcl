# Azulite-HLE hold at the fast corner for the ECO stage

source flow/settings.tcl
source flow/extraction.tcl
set_thread_count $thread_count
set out_file $::env(HOLD_OUT)
set limit $::env(HOLD_LIMIT)

# Read the database and its extracted wires at the fast corner alone
puts "hold: reading $::env(HOLD_DB) at FF"
read_db $::env(HOLD_DB)
set timing_corners {fast FF}
source flow/corners.tcl
set ::clock_tree_built 1
read_extracted $::env(HOLD_SPEF)

# List every endpoint under the limit in each mode, with the constraints read after the parasitics
# Lines: mode, endpoint, slack in ps, startpoint, and port where a port launches the path.
set out [open $out_file.part w]
foreach mode {flow func shift} {
    read_sdc [expr {$mode eq "flow" ? $flow_sdc : [file join [file dirname $flow_sdc] azulite_hle.$mode.sdc]}]
    set count 0
    foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit] {
        set start [get_property $path startpoint]
        set launch [expr {[get_property $start is_port] ? "port" : "register"}]
        puts $out [join [list $mode [get_full_name [get_property $path endpoint]] \
                             [format %.3f [get_property $path slack]] [get_full_name $start] $launch] \t]
        incr count
    }
    puts "hold: $mode constraints, $count endpoints under $limit ps at FF"
}
close $out
file rename -force $out_file.part $out_file
