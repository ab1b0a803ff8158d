# Azulite-HLE pin plan

# Return every planned pin as {group port edge layer x y}, with the centre in um on a track of its layer
# The plan comes from pin_groups in the settings. It stops on a port that is named twice or not found,
# on a layer that runs the wrong way for its edge, and on two pins of one edge closer than pin_min_spacing.
proc pin_plan {block} {
    global pin_groups pin_min_spacing
    set dbu [$block getDbUnitsPerMicron]
    set tech [$block getTech]
    set die [$block getDieArea]

    # Collect the bits of every bus, in index order
    set buses [dict create]
    foreach bterm [$block getBTerms] {
        if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> bus index]} {
            dict lappend buses $bus [list $index [$bterm getName]]
        }
    }

    set plan {}
    set seen [dict create]
    set along_edge [dict create]
    foreach {group edge layer_name first pitch order} $pin_groups {
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} { error "pin group $group names the unknown layer $layer_name" }
        set direction [expr {$edge in {west east} ? "HORIZONTAL" : "VERTICAL"}]
        if {[$layer getDirection] ne $direction} { error "pin group $group on the $edge edge needs a [string tolower $direction] layer, not $layer_name" }

        # Find the layer's tracks across the edge
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} { error "$layer_name has no tracks" }
        if {$direction eq "HORIZONTAL"} {
            lassign [$grid getGridPatternY 0] origin count step
        } else {
            lassign [$grid getGridPatternX 0] origin count step
        }

        # Expand buses into their bits
        set ports {}
        foreach name $order {
            if {[$block findBTerm $name] ne "NULL"} {
                lappend ports $name
            } elseif {[dict exists $buses $name]} {
                foreach bit [lsort -integer -index 0 [dict get $buses $name]] { lappend ports [lindex $bit 1] }
            } else {
                error "pin group $group names $name, which is no port"
            }
        }

        # Step along the edge and snap each centre to the nearest track
        set index 0
        foreach port $ports {
            if {[dict exists $seen $port]} { error "$port is in pin groups [dict get $seen $port] and $group" }
            dict set seen $port $group
            set wanted [expr {round(($first + $index * $pitch) * $dbu)}]
            set track [expr {round(double($wanted - $origin) / $step)}]
            if {$track < 0 || $track >= $count} { error "$port of pin group $group falls off the $edge edge" }
            set position [expr {$origin + $track * $step}]
            switch $edge {
                west { set x [$die xMin]; set y $position }
                east { set x [$die xMax]; set y $position }
                south { set x $position; set y [$die yMin] }
                north { set x $position; set y [$die yMax] }
                default { error "pin group $group has no edge $edge" }
            }
            lappend plan [list $group $port $edge $layer_name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            dict lappend along_edge $edge [list $position $port]
            incr index
        }
    }

    # Keep pins of one edge apart
    set least [expr {round($pin_min_spacing * $dbu)}]
    dict for {edge pins} $along_edge {
        set previous {}
        foreach pin [lsort -integer -index 0 $pins] {
            if {$previous ne {} && [lindex $pin 0] - [lindex $previous 0] < $least} {
                error "[lindex $previous 1] and [lindex $pin 1] stand closer than $pin_min_spacing um on the $edge edge"
            }
            set previous $pin
        }
    }
    return $plan
}
