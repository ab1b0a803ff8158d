# Azulite-HLE placement checks

source flow/settings.tcl
set_thread_count $thread_count

# Read the placed design
puts "check: reading the placed design"
read_db [file join $build_dir place $design.odb]
set block [ord::get_db_block]
source flow/libraries.tcl
set failures {}

# Fail on a constraint that matches nothing
utl::teeStringBegin
read_sdc $flow_sdc
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages \n] {
    if {[regexp {not found|does nothing} $line]} { lappend failures "constraint: $line" }
}

# Fail on an unconstrained endpoint
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_messages [utl::teeStringEnd]
foreach line [split $setup_messages \n] {
    if {[regexp -nocase {unconstrained} $line]} { lappend failures "timing: $line" }
}

# Fail on a memory outside the core, turned, unfixed or overlapping another
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "memory: $name leaves the core"
    }
    if {[$inst getOrient] ni {R0 MY}} { lappend failures "memory: $name stands [$inst getOrient]" }
    if {![$inst isFixed]} { lappend failures "memory: $name is not fixed" }
    foreach other $macros {
        set near [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            lappend failures "memory: $name overlaps [$other getName]"
        }
    }
}

# Fail on a supply pin off its net, or a supply net that is not one piece
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        }
    }
}
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} { lappend failures "supply: $net_name $message" }
}

# Report
foreach failure [lrange $failures 0 49] {
    puts "check: FAIL $failure"
}
if {[llength $failures]} {
    puts "check: [llength $failures] failures"
    exit 1
}
puts "check: constraints, endpoints, memories and supplies pass"
