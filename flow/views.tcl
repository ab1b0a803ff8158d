# Azulite-HLE hand-off views

source flow/settings.tcl
set_thread_count $thread_count
set view $::env(VIEW)
set view_dir $::env(VIEW_DIR)
set work_dir $::env(VIEW_WORK)
set final_dir [file join $build_dir final]
file mkdir $view_dir $work_dir

# Stop on a view that can't be made as the chip expects it
proc refuse {message} {
    puts "views: ERROR $message"
    exit 1
}

puts "views: reading the final design for the $view view"
read_db [file join $final_dir $design.odb]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {$view eq "abstract"} {
    # Read the supply feed points that the sign-off analyses
    set config_file signoff/$design.toml
    set config [open $config_file]
    set config_text [read $config]
    close $config
    set feed_points [dict create]
    foreach net_name {VDD VSS} {
        if {![regexp "\nsources\\.$net_name = \\\[(.*?)\n\\\]" $config_text -> points_text]} {
            refuse "$config_file gives no feed points for $net_name"
        }
        foreach {-> layer x y} [regexp -all -inline {\[\"(M\d)\", ([0-9.]+), ([0-9.]+)\]} $points_text] {
            dict lappend feed_points $net_name [list $layer $x $y]
        }
    }

    # Find the strap under each feed point
    # The pin is the strap's width and as tall as it is wide, centred on the point.
    set pin_rects [dict create]
    dict for {net_name points} $feed_points {
        set straps {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} continue
                if {[[$wire getTechLayer] getName] ne "M7"} continue
                lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
        foreach point $points {
            lassign $point layer x y
            if {$layer ne "M7"} { refuse "feed point $net_name ($x, $y) is on $layer, not on M7" }
            set point_x [expr {round($x * $dbu)}]
            set point_y [expr {round($y * $dbu)}]
            set found {}
            foreach strap $straps {
                lassign $strap x_low y_low x_high y_high
                if {$point_x > $x_low && $point_x < $x_high && $point_y > $y_low && $point_y < $y_high} {
                    set found $strap
                    break
                }
            }
            if {$found eq {}} { refuse "feed point $net_name ($x, $y) lands on no M7 strap of $net_name" }
            lassign $found x_low y_low x_high y_high
            set half_height [expr {($x_high - $x_low) / 2}]
            dict lappend pin_rects $net_name [list $x_low [expr {$point_y - $half_height}] $x_high [expr {$point_y + $half_height}]]
        }
        puts "views: $net_name has [llength $points] feed points on M7 straps"
    }

    # Write the abstract with every layer in use closed
    set abstract_file [file join $view_dir $design.lef]
    set draft_file [file join $work_dir $design.draft.lef]
    write_abstract_lef -bloat_occupied_layers $draft_file

    # Replace each supply pin's straps by its feed points
    # The writer makes every M7 strap a pin, but the chip feeds the rails at these points only.
    set draft [open $draft_file]
    set lines [split [string trimright [read $draft] \n] \n]
    close $draft
    set abstract [open $abstract_file w]
    set skipping ""
    foreach line $lines {
        if {[regexp {^\s*PIN (VDD|VSS)$} $line -> net_name]} {
            set skipping $net_name
            set use [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
            puts $abstract "  PIN $net_name"
            puts $abstract "    DIRECTION INOUT ;"
            puts $abstract "    USE $use ;"
            puts $abstract "    PORT"
            puts $abstract "      LAYER M7 ;"
            foreach rect [dict get $pin_rects $net_name] {
                puts $abstract [format "        RECT  %s ;" [join [lmap value $rect { expr {double($value) / $dbu} }]]]
            }
            puts $abstract "    END"
            puts $abstract "  END $net_name"
            continue
        }
        if {$skipping ne ""} {
            if {[regexp "^\\s*END $skipping\$" $line]} { set skipping "" }
            continue
        }
        puts $abstract $line
    }
    close $abstract
    file delete $draft_file

    # Check the abstract's layers and the side of every signal pin
    set abstract [open $abstract_file]
    set abstract_text [read $abstract]
    close $abstract
    set layers [lsort -unique [regexp -all -inline {LAYER \w+} $abstract_text]]
    puts "views: layers in the abstract: [join [lmap layer $layers { lindex $layer 1 }]]"
    foreach layer {M8 M9 V7 V8 V9} {
        if {"LAYER $layer" in $layers} { refuse "the abstract has shapes on $layer" }
    }
    if {[regexp -all {\n  PIN } $abstract_text] != [llength [$block getBTerms]]} {
        refuse "the abstract has [regexp -all {\n  PIN } $abstract_text] pins for [llength [$block getBTerms]] ports"
    }
    set sides [dict create west 0 south 0]
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {[$box xMin] == 0 && $layer eq $pin_layer_horizontal} {
                    dict incr sides west
                } elseif {[$box yMin] == 0 && $layer eq $pin_layer_vertical} {
                    dict incr sides south
                } else {
                    refuse "pin [$term getName] is on $layer off the west and south edges"
                }
            }
        }
    }
    puts "views: [dict get $sides west] pins on the west edge on $pin_layer_horizontal, [dict get $sides south] on the south edge on $pin_layer_vertical"
    puts "views: wrote $abstract_file"
} else {
    # Read this corner alone
    # With several corners loaded, OpenROAD's model writer gives the fast view the slow clock-to-output.
    set corner $view
    set tag [dict get {slow SS typical TT fast FF} $corner]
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

    # Write a functional-mode copy of the constraints without the input driving cells
    # OpenROAD's model writer counts a driving cell into every arc, the clock port's too, and the chip
    # gives the real drivers itself.
    set source_sdc [open [file join [file dirname $flow_sdc] azulite_hle.common.sdc]]
    set view_sdc_file [file join $work_dir $design.$corner.sdc]
    set view_sdc [open $view_sdc_file w]
    puts $view_sdc "set hle_mode func"
    foreach line [split [read $source_sdc] \n] {
        if {[string match "set_driving_cell *" $line]} continue
        puts $view_sdc $line
    }
    close $source_sdc
    close $view_sdc
    set ::clock_tree_built 1
    read_sdc $view_sdc_file

    # Write the timing view
    set model_file [file join $view_dir ${design}_$corner.lib]
    write_timing_model -library_name ${design}_$corner $model_file
    report_worst_slack -max
    report_worst_slack -min
    puts "views: wrote $model_file"
}
