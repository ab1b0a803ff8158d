# Azulite-HLE pin placement

source flow/pin_plan.tcl

# Place every signal port where the plan puts it
set planned [dict create]
foreach entry [pin_plan $block] {
    lassign $entry group port edge layer x y
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    dict set planned $port $group
}

# Stop on a signal port that the plan leaves out
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $planned [$bterm getName]]} {
        error "floorplan: port [$bterm getName] has no place in the pin plan"
    }
}

# Report each group's ends
foreach {group edge layer first pitch order} $pin_groups {
    set members [dict keys [dict filter $planned value $group]]
    set ends {}
    foreach port [list [lindex $members 0] [lindex $members end]] {
        set box [[$block findBTerm $port] getBBox]
        set along [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2.0 : ([$box xMin] + [$box xMax]) / 2.0}]
        lappend ends [format "%s at %.3f" $port [expr {$along / $dbu}]]
    }
    puts "floorplan: pins $group, [llength $members] on $edge $layer, [join $ends { to }] um"
}
