# Azulite-HLE hand-off constraints

source flow/settings.tcl
set_thread_count $thread_count
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set view_dir $::env(HANDOFF_DIR)
set final_dir [file join $build_dir final]
set constraint_dir [file dirname $flow_sdc]
set mode_sdc [file join $constraint_dir $design.$mode.sdc]
set corner_tags {slow SS typical TT fast FF}
set corner_conditions {slow {0.63 V, 100 C} typical {0.70 V, 25 C} fast {0.77 V, 0 C}}
set mode_names {func functional shift {scan shift}}

# Stop on constraints that can't be handed off as plain SDC
proc refuse {message} {
    puts "handoff: ERROR $message"
    exit 1
}

if {![dict exists $corner_tags $corner]} { refuse "unknown corner $corner" }
if {![dict exists $mode_names $mode]} { refuse "unknown mode $mode" }
if {![file readable $mode_sdc]} { refuse "$mode_sdc is missing" }
set tag [dict get $corner_tags $corner]

# Read the final design at this corner alone
puts "handoff: reading the final design for the $mode mode at $tag"
read_db [file join $final_dir $design.odb]
set lib_dir [file join $platform_dir lib NLDM]
foreach vt {LVT SLVT} {
    foreach part [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                      OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                      SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
        read_liberty [file join $lib_dir asap7sc7p5t_$part]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_liberty [file join $lib_dir $macro.lib]
}
read_spef [file join $final_dir $design.$corner.spef]

# Apply the project's constraints as the sign-off reads them
set ::clock_tree_built 1
read_sdc $mode_sdc

# Find the register that each clock's port budgets count from
# The budget script names the register nearest the mean arrival as the reference pin, and the timer
# counts from that register's own early or late arrival, not from the mean.
set references [dict create]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set words [at_mean_arrival $clock_name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} { refuse "$clock_name has no reference register, so its clock tree is not propagated" }
    set pin [lindex $words $at+1]
    set registers 0
    foreach cell [all_registers -rise_clock $clock -edge_triggered -cells] {
        if {[get_property $cell is_macro]} continue
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        if {1 in [lmap output $outputs { get_property $output is_clock }]} continue
        incr registers
    }
    dict set references $clock_name [dict create pin [get_full_name $pin] registers $registers \
        mean [mean_clock_arrival $clock_name] \
        min [get_property $pin arrival_min_rise] max [get_property $pin arrival_max_rise]]
    puts [format "handoff: %s mean %.3f ps over %d registers, reference %s at %.3f (early) and %.3f (late)" \
              $clock_name [dict get $references $clock_name mean] $registers [get_full_name $pin] \
              [dict get $references $clock_name min] [dict get $references $clock_name max]]
}

# Return the clock arrival that an output's worst path is required against, in ps
# The timer takes the reference register's early arrival for setup and its late one for hold, and gives
# each path the credit for the clock path that its launching register shares with that register, so the
# figure differs from port to port. A crossing bound that ignores clock latency counts from no arrival.
# An input delay takes the late arrival for -max and the early one for -min, with no credit.
# A number holds one credit only. Where several registers launch to one port (resp_valid comes from its
# own register and from the reset synchronizer), a path with a larger credit than the worst one would
# read worse in the file than in the project's constraints, so the arrival is set from every launching
# path such that the port's worst slack is the project's.
proc output_arrival {port min_max} {
    set ends [find_timing_paths -to $port -path_delay $min_max -group_path_count 1000 -endpoint_path_count 1000 \
                  -unique_paths_to_endpoint]
    if {![llength $ends]} { return {} }
    set worst {}
    set uncredited {}
    foreach end $ends {
        set slack [sta::time_sta_ui [$end slack]]
        set arrival [sta::time_sta_ui [expr {[$end target_clk_delay] + [$end check_crpr]}]]
        set free [expr {$min_max eq "max" ? $slack - $arrival : $slack + $arrival}]
        if {$worst eq {} || $slack < $worst} { set worst $slack }
        if {$uncredited eq {} || $free < $uncredited} { set uncredited $free }
    }
    return [expr {$min_max eq "max" ? $worst - $uncredited : $uncredited - $worst}]
}

# Evaluate the project's constraints with every command recorded
# Object queries stand for themselves, and at_mean_arrival returns a marker that the writer folds into
# the delays below.
set recorded_commands {
    set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_case_analysis set_driving_cell set_input_transition set_load set_timing_derate
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
    set_clock_groups set_disable_timing set_max_transition set_max_capacitance set_max_fanout group_path
}
set query_commands {
    get_ports get_clocks get_cells get_pins get_nets get_lib_cells get_lib_pins
    all_inputs all_outputs all_clocks all_registers
}
set internal_queries {get_cells get_pins get_nets get_lib_cells get_lib_pins all_registers}
set budget_helper /opt/signoff/sdc.tcl
interp create recorder
recorder eval [list set budget_helper $budget_helper]
recorder eval [list set constraint_dir [file normalize $constraint_dir]]
recorder eval {
    set records {}
    set queries [dict create]
    set ::clock_tree_built 1

    proc record {command arguments frame} {
        set place {}
        if {[dict exists $frame file] && [dict exists $frame line]} {
            set place [list [dict get $frame file] [dict get $frame line]]
        }
        lappend ::records [list $command $arguments $place]
        return
    }
    proc query {command arguments} {
        set token "@query[dict size $::queries]"
        dict set ::queries $token [list $command {*}$arguments]
        return $token
    }
    proc at_mean_arrival {clock} {
        return [list -clock $clock -reference_pin @mean:$clock]
    }
    proc mean_clock_arrival {args} {
        error "mean_clock_arrival gives a number that the hand-off can't carry per corner; use at_mean_arrival"
    }

    # Follow the project's own files and leave out the budget script, whose procedures are replaced above
    rename source project_source
    proc source {file_name} {
        if {[file normalize $file_name] eq $::budget_helper} return
        if {[file dirname [file normalize $file_name]] ne $::constraint_dir} {
            error "the constraints source $file_name, which the hand-off can't follow"
        }
        uplevel 1 [list project_source $file_name]
    }
    proc unknown {args} {
        error "the constraints use [lindex $args 0], which the hand-off writer does not record"
    }
}
foreach command $recorded_commands {
    recorder eval [list proc $command {args} "record $command \$args \[info frame -1\]"]
}
foreach command $query_commands {
    recorder eval [list proc $command {args} "query $command \$args"]
}
if {[catch {recorder eval [list source $mode_sdc]} message]} {
    refuse "evaluating $mode_sdc: $message"
}
set records [recorder eval {set records}]
set queries [recorder eval {set queries}]
interp delete recorder
puts "handoff: recorded [llength $records] commands and [dict size $queries] object queries from $mode_sdc"

# Check that every query matches on the block
dict for {token query} $queries {
    if {![llength [{*}$query]]} { refuse "\[$query\] matches nothing on the block" }
}

# Return the comment lines right above a line of a constraint file, skipping code up to them
set source_lines [dict create]
proc comment_above {place} {
    global source_lines
    if {![llength $place]} { return {} }
    lassign $place file_name line_number
    if {![dict exists $source_lines $file_name]} {
        set stream [open $file_name]
        dict set source_lines $file_name [split [read $stream] \n]
        close $stream
    }
    set lines [dict get $source_lines $file_name]
    set comment {}
    for {set index [expr {$line_number - 2}]} {$index >= 0} {incr index -1} {
        set line [string trim [lindex $lines $index]]
        if {$line eq ""} break
        if {[string match "#*" $line]} {
            set comment [linsert $comment 0 $line]
        } elseif {[llength $comment]} {
            break
        }
    }
    return $comment
}

# Write one argument as SDC text: a query as a command, a number without trailing zeros
proc sdc_word {word} {
    global queries
    if {[dict exists $queries $word]} { return "\[[dict get $queries $word]\]" }
    if {[regexp {@query\d+|@mean:} $word]} { refuse "an object list mixes queries and names: $word" }
    if {[string is double -strict $word] && ![string is integer -strict $word]} {
        set word [string trimright [string trimright [format %.3f $word] 0] .]
    }
    return [list $word]
}

# Return port names with every whole bus written as one pattern
proc port_patterns {names} {
    set patterns {}
    set buses [dict create]
    foreach name [lsort -dictionary $names] {
        if {[regexp {^(\w+)\[\d+\]$} $name -> base]} {
            dict lappend buses $base $name
        } else {
            lappend patterns $name
        }
    }
    dict for {base bits} $buses {
        if {[llength $bits] == [llength [get_ports "$base\[*\]"]]} {
            lappend patterns "$base\[*\]"
        } else {
            lappend patterns {*}$bits
        }
    }
    return $patterns
}

# Fold the reference register's arrival into one external delay, splitting the ports where it differs
# Returns {value ports} pairs, where ports is a query token or a list of port names.
proc fold_delay {command clock min_max value ports} {
    global references queries
    if {$command eq "set_input_delay"} {
        return [list [list [expr {$value + [dict get $references $clock $min_max]}] $ports]]
    }
    set groups [dict create]
    foreach port [{*}[dict get $queries $ports]] {
        set arrival [output_arrival $port $min_max]
        if {$arrival eq {}} { set arrival [dict get $references $clock [expr {$min_max eq "max" ? "min" : "max"}]] }
        dict lappend groups [format %.3f [expr {$value - $arrival}]] [get_full_name $port]
    }
    if {[dict size $groups] == 1} {
        return [list [list [lindex [dict keys $groups] 0] $ports]]
    }
    return [lmap {folded names} $groups { list $folded $names }]
}

# Turn each record into SDC lines, for the boundary file or the internal one
set outputs [dict create boundary {} internal {}]
set last_comment [dict create boundary {} internal {}]
foreach record $records {
    lassign $record command arguments place
    set target boundary
    foreach word $arguments {
        if {[dict exists $queries $word] && [lindex [dict get $queries $word] 0] in $internal_queries} {
            set target internal
        }
    }
    set comment [comment_above $place]
    if {$comment ne [dict get $last_comment $target]} {
        dict lappend outputs $target "" {*}$comment
        dict set last_comment $target $comment
    }

    set reference [lsearch -exact $arguments -reference_pin]
    if {$reference < 0} {
        dict lappend outputs $target [join [concat $command [lmap word $arguments { sdc_word $word }]]]
        continue
    }

    # Fold the arrival into an external delay against a mean
    if {$command ni {set_input_delay set_output_delay}} { refuse "$command has a reference pin" }
    set marker [lindex $arguments $reference+1]
    if {![regexp {^@mean:(\S+)$} $marker -> clock]} {
        refuse "$command names the reference pin [sdc_word $marker], which a timing model doesn't have"
    }
    set options [lreplace $arguments $reference $reference+1]
    set clock_at [lsearch -exact $options -clock]
    if {$clock_at < 0 || [lindex $options $clock_at+1] ne $clock} { refuse "$command counts $clock's mean against another clock" }
    if {"-clock_fall" in $options} { refuse "$command counts from the falling edge of $clock" }
    set ports [lindex $options end]
    set value [lindex $options end-1]
    if {![dict exists $queries $ports] || ![string is double -strict $value]} { refuse "$command has no plain value and port query" }
    set options [lrange $options 0 end-2]
    set sides {}
    foreach side {max min} {
        if {"-$side" in $options} { lappend sides $side }
    }
    if {![llength $sides]} { set sides {max min} }
    set options [lsearch -all -inline -not -regexp $options {^-(max|min)$}]
    foreach side $sides {
        foreach group [fold_delay $command $clock $side $value $ports] {
            lassign $group folded port_names
            if {[dict exists $queries $port_names]} {
                set port_words [sdc_word $port_names]
            } else {
                set port_words "\[get_ports {[join [port_patterns $port_names]]}\]"
            }
            dict lappend outputs $target [join [concat $command [lmap word $options { sdc_word $word }] -$side \
                                                     [sdc_word $folded] [list $port_words]]]
        }
    }
}

# Write the boundary file and the internal one
set boundary_file [file join $view_dir $design.$mode.$corner.sdc]
set internal_file [file join $view_dir $design.$mode.$corner.internal.sdc]
file mkdir $view_dir

set stream [open $boundary_file.partial w]
puts $stream "# Azulite-HLE hand-off constraints, [dict get $mode_names $mode] mode at $tag"
puts $stream "#"
puts $stream "# Generated by flow/handoff_sdc.tcl from $mode_sdc on the final database at $tag"
puts $stream "# ([dict get $corner_conditions $corner]) with the $corner parasitics."
puts $stream "#"
puts $stream "# Port budgets count from the clock edge at the block's clock pins. Each value holds the clock"
puts $stream "# arrival at the register that the project's constraints count from, the one nearest the mean: the"
puts $stream "# late arrival in -max input delays and the early one in -min input delays. An output delay holds"
puts $stream "# the arrival that its worst path is required against, early for -max and late for -min, less the"
puts $stream "# credit for the clock path that the launching register shares with the reference register."
dict for {clock_name reference} $references {
    puts $stream "#"
    puts $stream [format "# %s at %s: mean arrival %.3f ps over %d rising-edge flops" $clock_name $tag \
                      [dict get $reference mean] [dict get $reference registers]]
    puts $stream [format "#   reference %s, early %.3f ps, late %.3f ps" [dict get $reference pin] \
                      [dict get $reference min] [dict get $reference max]]
}
puts $stream ""
puts $stream [join [dict get $outputs boundary] \n]
close $stream

set stream [open $internal_file.partial w]
puts $stream "# Azulite-HLE internal constraints, [dict get $mode_names $mode] mode at $tag"
puts $stream "#"
puts $stream "# Generated by flow/handoff_sdc.tcl from $mode_sdc. For flat timing of the netlist, read"
puts $stream "# it after [file tail $boundary_file]. It names cells inside the block, which the timing model"
puts $stream "# doesn't have, so it is never read with the model."
puts $stream [join [dict get $outputs internal] \n]
close $stream

file rename -force $boundary_file.partial $boundary_file
file rename -force $internal_file.partial $internal_file
puts "handoff: wrote $boundary_file and [file tail $internal_file]"
