# Scan chain tracing

# Tell buffers and inverters, which repair may put on any net
proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

# Tell the lock-up latches that scan stitching puts between clock leaves
proc is_lockup {inst} {
    return [regexp {^DLL} [[$inst getMaster] getName]]
}

proc instance_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# Find the SI pins, output ports and lock-up latches that a net reaches through repeaters and those latches
# Returns a list of {kind object parity}, with kind SI, PORT or LOCKUP and parity the count of inversions mod 2.
# A lock-up latch passes its D on within the same shift cycle, so it adds no bit to the chain.
proc scan_sinks {net} {
    set found {}
    set pending [list [list $net 0]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net parity
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list PORT $bterm $parity] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found [list SI $iterm $parity]
            } elseif {[is_repeater $inst] || ([is_lockup $inst] && $pin eq "D")} {
                if {[is_lockup $inst]} { lappend found [list LOCKUP $inst $parity] }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [list [$output getNet] [expr {$parity ^ [is_inverter $inst]}]]
                    }
                }
            }
        }
    }
    return $found
}

# Follow one chain from its scan_in port
# Returns {flops parities end_port problem out_parity latches}: flops in shift order, each with the inversion
# count mod 2 from scan_in to its QN, the port it ends on, a message when the chain is broken, the inversion
# count mod 2 from scan_in to scan_out, and the number of lock-up latches.
proc trace_chain {block chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL"} { return [list {} {} {} "no port scan_in\[$chain\]"] }
    set net [$scan_in getNet]
    set flops {}
    set parities {}
    set parity 0
    set out_parity 0
    set visited {}
    set latches 0
    while 1 {
        set sinks [scan_sinks $net]

        # Check that each lock-up latch is clocked from the leaf of the flop that launches into it
        foreach sink [lsearch -all -inline -index 0 $sinks LOCKUP] {
            set latch [lindex $sink 1]
            if {![llength $flops]} {
                return [list $flops $parities {} "lock-up latch [instance_name $latch] has no launching flop"]
            }
            set launch [lindex $flops end]
            if {[[$latch findITerm CLK] getNet] ne [[$launch findITerm CLK] getNet]} {
                return [list $flops $parities {} "lock-up latch [instance_name $latch] is not clocked from the leaf of [instance_name $launch]"]
            }
            incr latches
        }

        set scan_pins [lsearch -all -inline -index 0 $sinks SI]
        set ports {}
        foreach sink [lsearch -all -inline -index 0 $sinks PORT] {
            if {[string match scan_out* [[lindex $sink 1] getName]]} {
                lappend ports [[lindex $sink 1] getName]
                set out_parity [expr {$parity ^ [lindex $sink 2]}]
            }
        }
        if {[llength $scan_pins] > 1} {
            return [list $flops $parities {} "[llength $scan_pins] SI pins on one link after [llength $flops] flops"]
        }
        if {[llength $scan_pins] == 1 && [llength $ports]} {
            return [list $flops $parities {} "reaches [join $ports {, }] after [llength $flops] flops and goes on"]
        }
        if {[llength $scan_pins] == 0} {
            if {[llength $ports] != 1} {
                return [list $flops $parities {} "ends after [llength $flops] flops on [llength $ports] scan outputs"]
            }
            return [list $flops $parities [lindex $ports 0] {} $out_parity $latches]
        }
        lassign [lindex $scan_pins 0] kind iterm hop_parity
        set flop [$iterm getInst]
        set name [instance_name $flop]
        if {[dict exists $visited $name]} {
            return [list $flops $parities {} "loops back to $name"]
        }
        dict set visited $name 1
        set parity [expr {$parity ^ $hop_parity ^ 1}]
        lappend flops $flop
        lappend parities $parity
        set net [[$flop findITerm QN] getNet]
    }
}

# Find the clock port behind a clock pin, through clock gates and repeaters
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL" && [is_repeater $inst]} { set input [$inst findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return none
}

# Find the input port behind a pin, through repeaters only
# Returns {port parity}, with parity the count of inversions mod 2.
proc source_port {iterm} {
    set net [$iterm getNet]
    set parity 0
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $parity] }
        }
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} break
        set parity [expr {$parity ^ [is_inverter [$driver getInst]]}]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [list none $parity]
}
