# Azulite-HLE scan chain stitching

# Find the clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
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
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return unknown
}

# Hand a pin over to another net
proc reconnect {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Sort the scan flops by clock domain
set domain_flops [dict create clk_core {} clk_pkt {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domain_flops $root]} {
        error "stitch: [$inst getName] is clocked from $root"
    }
    dict lappend domain_flops $root $inst
}
set core_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain ni $pkt_scan_chains} { lappend core_chains $chain }
}
set domain_chains [dict create clk_core $core_chains clk_pkt $pkt_scan_chains]

# Cut each domain into vertical stripes of equal flop count, one chain a stripe
# Each chain snakes north through the west half of its stripe and back south through the east half, in
# bands of 20 rows, so that it starts near scan_in and ends near scan_out on the south edge.
set band [expr {20 * 0.27 * $dbu}]
dict for {domain flops} $domain_flops {
    set chains [dict get $domain_chains $domain]
    set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] }]]
    set per_chain [expr {int(ceil(double([llength $by_x]) / [llength $chains]))}]
    foreach chain $chains {
        set stripe [lrange $by_x [expr {[lsearch $chains $chain] * $per_chain}] [expr {([lsearch $chains $chain] + 1) * $per_chain - 1}]]
        set half [expr {[llength $stripe] / 2}]
        set ordered {}
        foreach part [list [lrange $stripe 0 [expr {$half - 1}]] [lrange $stripe $half end]] way {-increasing -decreasing} {
            set keyed [lmap entry $part {
                lassign $entry inst x y
                set row [expr {int($y / $band)}]
                list $inst $row [expr {$row % 2 ? -$x : $x}]
            }]
            lappend ordered {*}[lsort $way -integer -index 1 [lsort -integer -index 2 $keyed]]
        }

        # Link scan_in, each flop's QN to the next SI, and the last QN to the scan_out buffer
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $previous
        }
        foreach entry $ordered {
            set flop [lindex $entry 0]
            reconnect [$flop findITerm SI] $previous
            set previous [[$flop findITerm QN] getNet]
        }
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set out_buffer NULL
        foreach pin [[$scan_out getNet] getITerms] {
            if {[$pin isOutputSignal] && [[$pin getInst] findITerm A] ne "NULL"} { set out_buffer [$pin getInst] }
        }
        if {$out_buffer ne "NULL"} {
            reconnect [$out_buffer findITerm A] $previous
        } else {
            $scan_out disconnect
            $scan_out connect $previous
        }
        puts "stitch: chain $chain on $domain, [llength $ordered] flops"
    }
}

# Remove tie cells that drive nothing now
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net NULL
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} { set net [$pin getNet] }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        puts "stitch: removed the idle tie cell [$inst getName]"
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
}
