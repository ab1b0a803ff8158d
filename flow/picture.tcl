# Azulite-HLE layout picture

source flow/settings.tcl
set def_file $::env(PICTURE_DEF)
set png_file $::env(PICTURE_PNG)

# Read the seven-layer kit and the layout
read_lef [file join $kit_dir asap7_tech_m7.lef]
foreach vt {L SL} {
    read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_lef [file join $platform_dir lef $macro.lef]
}
read_def $def_file
set block [ord::get_db_block]

# Name every memory by its bank or free list
set owners {}
foreach {bank path} $bank_instances {
    lappend owners $path. $bank
}
foreach {bank path} $free_list_instances {
    regexp {\[(\d+)\]} $path -> index
    lappend owners $path. F$index
}
set memory_kinds {fakeram_256x128 key fakeram_256x64 result fakeregfile_64x64 free}

# Sort the instances into memories and logic cells
# Fill and tap cells cover every free site, so they are left out to show where the logic sits.
set memories {}
set logic_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[dict exists $memory_kinds [$master getName]]} {
        set path [string map {\\ {}} $name]
        set owner {}
        foreach {prefix label} $owners {
            if {[string first $prefix $path] == 0} {
                lappend owner $label
            }
        }
        if {[llength $owner] != 1} {
            error "picture: memory $path belongs to no single bank or free list of the settings"
        }
        lappend memories $name [dict get $memory_kinds [$master getName]] $owner [$inst getBBox]
    } elseif {[$master getType] eq "CORE"} {
        lappend logic_cells $name
    }
}
set memory_count [expr {[llength $memories] / 4}]
puts "picture: $memory_count memories, [llength $logic_cells] logic cells"
if {$memory_count != 20} {
    error "picture: found $memory_count memories instead of 20"
}

# Draw at 0.25 um a pixel unless told otherwise
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
file delete -force $png_file

# The display colours, highlights and labels work only with the viewer running, so the drawing runs
# inside it, off screen.
gui::show {
    # Show the M6 and M7 straps alone in one light colour
    gui::set_display_controls Misc/Background color white
    gui::set_display_controls Layers/* visible false
    foreach layer {M6 M7} {
        gui::set_display_controls Layers/$layer visible true
        gui::set_display_controls Layers/$layer color #c4c8d4
    }
    gui::set_display_controls Nets/Signal visible false
    gui::set_display_controls Nets/Clock visible false
    gui::set_display_controls Instances/Physical/* visible false
    gui::set_display_controls Blockages/* visible false
    gui::set_display_controls Misc/Instances/* visible false

    # Fill the logic cells and the memories by kind
    # Highlight groups 13, 7, 2 and 8 fill in brown, blue, light blue and orange.
    foreach name $logic_cells {
        gui::highlight_inst $name 13
    }
    set groups {key 7 result 2 free 8}
    foreach {name kind owner box} $memories {
        gui::highlight_inst $name [dict get $groups $kind]
    }

    # Name each bank on its key memory and each free list on its own
    set dbu [$block getDbUnitsPerMicron]
    foreach {name kind owner box} $memories {
        if {$kind eq "result"} {
            continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        add_label -position [list $x $y] -anchor center -color black -size 9 $owner
    }

    save_image -resolution $resolution $png_file
} false

if {![file exists $png_file]} {
    error "picture: no image written to $png_file"
}
puts "picture: wrote $png_file"
