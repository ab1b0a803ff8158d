# Hand-off constraints in the open timer

source flow/settings.tcl

set step $::env(TIMER_STEP)
set out $::env(TIMER_OUT)

# Stop when a figure can't be produced
proc give_up {message} {
    puts "handoff_timer: ERROR $message"
    exit 2
}

# Port groups in report order
# Ports of no group other than the clocks fall into other, and internal is every path between two
# registers or memories.
set port_groups [dict create \
    request_in {req_valid req_data[*]} \
    response_out {resp_valid resp_data[*]} \
    scan_in {scan_in[*]} \
    scan_out {scan_out[*]} \
    other {} \
    internal {}]
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_64x64}

if {$step in {project handoff}} {
    set mode $::env(TIMER_MODE)
    set corner $::env(TIMER_CORNER)
    set sdc_files $::env(TIMER_SDC)
    set view_dir $::env(TIMER_VIEW_DIR)
    set timer_kit_dir $::env(TIMER_KIT_DIR)
    if {![dict exists {slow SS typical TT fast FF} $corner]} { give_up "unknown corner $corner" }
    set tag [dict get {slow SS typical TT fast FF} $corner]
    set netlist [file join $view_dir $design.v]
    set spef [file join $view_dir $design.$corner.spef]
    set tech_lef [file join $timer_kit_dir asap7_tech_m7.lef]
    foreach input [concat $netlist $spef $tech_lef $sdc_files] {
        if {![file readable $input]} { give_up "$input is missing" }
    }
    set start [clock seconds]
    puts "handoff_timer: timing $mode at $tag with [join [lmap file $sdc_files { file tail $file }] {, }]"

    # Read the kit's cells of this corner and the memories' typical views
    set lib_dir [file join $platform_dir lib NLDM]
    foreach vt {LVT SLVT} {
        foreach part [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                          OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                          SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
            read_liberty [file join $lib_dir asap7sc7p5t_$part]
        }
    }
    foreach macro $macros {
        read_liberty [file join $lib_dir $macro.lib]
    }

    # Give OpenROAD's database its layers and cells, which the standalone timer does without
    if {[info commands read_lef] ne ""} {
        read_lef $tech_lef
        foreach vt {L SL} {
            read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
        }
        foreach macro $macros {
            read_lef [file join $platform_dir lef $macro.lef]
        }
    }

    # Read the routed netlist and its parasitics
    read_verilog $netlist
    link_design $design
    read_spef $spef
    puts "handoff_timer: netlist and parasitics read after [expr {[clock seconds] - $start}] s"

    # Read the constraints with the timer's messages caught
    # The project's constraints count their budgets from the mean register arrival of the built tree,
    # as the sign-off reads them. Every object that a file names must be found.
    if {$step eq "project"} {
        set ::clock_tree_built 1
    }
    set unmatched 0
    foreach file $sdc_files {
        sta::redirect_string_begin
        set failed [catch {read_sdc $file} message]
        set messages [sta::redirect_string_end]
        puts -nonewline $messages
        if {$failed} { give_up "reading $file: $message" }
        foreach line [split $messages \n] {
            if {[string match -nocase "*not found*" $line]} {
                puts "handoff_timer: [file tail $file] names an object that matches nothing: $line"
                incr unmatched
            }
        }
    }
    if {$unmatched} { give_up "the constraints name $unmatched objects that match nothing" }
    write_sdc -digits 3 $out.sdc
    puts "handoff_timer: constraints read after [expr {[clock seconds] - $start}] s, and written as read to $out.sdc"

    # Return the worst slack in ps, with the end and start pins, of the paths that the arguments select
    proc worst_path {min_max args} {
        set ends [find_timing_paths {*}$args -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
        set worst {}
        foreach end $ends {
            set slack [sta::time_sta_ui [$end slack]]
            if {![llength $worst] || $slack < [lindex $worst 0]} {
                set worst [list $slack [$end pin] [get_property $end startpoint]]
            }
        }
        return $worst
    }

    # Sort the ports into their groups
    set clock_ports {}
    foreach clock [all_clocks] {
        lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }]
    }
    set members [dict create]
    set grouped {}
    dict for {group patterns} $port_groups {
        if {![llength $patterns]} continue
        set ports [get_ports -quiet $patterns]
        if {![llength $ports]} { give_up "no port matches $patterns" }
        dict set members $group $ports
        lappend grouped {*}[lmap port $ports { get_full_name $port }]
    }
    dict set members other {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name ni $grouped && $name ni $clock_ports} { dict lappend members other $port }
    }

    # Measure each port at its pin, and the worst path between registers and memories
    set memory_cells {}
    foreach macro $macros {
        lappend memory_cells {*}[get_cells -quiet -filter "ref_name == $macro" *]
    }
    if {![llength $memory_cells]} { give_up "the netlist has no memory of [join $macros {, }]" }
    set memory_clocks [get_pins -quiet -of_objects $memory_cells -filter "is_clock == 1"]
    set memory_inputs [get_pins -quiet -of_objects $memory_cells -filter "direction == input && is_clock == 0"]
    set internal_from [concat [all_registers -clock_pins] $memory_clocks]
    set internal_to [concat [all_registers -data_pins] $memory_inputs]
    puts "handoff_timer: [llength $memory_cells] memories and [llength [all_registers]] registers inside"
    set figures [open $out.partial w]
    set report $out.rpt
    close [open $report w]
    set measured 0
    foreach group [dict keys $port_groups] {
        if {$group eq "internal"} {
            set selections [list [list internal [list -from $internal_from -to $internal_to]]]
        } else {
            set selections [lmap port [dict get $members $group] {
                list [get_full_name $port] [list [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}] $port]
            }]
        }
        set group_worst [dict create max {} min {}]
        foreach selection $selections {
            lassign $selection name arguments
            foreach min_max {max min} {
                set worst [worst_path $min_max {*}$arguments]
                if {![llength $worst]} {
                    puts $figures "$group $name $min_max none -"
                    continue
                }
                lassign $worst slack end_pin start_pin
                puts $figures [format "%s %s %s %.3f %s" $group $name $min_max $slack [get_full_name $end_pin]]
                incr measured
                set previous [dict get $group_worst $min_max]
                if {![llength $previous] || $slack < [lindex $previous 0]} {
                    set shown $arguments
                    if {$group eq "internal"} { set shown [list -through $start_pin -to $end_pin] }
                    dict set group_worst $min_max [list $slack $shown]
                }
            }
        }

        # Keep the worst path of each check in full, with the clock paths expanded
        foreach min_max {max min} {
            set worst [dict get $group_worst $min_max]
            if {![llength $worst]} continue
            lassign $worst slack shown
            set stream [open $report a]
            puts $stream "\n=== $group [expr {$min_max eq "max" ? "setup" : "hold"}] ===\n"
            close $stream
            report_checks -path_delay $min_max {*}$shown -format full_clock_expanded -digits 3 >> $report
        }
        puts "handoff_timer: $group measured after [expr {[clock seconds] - $start}] s"
    }
    close $figures
    file rename -force $out.partial $out
    puts "handoff_timer: wrote $measured slacks to $out and the worst paths to $report"
    exit 0
}

# Read the figures of one session as {group check} -> name -> {slack endpoint}
proc read_figures {file_name} {
    if {![file readable $file_name]} { give_up "$file_name is missing" }
    set stream [open $file_name]
    set figures [dict create]
    while {[gets $stream line] >= 0} {
        if {[scan $line "%s %s %s %s %s" group name min_max slack endpoint] != 5
            || $min_max ni {max min} || ($slack ne "none" && ![string is double -strict $slack])} {
            give_up "unread line in $file_name: $line"
        }
        dict set figures [list $group $min_max] $name [list $slack $endpoint]
    }
    close $stream
    if {![dict size $figures]} { give_up "$file_name holds no figures" }
    return $figures
}

# Compare the two sessions of each mode and corner by group
set cases $::env(TIMER_CASES)
set table [open [file join $out table.txt] w]
set heading [format "%-6s %-8s %-13s %9s %9s %9s %9s %9s  %s" mode corner group setup_prj setup_hnd hold_prj hold_hnd \
                 difference "largest at"]
puts "handoff_timer: $heading"
puts $table $heading
set overall {}
foreach case $cases {
    lassign [split $case .] mode corner
    set project [read_figures [file join $out project_$case.txt]]
    set handoff [read_figures [file join $out handoff_$case.txt]]
    if {[lsort [dict keys $project]] ne [lsort [dict keys $handoff]]} { give_up "$case: the two sessions measured different groups" }
    foreach group [dict keys $port_groups] {
        set worst [dict create]
        set largest {}
        foreach min_max {max min} {
            if {![dict exists $project [list $group $min_max]]} { give_up "$case: $group was not measured" }
            set project_slacks [dict get $project [list $group $min_max]]
            set handoff_slacks [dict get $handoff [list $group $min_max]]
            if {[lsort [dict keys $project_slacks]] ne [lsort [dict keys $handoff_slacks]]} {
                give_up "$case: the two sessions measured different ports of $group"
            }
            set check [expr {$min_max eq "max" ? "setup" : "hold"}]
            dict for {name figure} $project_slacks {
                set slack [lindex $figure 0]
                set other [lindex [dict get $handoff_slacks $name] 0]
                if {($slack eq "none") != ($other eq "none")} {
                    give_up "$case: $check at $name is timed under one set of constraints only"
                }
                if {$slack eq "none"} continue
                foreach {side value} [list project $slack handoff $other] {
                    if {![dict exists $worst $check $side] || $value < [dict get $worst $check $side]} {
                        dict set worst $check $side $value
                    }
                }
                set difference [expr {$other - $slack}]
                if {![llength $largest] || abs($difference) > abs([lindex $largest 0])} {
                    set label [expr {$group eq "internal" ? [lindex $figure 1] : $name}]
                    set largest [list $difference "$label $check"]
                }
            }
            if {![dict exists $worst $check]} { give_up "$case: $group has no timed $check path" }
        }
        set line [format "%-6s %-8s %-13s %+9.1f %+9.1f %+9.1f %+9.1f %+9.2f  %s" $mode $corner $group \
                      [dict get $worst setup project] [dict get $worst setup handoff] \
                      [dict get $worst hold project] [dict get $worst hold handoff] {*}$largest]
        puts "handoff_timer: $line"
        puts $table $line
        if {![llength $overall] || abs([lindex $largest 0]) > abs([lindex $overall 0])} {
            set overall [list [lindex $largest 0] "[lindex $largest 1] in $mode at $corner"]
        }
    }
}
close $table
puts [format "handoff_timer: largest difference %+.2f ps (hand-off less project), %s" {*}$overall]
