# Hold buffer classes

source flow/settings.tcl

set database $::env(HOLD_DB)
puts "hold_classes: reading $database"
read_db $database
set block [ord::get_db_block]

# Follow a hold buffer's output through further hold buffers to the pins that it serves
proc served_pins {inst} {
    set pins {}
    set pending [list $inst]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach sink [[$iterm getNet] getITerms] {
                if {![$sink isInputSignal]} continue
                if {[string match hold* [[$sink getInst] getName]]} {
                    lappend pending [$sink getInst]
                } else {
                    lappend pins $sink
                }
            }
            if {[llength [[$iterm getNet] getBTerms]]} { lappend pins port }
        }
    }
    return $pins
}

# Class of a pin: scan input, flop data input, memory pin or other logic
proc pin_class {pin} {
    if {$pin eq "port"} { return port }
    set master [[$pin getInst] getMaster]
    set name [[$pin getMTerm] getName]
    if {[$master isBlock]} { return memory }
    if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
        return [expr {$name eq "SI" ? "scan" : "data"}]
    }
    if {[string match DLL* [$master getName]]} { return scan }
    return logic
}

# Count hold buffers by the class of the first pin that they serve, and by cell
set classes [dict create scan 0 data 0 memory 0 logic 0 port 0]
set cells [dict create]
set memories [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr total
    dict incr cells [[$inst getMaster] getName]
    set pins [served_pins $inst]
    set class [expr {[llength $pins] ? [pin_class [lindex $pins 0]] : "logic"}]
    dict incr classes $class
    if {$class eq "memory"} { dict incr memories [[[lindex $pins 0] getInst] getName] }
}
set instances 0
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr instances
    if {[string match $spare_name_pattern [$inst getName]]} { incr spares }
}
puts "hold_classes: $total hold buffers in $instances standard cells, of which $spares are spare"
dict for {class count} $classes { puts "hold_classes: class $class $count" }
dict for {cell count} $cells { puts "hold_classes: cell $cell $count" }
foreach memory [lsort [dict keys $memories]] { puts "hold_classes: memory $memory [dict get $memories $memory]" }
