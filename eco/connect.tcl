# Update lock on the spare cells

source flow/settings.tcl
set_thread_count $thread_count
set eco_dir $::env(ECO_DIR)
set start_db $::env(ECO_START)
file mkdir [file join $eco_dir connect]

# Read the release database
puts "connect: reading $start_db"
read_db $start_db
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Index registers by their RTL name
# Synthesis appends the cell kind after a dollar sign, and a few registers have clones.
set registers [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    set dollar [string first {$} $name]
    if {$dollar < 0} continue
    set base [string range $name 0 [expr {$dollar - 1}]]
    if {![dict exists $registers $base]} { dict set registers $base $inst }
}

proc register {name} {
    if {![dict exists $::registers $name]} { error "connect: no register $name in the release database" }
    return [dict get $::registers $name]
}

proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} { error "connect: [$inst getName] has no pin $name" }
    return $iterm
}

proc output_net {name} {
    set net [[pin [register $name] QN] getNet]
    if {$net eq "NULL"} { error "connect: $name drives no net" }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [center $inst] cx cy
        incr x $cx
        incr y $cy
    }
    set count [llength $insts]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Check the changed registers against the rules below
# The list comes from comparing the resynthesized netlist with the release netlist.
set expected_changes {
    u_core.u_dispatch.s_table[0]
    u_core.u_dispatch.s_status[1]
    u_core.u_dispatch.s_status[5]
    u_core.u_dispatch.update_lock
}
for {set bit 0} {$bit < 48} {incr bit} {
    lappend expected_changes "u_core.u_dispatch.s_data\[$bit\]"
}
set changes {}
set stream [open [file join $eco_dir compare changed_registers.txt]]
foreach line [split [read $stream] \n] {
    if {[string trim $line] ne "" && ![string match #* $line]} { lappend changes [lindex $line 0] }
}
close $stream
if {[lsort $changes] ne [lsort $expected_changes]} {
    error "connect: the changed registers differ from the rules: [llength $changes] listed, [llength $expected_changes] handled"
}
puts "connect: [llength $changes] changed registers, each handled by a rule"

# Collect the free spare cells of each kind
# A spare is free while every input is on its group's tie net and its output drives nothing.
set spares [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} $name -> group kind]} continue
    if {[string match tie* $kind]} continue
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { set free 0 }
        } elseif {$net eq "NULL" || ![string match "spare_${group}_tie*_net" [$net getName]]} {
            set free 0
        }
    }
    if {$free} { dict lappend spares $kind $inst }
}
foreach kind [lsort [dict keys $spares]] {
    puts "connect: [llength [dict get $spares $kind]] free spare $kind"
}

# Map each function onto the spare kinds that can serve it
# Inputs left out of the map stay on the group's tie net: an AOI on its low tie is a NAND, an OAI
# on its high tie a NOR.
set forms {
    nand2 {{nand2 {A B}} {aoi21 {A1 A2}} {aoi22 {A1 A2}}}
    nor2  {{nor2 {A B}} {oai21 {A1 A2}} {oai22 {A1 A2}}}
    inv   {{inv {A}}}
    aoi21 {{aoi21 {A1 A2 B}}}
    aoi22 {{aoi22 {A1 A2 B1 B2}}}
    ao22  {{ao22 {A1 A2 B1 B2}}}
}

set used {}
set touched [dict create]
set report {}

proc touch {net} {
    dict set ::touched [$net getName] 1
}

proc take_spare {function near} {
    set best ""
    set best_distance 0
    foreach form [dict get $::forms $function] {
        lassign $form kind pins
        if {![dict exists $::spares $kind]} continue
        foreach inst [dict get $::spares $kind] {
            if {[lsearch -exact $::used $inst] >= 0} continue
            set d [distance [center $inst] $near]
            if {$best eq "" || $d < $best_distance} {
                set best $inst
                set best_distance $d
                set best_pins $pins
            }
        }
    }
    if {$best eq ""} { error "connect: no free spare serves $function" }
    lappend ::used $best
    return [list $best $best_pins $best_distance]
}

# Connect a spare gate: inputs to the given nets, output to a new net
proc gate {label function inputs near} {
    lassign [take_spare $function $near] inst pins spare_distance
    $inst setDoNotTouch 0
    foreach pin_name $pins net $inputs {
        set iterm [pin $inst $pin_name]
        set old [$iterm getNet]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch 1
        touch $old
        $iterm connect $net
        touch $net
    }
    set output [odb::dbNet_create $::block "eco_lock_$label"]
    [pin $inst Y] connect $output
    touch $output
    lappend ::report [list $label $function [$inst getName] [[$inst getMaster] getName] \
        [format %.1f [expr {double($spare_distance) / $::dbu}]]]
    return $output
}

# Move a pin onto another net
proc move_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        set keep [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $keep
    }
    $iterm connect $net
    touch $net
}

# Find the registers that the change reads and writes
set stage_valid_n [output_net {u_core.u_dispatch.s_valid[0]}]
set stage_op_n {}
for {set bit 0} {$bit < 3} {incr bit} {
    lappend stage_op_n [output_net "u_core.u_dispatch.s_op\[$bit\]"]
}
set stage_key_n {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend stage_key_n [output_net "u_core.u_dispatch.s_key\[$bit\]"]
}
set head_op_n {}
for {set bit 0} {$bit < 3} {incr bit} {
    lappend head_op_n [output_net "u_core.u_front_end.fe_op\[$bit\]"]
}
set write_data_n [output_net {u_core.u_front_end.fe_xlat[0]}]
set status_bad_n [output_net {u_core.u_dispatch.s_status[2]}]
set decode_near [centroid [list [register {u_core.u_dispatch.s_op[2]}] [register {u_core.u_dispatch.s_key[0]}] \
    [register {u_core.u_dispatch.s_valid[0]}]]]
set head_near [centroid [list [register {u_core.u_front_end.fe_op[0]}] [register {u_core.u_front_end.fe_op[2]}]]]

# Find the select pins of the stage-0 data muxes
# Each data register's D driver has one input on the buffer tree of fe_op[2]. Pins on the true
# polarity take the inverse of pipe_table, pins on the inverted one take pipe_table.
set polarity [dict create]
set op2_root [output_net {u_core.u_front_end.fe_op[2]}]
dict set polarity [$op2_root getName] 0
set pending [list $op2_root]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [$master getName] -> kind]} continue
        set next [[pin [$iterm getInst] Y] getNet]
        dict set polarity [$next getName] [expr {[dict get $polarity [$net getName]] ^ ($kind eq "INV")}]
        lappend pending $next
    }
}
set select_pins {1 {} 0 {}}
for {set bit 0} {$bit < 48} {incr bit} {
    set d_net [[pin [register "u_core.u_dispatch.s_data\[$bit\]"] D] getNet]
    set driver [[$d_net getFirstOutput] getInst]
    set found 0
    foreach iterm [$driver getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $polarity [$net getName]]} continue
        dict lappend select_pins [dict get $polarity [$net getName]] $iterm
        incr found
    }
    if {$found == 0} { error "connect: the D driver of s_data\[$bit\] has no input on the fe_op\[2\] tree" }
}
puts "connect: [llength [dict get $select_pins 0]] select pins take pipe_table, [llength [dict get $select_pins 1]] its inverse"

# Find the synchronous core reset, in its active-high polarity
set reset_root ""
foreach inst [$block getInsts] {
    if {[string match *u_core_reset_sync.u_bypass [$inst getName]]} { set reset_root [[pin $inst Y] getNet] }
}
if {$reset_root eq ""} { error "connect: the core reset bypass was not found" }
set reset_nets [dict create [$reset_root getName] 0]
set pending [list $reset_root]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [$master getName] -> kind]} continue
        set next [[pin [$iterm getInst] Y] getNet]
        dict set reset_nets [$next getName] [expr {[dict get $reset_nets [$net getName]] ^ ($kind eq "INV")}]
        lappend pending $next
    }
}

# Return whether a clock net reaches clk_core through buffers alone, with no gate or memory on it
proc ungated_core_leaf {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} { return 0 }
    }
    set hops 0
    while {[incr hops] < 30} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "clk_core"}]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^(BUF|HB|CKINV|INV)} $master]} { return 0 }
        set net [[pin [$driver getInst] A] getNet]
    }
    return 0
}

# Find the scan links between two flops of one clock leaf, in a window around a point
proc leaf_links {near window} {
    set links {}
    foreach inst [$::block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        if {[distance [center $inst] $near] > $window} continue
        set clock [[pin $inst CLK] getNet]
        set output [[pin $inst QN] getNet]
        if {$clock eq "NULL" || $output eq "NULL"} continue
        foreach iterm [$output getITerms] {
            if {[[$iterm getMTerm] getName] ne "SI"} continue
            set next [$iterm getInst]
            if {[[pin $next CLK] getNet] ne $clock} continue
            if {![ungated_core_leaf $clock]} continue
            lappend links [list $inst $next $clock]
        }
    }
    return $links
}

# Choose the lock flop and the chain link that it joins
# The flop must share an ungated clk_core leaf with both of its chain neighbours, so no new link
# crosses leaves and no lock-up latch is needed.
set lock_near [list [expr {([lindex $decode_near 0] + [lindex $head_near 0]) / 2}] \
    [expr {([lindex $decode_near 1] + [lindex $head_near 1]) / 2}]]
set flops [dict get $spares flop]
set flops [lsort -command {apply {{a b} {
    expr {[distance [center $a] $::lock_near] - [distance [center $b] $::lock_near]}
}}} $flops]
set lock_flop ""
foreach flop [lrange $flops 0 3] {
    set best ""
    foreach link [leaf_links [center $flop] [expr {30 * $dbu}]] {
        lassign $link from to clock
        set cost [expr {[distance [center $from] [center $flop]] + [distance [center $to] [center $flop]]}]
        if {$best eq "" || $cost < $best_cost} {
            set best $link
            set best_cost $cost
        }
    }
    if {$best ne ""} {
        set lock_flop $flop
        lassign $best chain_from chain_to lock_clock
        break
    }
}
if {$lock_flop eq ""} { error "connect: no spare flop near the lock logic shares a leaf with a chain link" }
lappend used $lock_flop
puts "connect: lock flop [$lock_flop getName] on [$lock_clock getName], between [$chain_from getName] and [$chain_to getName]"

# Clock, scan-enable and chain of the lock flop
set lock_n [odb::dbNet_create $block eco_lock_update_lock_n]
move_pin [pin $lock_flop CLK] $lock_clock
move_pin [pin $lock_flop SE] [[pin $chain_from SE] getNet]
move_pin [pin $lock_flop SI] [[pin $chain_from QN] getNet]
[pin $lock_flop QN] connect $lock_n
touch $lock_n
move_pin [pin $chain_to SI] $lock_n
lappend report [list update_lock flop [$lock_flop getName] [[$lock_flop getMaster] getName] \
    [format %.1f [expr {double([distance [center $lock_flop] $lock_near]) / $dbu}]]]

# Decode the write to UPDATE_LOCK from the first stage
lassign $stage_op_n op0_n op1_n op2_n
lassign $stage_key_n key0_n key1_n key2_n key3_n key4_n key5_n key6_n key7_n
set op2_key1 [gate op2_key1 nor2 [list $op2_n $key1_n] $decode_near]
set key0_valid [gate key0_valid nor2 [list $key0_n $stage_valid_n] $decode_near]
set op_low_n [gate op_low_n nand2 [list $op1_n $op0_n] $decode_near]
set key_76_n [gate key_76_n nand2 [list $key7_n $key6_n] $decode_near]
set key_54_n [gate key_54_n nand2 [list $key5_n $key4_n] $decode_near]
set key_32_n [gate key_32_n nand2 [list $key3_n $key2_n] $decode_near]
set high_zero [gate high_zero nor2 [list $op_low_n $key_76_n] $decode_near]
set low_zero [gate low_zero nor2 [list $key_54_n $key_32_n] $decode_near]
set ones_n [gate ones_n nand2 [list $op2_key1 $key0_valid] $decode_near]
set zeros_n [gate zeros_n nand2 [list $high_zero $low_zero] $decode_near]
set lock_write [gate lock_write nor2 [list $ones_n $zeros_n] $decode_near]
set lock_write_n [gate lock_write_n inv [list $lock_write] [center $lock_flop]]

# Take the lock's next state, cleared by the core reset
set reset_net ""
foreach name [dict keys $reset_nets] {
    if {[dict get $reset_nets $name] != 1} continue
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set d [distance [center [$iterm getInst]] [center $lock_flop]]
        if {$reset_net eq "" || $d < $reset_distance} {
            set reset_net $net
            set reset_distance $d
        }
    }
}
set hold_n [gate hold_n ao22 [list $lock_write $write_data_n $lock_write_n $lock_n] [center $lock_flop]]
set lock_next [gate lock_next nor2 [list $reset_net $hold_n] [center $lock_flop]]
move_pin [pin $lock_flop D] $lock_next

# Answer a write to UPDATE_LOCK OK from the second stage
set status_bad [gate status_bad nor2 [list $status_bad_n $lock_write] [center [register {u_core.u_dispatch.s_status[5]}]]]
move_pin [pin [register {u_core.u_dispatch.s_status[5]}] D] $status_bad

# Classify the head request against the lock
lassign $head_op_n head_op0_n head_op1_n head_op2_n
set head_op0 [gate head_op0 inv [list $head_op0_n] $head_near]
set head_op1 [gate head_op1 inv [list $head_op1_n] $head_near]
set head_op2 [gate head_op2 inv [list $head_op2_n] $head_near]
set update_op [gate update_op aoi22 [list $head_op1 $head_op0 $head_op1_n $head_op0_n] $head_near]
set lock_on [gate lock_on inv [list $lock_n] $head_near]
set locked_n [gate locked_n nand2 [list $lock_on $update_op] $head_near]
set locked_update [gate locked_update nor2 [list $head_op2 $locked_n] [center [register {u_core.u_dispatch.s_status[1]}]]]
move_pin [pin [register {u_core.u_dispatch.s_status[1]}] D] $locked_update
set locked [gate locked inv [list $locked_n] $head_near]

# Drive pipe_table and its inverse to the stage-0 registers, a driver for each cluster of pins
# One x1 gate drives at most about ten pins here, so the pins are split by position.
proc clusters {iterms size} {
    set sorted [lsort -command {apply {{a b} {
        expr {[lindex [center [$a getInst]] 0] - [lindex [center [$b getInst]] 0]}
    }}} $iterms]
    set count [expr {([llength $sorted] + $size - 1) / $size}]
    set step [expr {double([llength $sorted]) / $count}]
    set result {}
    for {set index 0} {$index < $count} {incr index} {
        lappend result [lrange $sorted [expr {round($index * $step)}] [expr {round(($index + 1) * $step) - 1}]]
    }
    return $result
}

set table_pins [concat [dict get $select_pins 0] [list [pin [register {u_core.u_dispatch.s_table[0]}] D]]]
set index 0
foreach cluster [clusters $table_pins 10] {
    set insts {}
    foreach iterm $cluster { lappend insts [$iterm getInst] }
    set pipe_table [gate pipe_table_$index nor2 [list $head_op2 $locked] [centroid $insts]]
    foreach iterm $cluster { move_pin $iterm $pipe_table }
    incr index
}
set index 0
foreach cluster [clusters [dict get $select_pins 1] 10] {
    set insts {}
    foreach iterm $cluster { lappend insts [$iterm getInst] }
    set pipe_other [gate pipe_other_$index nand2 [list $head_op2_n $locked_n] [centroid $insts]]
    foreach iterm $cluster { move_pin $iterm $pipe_other }
    incr index
}

# Write the database, its netlist, the touched nets and the spares used
write_db [file join $eco_dir connect $design.odb]
write_verilog -remove_cells $handoff_cells [file join $eco_dir connect $design.v]
set stream [open [file join $eco_dir connect touched_nets.txt] w]
foreach name [lsort [dict keys $touched]] { puts $stream $name }
close $stream
set stream [open [file join $eco_dir connect spares_used.txt] w]
puts $stream "# function kind instance cell distance_um"
foreach row $report {
    puts $stream [join $row " "]
    puts "connect: [join $row { }]"
}
close $stream
puts "connect: [llength $used] spare cells used, [dict size $touched] nets touched"

# Write the spare cells that the checks expect on the ECO build
# Each used spare is listed with the nets that it now has, every other spare as placement left it.
set release_spares [file join [file dirname [file dirname $start_db]] place spares.txt]
set stream [open $release_spares]
set lines [split [string trim [read $stream]] \n]
close $stream
set stream [open [file join $eco_dir connect spares_expected.txt] w]
set rewritten 0
foreach line $lines {
    set inst [$block findInst [lindex $line 0]]
    if {[lsearch -exact $used $inst] >= 0} {
        set pins {}
        foreach {pin_name net_name} [lindex $line 5] {
            set net [[$inst findITerm $pin_name] getNet]
            lappend pins $pin_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
        }
        set line [lreplace $line 5 5 $pins]
        incr rewritten
    }
    puts $stream $line
}
close $stream
if {$rewritten != [llength $used]} { error "connect: $rewritten of [llength $used] used spares are in $release_spares" }
puts "connect: wrote the expected spare cells, $rewritten of [llength $lines] with new nets"
