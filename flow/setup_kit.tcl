# Seven-layer ASAP7 kit

# The kit is trimmed to M1..M7 by deleting whole definitions and lines, so the kit's DRC and LVS decks
# still apply. V9 and Pad go too: without M9 they would sit right on M7, a stack the kit never had.
set platform [file join $::env(FLOW_HOME) platforms asap7]
set out [lindex $argv 0]
set dropped_layers {M8 M9 Pad}
set dropped_cuts {V7 V8 V9}
set dropped [concat $dropped_layers $dropped_cuts]
file mkdir $out

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
    puts "kit: wrote $path"
}

# Drop LAYER, VIA and VIARULE blocks that name a dropped layer
set tech_lef [file join $platform lef asap7_tech_1x_201209.lef]
set kept {}
set block {}
set block_name {}
set removed_blocks {}
foreach line [split [read_text $tech_lef] \n] {
    if {$block_name eq "" && [regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
        set block_name $name
        set block [list $line]
        continue
    }
    if {$block_name ne ""} {
        lappend block $line
        if {[regexp "^END\\s+$block_name\\s*$" $line]} {
            set touches [expr {$block_name in $dropped}]
            foreach block_line $block {
                if {[regexp {^\s*LAYER\s+(\S+)\s*;} $block_line -> layer] && $layer in $dropped} { set touches 1 }
            }
            if {$touches} {
                lappend removed_blocks $block_name
            } else {
                lappend kept {*}$block
            }
            set block_name {}
        }
        continue
    }
    lappend kept $line
}
write_text [file join $out asap7_tech_m7.lef] [join $kept \n]
puts "kit: removed from the technology LEF: [join $removed_blocks {, }]"

# Drop the track lines of the dropped layers
set tracks {}
foreach line [split [read_text [file join $platform openRoad make_tracks.tcl]] \n] {
    if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && $layer in $dropped} continue
    lappend tracks $line
}
write_text [file join $out make_tracks.tcl] [join $tracks \n]

# Drop the resistance lines of the dropped layers and cuts
set rc {}
foreach line [split [read_text [file join $platform setRC.tcl]] \n] {
    if {[regexp {set_layer_rc\s+-(?:layer|via)\s+(\S+)} $line -> layer] && $layer in $dropped} continue
    lappend rc $line
}
write_text [file join $out setRC.tcl] [join $rc \n]

# Cut the extraction rules down to seven metal levels
# A section is kept when every level it names is 7 or lower. The top level then has no UNDER
# neighbours and no OVERUNDER pairs, as the kit's own top level (10, Pad) is written.
set top_level 7
set rules {}
set skipping 0
foreach line [split [read_text [file join $platform rcx_patterns.rules]] \n] {
    if {[regexp {^LayerCount\s+\d+} $line]} {
        lappend rules "LayerCount $top_level"
        continue
    }
    if {[regexp {^Metal\s+(\d+)\s+(.*)$} $line -> level rest]} {
        set levels [concat $level [regexp -all -inline {\d+} $rest]]
        set skipping [expr {[tcl::mathfunc::max {*}$levels] > $top_level}]
        if {!$skipping && $level == $top_level && [regexp {^(UNDER|DIAGUNDER)\s*$} $rest]} {
            lappend rules $line "WIDTH Table 0 entries: " ""
            set skipping 1
            continue
        }
        if {!$skipping && $level == $top_level && [regexp {^OVERUNDER\s*$} $rest]} {
            set skipping 1
            continue
        }
    } elseif {[regexp {^END DensityModel} $line]} {
        set skipping 0
    }
    if {!$skipping} { lappend rules $line }
}
write_text [file join $out rcx_patterns.rules] [join $rules \n]

# Drop the dropped layers from the KLayout technology and point it at the trimmed LEF
set lyt [read_text [file join $platform KLayout asap7.lyt]]
foreach layer $dropped {
    regsub -all "'${layer}(\\.\[A-Z\]+)? : \[0-9\]+/\[0-9\]+';?" $lyt {} lyt
    regsub -all "\\s*<connection>\[^<\]*\\m$layer\\M\[^<\]*</connection>" $lyt {} lyt
    regsub -all "\\s*<symbols>$layer='\[^<\]*'</symbols>" $lyt {} lyt
}
regsub -all {;\)} $lyt {)} lyt
regsub {<base-path>[^<]*</base-path>} $lyt "<base-path>[file join $platform KLayout]/</base-path>" lyt
regsub {<lef-files>[^<]*</lef-files>} $lyt "<lef-files>[file normalize [file join $out asap7_tech_m7.lef]]</lef-files>" lyt
write_text [file join $out asap7_m7.lyt] $lyt

# Check that nothing of the dropped layers is left
foreach file [glob -directory $out *] {
    set text [read_text $file]
    foreach layer $dropped {
        if {[regexp "(LAYER|make_tracks|-via|-layer)\\s+$layer\\M|<symbols>$layer=|'$layer : " $text]} {
            puts stderr "kit: $layer is still named in $file"
            exit 1
        }
    }
}
puts "kit: done, layers M1 to M7"
