# Hand-off views against the block

source flow/settings.tcl
source scripts/check_common.tcl

set step $::env(VIEWS_STEP)
set view_dir $::env(VIEWS_DIR)
set out $::env(VIEWS_OUT)
# Largest difference from the block, in ps, that a model may show
set model_tolerance 5
# Largest difference, in ps, between the project's constraints and a hand-off file on the block
set handoff_tolerance 1

# Ports of the two streams, the scan chains and the test controls, each timed from or to its pin
set port_groups [dict create]
foreach {group direction kind} {
    req_valid in stream req_data in stream resp_ready in stream
    req_ready out stream resp_valid out stream resp_data out stream
    scan_in in scan scan_out out scan
    scan_en in test test_mode in test
} {
    dict set port_groups $group [dict create direction $direction kind $kind]
}

# Return the worst slack of the paths that the arguments select, in ps, or none
proc worst_slack {min_max args} {
    set ends [find_timing_paths {*}$args -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { return none }
    return [format %.3f [tcl::mathfunc::min {*}[lmap end $ends { sta::time_sta_ui [$end slack] }]]]
}

# Count the object queries that match nothing while a hand-off file is read
# Each pattern is looked up alone, so that one empty name among several is caught too.
set query_commands {get_ports get_clocks get_cells get_pins get_nets get_lib_cells}
proc watch_queries {} {
    global query_commands
    set ::unmatched {}
    foreach command $query_commands {
        rename ::$command ::watched_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [watched_COMMAND {*}$args]
            if {"-of_objects" in $args || "-quiet" in $args} {
                if {![llength $found]} { lappend ::unmatched [concat COMMAND $args] }
                return $found
            }
            foreach pattern [lindex $args end] {
                if {![llength [watched_COMMAND {*}[lrange $args 0 end-1] $pattern]]} {
                    lappend ::unmatched [concat COMMAND [lrange $args 0 end-1] [list $pattern]]
                }
            }
            return $found
        }]
    }
}
proc unwatch_queries {} {
    global query_commands
    foreach command $query_commands {
        rename ::$command {}
        rename ::watched_$command ::$command
    }
}

if {$step in {project handoff model}} {
    set_thread_count $thread_count
    set corner $::env(VIEWS_CORNER)
    set mode $::env(VIEWS_MODE)
    set tag [dict get {slow SS typical TT fast FF} $corner]
    set sdc_files $::env(VIEWS_SDC)
    set netlist [file join $view_dir $design.v]
    set spef [file join $view_dir $design.$corner.spef]
    set abstract [file join $view_dir $design.lef]
    set model [expr {[info exists ::env(VIEWS_MODEL)] ? $::env(VIEWS_MODEL) : [file join $view_dir ${design}_$corner.lib]}]
    set inputs [expr {$step eq "model" ? [list $abstract $model] : [list $netlist $spef]}]
    foreach input [concat $inputs $sdc_files] {
        if {![file readable $input]} { give_up "$input is missing" }
    }

    # Read the kit's cells of this corner alone
    # The model's top needs them too, for the driving cell that the constraints name.
    puts "views: timing the [expr {$step eq "model" ? "model" : "block"}] at the $corner corner in the $mode mode with [join [lmap file $sdc_files { file tail $file }] {, }]"
    read_lef [file join $kit_dir asap7_tech_m7.lef]
    set lib_dir [file join $platform_dir lib NLDM]
    foreach vt {LVT SLVT} {
        foreach part [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                          OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                          SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
            read_liberty [file join $lib_dir asap7sc7p5t_$part]
        }
    }

    if {$step eq "model"} {
        # Write an empty top with one instance of the block, its ports taken from the abstract
        read_lef $abstract
        read_liberty $model
        set stream [open $abstract]
        set abstract_text [read $stream]
        close $stream
        set buses [dict create]
        foreach {-> name direction} [regexp -all -inline {\n  PIN (\S+)\n    DIRECTION (\w+) ;} $abstract_text] {
            if {$name in {VDD VSS}} continue
            if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
                dict lappend buses $base $index
                dict set directions $base $direction
            } else {
                dict set buses $name {}
                dict set directions $name $direction
            }
        }
        set top_file [file join [file dirname $out] hle_top.v]
        set top [open $top_file w]
        puts $top "module hle_top ("
        puts $top "    [join [dict keys $buses] ",\n    "]"
        puts $top ");"
        dict for {name indices} $buses {
            set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
            puts $top "    [string tolower [dict get $directions $name]] $range$name;"
        }
        puts $top "    $design u_block ("
        puts $top "        [join [lmap name [dict keys $buses] { format ".%s(%s)" $name $name }] ",\n        "]"
        puts $top "    );"
        puts $top "endmodule"
        close $top
        puts "views: top of [dict size $buses] ports around [file tail $abstract] and [file tail $model]"
        read_verilog $top_file
        link_design hle_top
    } else {
        # Read the routed netlist, its memories and its parasitics
        foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
            read_liberty [file join $lib_dir $macro.lib]
        }
        foreach vt {L SL} {
            read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
        }
        foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
            read_lef [file join $platform_dir lef $macro.lef]
        }
        read_verilog $netlist
        link_design $design
        read_spef $spef
    }

    # Read the constraints
    # The project's own count their budgets from the mean register arrival of the built tree, as the
    # sign-off does. A hand-off file must match every object that it names.
    if {$step eq "project"} {
        set ::clock_tree_built 1
        foreach file $sdc_files { read_sdc $file }
    } else {
        watch_queries
        foreach file $sdc_files { read_sdc $file }
        unwatch_queries
        set unmatched [lsort -unique $::unmatched]
        foreach query $unmatched {
            puts "views: \[$query\] matches nothing"
        }
        set unmatched_count [llength $unmatched]
        report views_${corner}_${step}_unmatched $unmatched_count 0 [expr {$unmatched_count == 0}]
        if {$failures} { exit 1 }
    }

    # Measure each port, from an input pin or to an output pin
    set figures [open $out.partial w]
    set measured 0
    dict for {group properties} $port_groups {
        if {$step eq "model" && [dict get $properties kind] ne "stream"} continue
        set ports [get_ports -quiet $group]
        if {![llength $ports]} { set ports [get_ports -quiet "$group\[*\]"] }
        if {![llength $ports]} { give_up "no port $group" }
        foreach port $ports {
            set name [get_full_name $port]
            foreach min_max {max min} {
                set slack [worst_slack $min_max [expr {[dict get $properties direction] eq "in" ? "-from" : "-to"}] $port]
                puts $figures "$group $name $min_max $slack"
                if {$slack ne "none"} { incr measured }
            }
        }
    }
    close $figures
    file rename -force $out.partial $out
    puts "views: wrote $measured slacks to $out"
    exit 0
}

# Read the figures of one timing session
proc read_figures {file_name} {
    if {![file readable $file_name]} { give_up "$file_name is missing" }
    set stream [open $file_name]
    set figures [dict create]
    while {[gets $stream line] >= 0} {
        if {[scan $line "%s %s %s %s" group name min_max slack] != 4 || ($slack ne "none" && ![string is double -strict $slack])} {
            give_up "unread line in $file_name: $line"
        }
        dict set figures [list $group $min_max] $name $slack
    }
    close $stream
    if {![dict size $figures]} { give_up "$file_name holds no figures" }
    return $figures
}

# Compare two sets of figures port by port, and report each group's largest difference
# A bit timed on one side only fails. A group with no path on either side is listed, and must not be
# one of the kinds that every mode times.
proc compare {table label reference other tolerance timed_kinds} {
    global port_groups
    if {[lsort [dict keys $reference]] ne [lsort [dict keys $other]]} { give_up "the figures of $label differ in their ports" }
    dict for {key reference_slacks} $reference {
        lassign $key group min_max
        set other_slacks [dict get $other $key]
        if {[lsort [dict keys $reference_slacks]] ne [lsort [dict keys $other_slacks]]} { give_up "$label lacks bits of $group" }
        set figure [expr {$min_max eq "max" ? "setup" : "hold"}]
        set worst_difference 0.0
        set worst_name ""
        set one_sided {}
        set reference_timed {}
        set other_timed {}
        dict for {name slack} $reference_slacks {
            set other_slack [dict get $other_slacks $name]
            if {$slack eq "none" && $other_slack eq "none"} continue
            if {$slack eq "none" || $other_slack eq "none"} {
                lappend one_sided $name
                continue
            }
            lappend reference_timed $slack
            lappend other_timed $other_slack
            set difference [expr {$other_slack - $slack}]
            if {$worst_name eq "" || abs($difference) > abs($worst_difference)} {
                set worst_difference $difference
                set worst_name $name
            }
        }
        if {[llength $one_sided]} {
            puts "views: $label $group $figure is timed on one side only at [join $one_sided]"
            report ${label}_${group}_$figure one_sided $tolerance 0
            continue
        }
        if {![llength $reference_timed]} {
            if {[dict get $port_groups $group kind] in $timed_kinds} { give_up "$label times no $figure path of $group" }
            set line [format "%-16s %-10s %-6s %9s %9s %9s  %s" $label $group $figure none none - "no path on either side"]
            puts "views: $line"
            puts $table $line
            continue
        }
        set line [format "%-16s %-10s %-6s %9.1f %9.1f %+9.2f  %s" $label $group $figure \
                      [tcl::mathfunc::min {*}$reference_timed] [tcl::mathfunc::min {*}$other_timed] $worst_difference $worst_name]
        puts "views: $line"
        puts $table $line
        report ${label}_${group}_$figure [format %.2f [expr {abs($worst_difference)}]] $tolerance \
            [expr {abs($worst_difference) <= $tolerance}]
    }
}

set corners $::env(VIEWS_CORNERS)
set modes $::env(VIEWS_MODES)
set model_corners $::env(VIEWS_MODEL_CORNERS)
set table [open [file join $out table.txt] w]
set heading [format "%-16s %-10s %-6s %9s %9s %9s  %s" case port check reference compared difference "largest at"]
puts "views: $heading"
puts $table $heading

# Hand-off files against the project's constraints, on the block
foreach corner $corners {
    foreach mode $modes {
        set project [read_figures [file join $out project_$mode.$corner.txt]]
        set handoff [read_figures [file join $out handoff_$mode.$corner.txt]]
        compare $table handoff_${corner}_$mode $project $handoff $handoff_tolerance {stream scan}
    }
}

# Models against the block, both with the functional hand-off file
foreach corner $model_corners {
    set block [read_figures [file join $out handoff_func.$corner.txt]]
    set model [read_figures [file join $out model_$corner.txt]]
    set model_groups [lsort -unique [lmap key [dict keys $model] { lindex $key 0 }]]
    set block [dict filter $block script {key slacks} { expr {[lindex $key 0] in $model_groups} }]
    compare $table views_$corner $block $model $model_tolerance {stream}
}
close $table

if {$failures} {
    puts "views: $failures figures differ by more than their tolerance"
    exit 1
}
puts "views: every hand-off file is within $handoff_tolerance ps of the project's constraints on the block, and every model within $model_tolerance ps of the block"
