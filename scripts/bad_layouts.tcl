# Bad layouts for the checks

source flow/settings.tcl
set_thread_count $thread_count
source scripts/scan_trace.tcl

set bad_case $::env(BAD_CASE)
set output $::env(BAD_DB)
set source [expr {[info exists ::env(BAD_SOURCE)] ? $::env(BAD_SOURCE) : [file join $build_dir place $design.odb]}]
puts "bad_layouts: making $bad_case from $source"
read_db $source
set block [ord::get_db_block]

# Move the first flop of one chain into another, behind that chain's first flop
proc splice_first_flop {block from to} {
    set donor [lindex [trace_chain $block $from] 0]
    set host [lindex [trace_chain $block $to] 0]
    set moved [lindex $donor 0]
    set links [list [[lindex $donor 1] findITerm SI] [[$moved findITerm SI] getNet] \
                   [$moved findITerm SI] [[[lindex $host 0] findITerm QN] getNet] \
                   [[lindex $host 1] findITerm SI] [[$moved findITerm QN] getNet]]
    foreach {pin net} $links {
        $pin disconnect
        $pin connect $net
    }
    puts "bad_layouts: [instance_name $moved] of chain $from now follows [instance_name [lindex $host 0]] in chain $to"
    foreach chain [list $from $to] {
        puts "bad_layouts: chain $chain now has [llength [lindex [trace_chain $block $chain] 0]] flops"
    }
}

switch $bad_case {
    memory_turned {
        # Turn the first memory a quarter turn
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                $inst setPlacementStatus PLACED
                $inst setOrient R90
                $inst setPlacementStatus FIRM
                puts "bad_layouts: [instance_name $inst] turned R90"
                break
            }
        }
    }
    pin_north {
        # Move req_valid to the north edge
        set die [$block getDieArea]
        set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
        set top [expr {[$die yMax] / double([$block getDbUnitsPerMicron])}]
        place_pin -pin_name req_valid -layer M5 -location [list $middle $top] -force_to_die_boundary
        puts "bad_layouts: req_valid moved to the north edge"
    }
    pin_moved {
        # Swap req_data[7] and req_data[8] along the west edge
        # place_pin takes the nearest free track, and req_data[8] still holds its own when req_data[7] moves,
        # so req_data[7] lands one track short of it, which still puts it past req_data[8].
        set dbu [$block getDbUnitsPerMicron]
        set centres {}
        foreach port {req_data[7] req_data[8]} {
            set box [[$block findBTerm $port] getBBox]
            lappend centres [list [expr {[$box xMin] / double($dbu)}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
        place_pin -pin_name req_data\[7\] -layer M4 -location [lindex $centres 1] -force_to_die_boundary
        place_pin -pin_name req_data\[8\] -layer M4 -location [lindex $centres 0] -force_to_die_boundary
        foreach port {req_data[7] req_data[8]} {
            set box [[$block findBTerm $port] getBBox]
            puts [format "bad_layouts: %s now at y %.3f um" $port [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
    }
    chains_joined {
        # Feed chain 1 from the end of chain 0 instead of from scan_in[1]
        set first_chain [lindex [trace_chain $block 0] 0]
        set second_chain [lindex [trace_chain $block 1] 0]
        set joint [[[lindex $first_chain end] findITerm QN] getNet]
        set scan_input [[lindex $second_chain 0] findITerm SI]
        $scan_input disconnect
        $scan_input connect $joint
        puts "bad_layouts: chain 1 now starts from [instance_name [lindex $first_chain end]]"
    }
    slvt_heavy {
        # Swap every third standard cell that has an SLVT twin to it
        # Kept cells, such as the reset port buffers, refuse a new master and are passed over.
        set db [ord::get_db]
        set swapped 0
        set index 0
        foreach inst [$block getInsts] {
            if {[$inst isDoNotTouch]} continue
            set name [[$inst getMaster] getName]
            if {![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin_name]} continue
            if {[incr index] % 3} continue
            set twin [$db findMaster $twin_name]
            if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
        }
        puts "bad_layouts: $swapped cells swapped to SLVT"
    }
    straps_doubled {
        # Add a VDD strap beside every M7 strap of the grid
        set layer [[[ord::get_db] getTech] findLayer M7]
        set net [$block findNet VDD]
        set wire [odb::dbSWire_create $net ROUTED]
        set added 0
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
                set shift [expr {3 * [$box getDX]}]
                odb::dbSBox_create $wire $layer [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax] STRIPE
                incr added
            }
        }
        puts "bad_layouts: $added M7 straps added"
    }
    square_die {
        # Make the die as tall as it is wide
        set die [$block getDieArea]
        $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + [$die dx]}]]
        puts "bad_layouts: die made square"
    }
    lockup_misclocked {
        # Put a lock-up latch after the first flop of chain 0, clocked from a net other than that flop's
        set flops [lindex [trace_chain $block 0] 0]
        set launch [lindex $flops 0]
        set capture [lindex $flops 1]
        set launch_clock [[$launch findITerm CLK] getNet]
        set other NULL
        foreach inst [$block getInsts] {
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" && [$clock_pin getNet] ne $launch_clock} {
                set other [$clock_pin getNet]
                break
            }
        }
        set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] bad_lockup]
        set latch_net [odb::dbNet_create $block bad_lockup_net]
        [$latch findITerm CLK] connect $other
        [$latch findITerm D] connect [[$launch findITerm QN] getNet]
        [$latch findITerm Q] connect $latch_net
        [$capture findITerm SI] disconnect
        [$capture findITerm SI] connect $latch_net
        puts "bad_layouts: chain 0 has a lock-up latch clocked from [$other getName]"
    }
    chain_long {
        # Give chain 2, which holds 920 flops after placement, the first flop of chain 3
        splice_first_flop $block 3 2
    }
    chain_clocks {
        # Give chain 1 of clk_pkt the first flop of chain 2 of clk_core
        splice_first_flop $block 2 1
    }
    spare_chained {
        # Put the first spare flop into chain 0, after its first flop
        set flops [lindex [trace_chain $block 0] 0]
        foreach spare [$block getInsts] {
            if {[string match $spare_name_pattern [$spare getName]] && [string match SDFH* [[$spare getMaster] getName]]} break
        }
        set spare_net [odb::dbNet_create $block bad_spare_net]
        [[$spare findITerm SI] getNet] setDoNotTouch 0
        [$spare findITerm SI] disconnect
        [$spare findITerm SI] connect [[[lindex $flops 0] findITerm QN] getNet]
        [$spare findITerm QN] connect $spare_net
        [[lindex $flops 1] findITerm SI] disconnect
        [[lindex $flops 1] findITerm SI] connect $spare_net
        puts "bad_layouts: spare flop [$spare getName] is in chain 0"
    }
    spare_resized {
        # Give the first spare NAND2 a stronger cell
        set spare [$block findInst spare_00_nand2_0]
        $spare setDoNotTouch 0
        $spare swapMaster [[ord::get_db] findMaster NAND2x2_ASAP7_75t_L]
        puts "bad_layouts: [$spare getName] is now [[$spare getMaster] getName]"
    }
    default {
        error "bad_layouts: unknown case $bad_case"
    }
}

file mkdir [file dirname $output]
write_db $output
puts "bad_layouts: wrote $output"
