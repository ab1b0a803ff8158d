# Hand-off views against the block

source flow/settings.tcl
source scripts/check_common.tcl

set step $::env(VIEWS_STEP)
set corners $::env(VIEWS_CORNERS)
set view_dir $::env(VIEWS_DIR)
set out $::env(VIEWS_OUT)
# Largest difference from the block, in ps, that a model may show
set tolerance 5

# Ports of the two streams, each timed from or to its pin
set stream_inputs {req_valid req_data resp_ready}
set stream_outputs {req_ready resp_valid resp_data}

# Return the worst slack of the paths that the arguments select, in ps, or nothing
proc worst_slack {min_max args} {
    set ends [find_timing_paths {*}$args -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { return {} }
    return [tcl::mathfunc::min {*}[lmap end $ends { sta::time_sta_ui [$end slack] }]]
}

if {$step in {block model}} {
    set_thread_count $thread_count
    set corner $corners
    set tag [dict get {slow SS typical TT fast FF} $corner]
    set netlist [file join $view_dir $design.v]
    set spef [file join $view_dir $design.$corner.spef]
    set abstract [file join $view_dir $design.lef]
    set model [expr {[info exists ::env(VIEWS_MODEL)] ? $::env(VIEWS_MODEL) : [file join $view_dir ${design}_$corner.lib]}]
    set sdc [file join $view_dir $design.func.sdc]
    set inputs [expr {$step eq "block" ? [list $netlist $spef $sdc] : [list $abstract $model $sdc]}]
    foreach input $inputs {
        if {![file readable $input]} { give_up "$input is missing" }
    }

    # Read the kit's cells of this corner alone
    # The model's top needs them too, for the driving cell and the memories that the constraints name.
    puts "views: timing the $step at the $corner corner"
    read_lef [file join $kit_dir asap7_tech_m7.lef]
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

    if {$step eq "block"} {
        # Read the routed netlist and its parasitics
        foreach vt {L SL} {
            read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
        }
        foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
            read_lef [file join $platform_dir lef $macro.lef]
        }
        read_verilog $netlist
        link_design $design
        read_spef $spef
    } else {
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
    }

    # Apply the block's functional constraints, counted from the clock at the block's pins
    # The sign-off counts port budgets from the mean clock arrival at the port registers, which a top
    # around the model can't see. With the tree not yet declared built, the same constraints count from
    # the clock pins in both sessions, and the clocks are propagated afterwards.
    set ::clock_tree_built 0
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # Measure each stream port, from an input pin or to an output pin
    set figures [open $out.partial w]
    set measured 0
    foreach group [concat $stream_inputs $stream_outputs] {
        set direction [expr {$group in $stream_inputs ? "-from" : "-to"}]
        set ports [get_ports [expr {[llength [get_ports -quiet $group]] ? $group : "$group\[*\]"}]]
        if {![llength $ports]} { give_up "no port $group" }
        foreach port $ports {
            set name [get_full_name $port]
            foreach min_max {max min} {
                set slack [worst_slack $min_max $direction $port]
                if {$slack eq {}} { give_up "no $min_max path $direction $name" }
                puts $figures [format "%s %s %s %.2f" $group $name $min_max $slack]
                incr measured
            }
        }
        puts "views: $group measured"
    }
    close $figures

    # Report where the sign-off counts the port budgets from
    if {$step eq "block"} {
        set ::clock_tree_built 1
        puts [format "views: clk_pkt reaches its registers %.1f ps after the pin, on average" [mean_clock_arrival clk_pkt]]
    }
    file rename -force $out.partial $out
    puts "views: wrote $measured slacks to $out"
    exit 0
}

# Read the figures of each corner
proc read_figures {file_name} {
    if {![file readable $file_name]} { give_up "$file_name is missing" }
    set stream [open $file_name]
    set figures [dict create]
    while {[gets $stream line] >= 0} {
        if {[scan $line "%s %s %s %f" group name min_max slack] != 4} { give_up "unread line in $file_name: $line" }
        dict set figures [list $group $min_max] $name $slack
    }
    close $stream
    return $figures
}

# Compare the model's slacks with the block's, port by port
set table [open [file join $out table.txt] w]
set heading [format "%-8s %-10s %-6s %9s %9s %9s  %s" corner port check block model model-block "worst bit"]
puts "views: $heading"
puts $table $heading
foreach corner $corners {
    set block [read_figures [file join $out block_$corner.txt]]
    set model [read_figures [file join $out model_$corner.txt]]
    if {[lsort [dict keys $block]] ne [lsort [dict keys $model]]} { give_up "block and model figures of $corner differ in their ports" }
    dict for {key block_slacks} $block {
        lassign $key group min_max
        set model_slacks [dict get $model $key]
        if {[lsort [dict keys $block_slacks]] ne [lsort [dict keys $model_slacks]]} { give_up "the model lacks bits of $group at $corner" }
        set worst_difference 0.0
        set worst_name ""
        dict for {name slack} $block_slacks {
            set difference [expr {[dict get $model_slacks $name] - $slack}]
            if {$worst_name eq "" || abs($difference) > abs($worst_difference)} {
                set worst_difference $difference
                set worst_name $name
            }
        }
        set figure [expr {$min_max eq "max" ? "setup" : "hold"}]
        set line [format "%-8s %-10s %-6s %9.1f %9.1f %+9.1f  %s" $corner $group $figure \
                      [tcl::mathfunc::min {*}[dict values $block_slacks]] [tcl::mathfunc::min {*}[dict values $model_slacks]] \
                      $worst_difference $worst_name]
        puts "views: $line"
        puts $table $line
        report views_${corner}_${group}_$figure [format %.1f [expr {abs($worst_difference)}]] $tolerance \
            [expr {abs($worst_difference) <= $tolerance}]
    }
}
close $table
if {$failures} {
    puts "views: $failures figures differ from the block by more than $tolerance ps"
    exit 1
}
puts "views: every model is within $tolerance ps of the block"
