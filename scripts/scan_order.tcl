# Scan chain order

source flow/settings.tcl
set_thread_count $thread_count
source scripts/scan_trace.tcl
source scripts/check_common.tcl

# Read the database
set database $::env(SCAN_DB)
set order_file $::env(SCAN_ORDER)
puts "scan_order: reading $database"
read_db $database
set block [ord::get_db_block]

# Write each chain's flops in shift order, with their polarity against scan_in
file mkdir [file dirname $order_file]
set order [open $order_file w]
set lengths {}
set mixed 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [trace_chain $block $chain] flops parities end_port problem out_parity latches
    if {$problem ne ""} {
        puts "scan_order: ERROR chain $chain $problem"
        exit 2
    }
    puts $order "chain $chain [llength $flops] $out_parity $end_port"
    foreach flop $flops parity $parities {
        puts $order "flop $chain $parity [instance_name $flop]"
    }
    lappend lengths [llength $flops]

    # Trace each flop's clock pin to its clock port
    set clocks [lsort -unique [lmap flop $flops { clock_port [$flop findITerm CLK] }]]
    if {[llength $clocks] > 1} {
        puts "scan_order: chain $chain is clocked from [join $clocks {, }]"
        incr mixed
    }
    puts "scan_order: chain $chain on [join $clocks {, }], [llength $flops] flops and $latches lock-up latches to $end_port"
}
close $order
puts "scan_order: wrote $order_file"

# Hold the longest chain to its limit, and every chain to one clock
set longest [tcl::mathfunc::max {*}$lengths]
report scan_chain_longest $longest $scan_chain_limit [expr {$longest <= $scan_chain_limit}]
report chains_across_domains $mixed 0 [expr {$mixed == 0}]

# Write the netlist of the same database
write_verilog $::env(SCAN_NETLIST)
puts "scan_order: wrote $::env(SCAN_NETLIST)"

# Verdict
if {$failures} {
    puts "scan_order: $failures figures fail"
    exit 1
}
