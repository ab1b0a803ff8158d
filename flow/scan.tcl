# Azulite-HLE scan flop swap

source flow/settings.tcl
set_thread_count $thread_count
set stage_dir [file join $build_dir scan]
file mkdir $stage_dir

# Read the power grid
puts "scan: reading the power grid"
read_db [file join $build_dir pdn $design.odb]
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every DFFHQN but the synchronizers' for its SDFH twin under the same name, on the same CLK, D and QN nets
# odb swaps masters only between cells with the same pins, so each flop is made anew.
# SI loops back to the flop's own QN until the chains are stitched after global placement,
# which costs no cell and no wire outside the flop.
set flops {}
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF} $master_name]} continue
    set name [string map {\\ {}} [$inst getName]]
    set synchronizer 0
    foreach pattern $synchronizer_flops {
        if {[string match $pattern $name]} { set synchronizer 1 }
    }
    if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} $master_name] && !$synchronizer} {
        lappend flops $inst
    } else {
        lappend kept $master_name
    }
}
foreach inst $flops {
    regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect [dict get $nets QN]
}
puts "scan: swapped [llength $flops] flops to SDFH"

# Report flops that stay as they are
foreach master_name [lsort -unique $kept] {
    puts "scan: [llength [lsearch -all $kept $master_name]] $master_name stay unscanned"
}

# Connect the new pins' supplies and save
global_connect
write_db [file join $stage_dir $design.odb]
write_def [file join $stage_dir $design.def]
puts "scan: done"
