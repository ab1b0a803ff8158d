# Static IR drop with the specification's memory power

source flow/settings.tcl
set_thread_count $thread_count
source scripts/check_common.tcl

set database $::env(IR_DB)
set inputs $::env(IR_INPUTS)
set work_dir $::env(IR_DIR)
foreach input [list $database $inputs [file join $kit_dir setRC.tcl]] {
    if {![file readable $input]} { give_up "$input is missing" }
}

# The power analysis runs at the typical corner, 0.7 V
set supply 0.7
set limit_pct 3.0
set source_size 0.544

# Read the routed design, the feed points and the powers
puts "ir: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set ir_sources [dict create]
source $inputs

# Set each layer's sheet resistance and each cut's resistance from the kit's RC table
# The table gives kilohms per micron of a least-width wire and kilohms per cut.
set rc_table [open [file join $kit_dir setRC.tcl]]
set layers_set 0
foreach line [split [read $rc_table] \n] {
    if {[regexp {^set_layer_rc -layer (M\d) -resistance (\S+)} $line -> name value]} {
        set layer [$tech findLayer $name]
        set ohms [expr {$value * 1000.0 * [$layer getWidth] / [$tech getDbUnitsPerMicron]}]
        $layer setResistance $ohms
        incr layers_set
    } elseif {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> name value]} {
        [$tech findLayer $name] setResistance [expr {$value * 1000.0}]
        incr layers_set
    }
}
close $rc_table
if {$layers_set != 13} { give_up "the RC table set $layers_set of 13 layers and cuts" }

# Give every instance its power
set given 0
foreach {name watts} $ir_powers {
    if {[$block findInst $name] eq "NULL"} { give_up "no instance $name in the layout" }
    set_pdnsim_inst_power -inst $name -power $watts
    incr given
}
puts "ir: $given instance powers set"

# Solve each rail from its feed points and take the worst pin
file mkdir $work_dir
foreach {net_name volts} [list VDD $supply VSS 0.0] {
    set vsrc [file join $work_dir $net_name.vsrc]
    set stream [open $vsrc w]
    foreach point [dict get $ir_sources $net_name] {
        lassign $point layer x y
        puts $stream "$x, $y, $source_size, $volts"
    }
    close $stream
    set_pdnsim_net_voltage -net $net_name -voltage $volts
    set voltages [file join $work_dir $net_name.voltage.csv]
    analyze_power_grid -net $net_name -vsrc $vsrc -voltage_file $voltages

    set stream [open $voltages]
    gets $stream
    set worst 0.0
    set worst_pin ""
    set pins 0
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        set drop [expr {abs([lindex $fields end] - $volts)}]
        incr pins
        if {$drop > $worst} {
            set worst $drop
            set worst_pin "[lindex $fields 0] ([lindex $fields 3], [lindex $fields 4])"
        }
    }
    close $stream
    if {$pins == 0} { give_up "no pin voltages for $net_name" }
    puts [format "ir: %s worst %.1f mV at %s over %d pins" $net_name [expr {1000 * $worst}] $worst_pin $pins]
    set drop_pct [expr {100.0 * $worst / $supply}]
    report ir_drop_${net_name}_pct [format %.2f $drop_pct] $limit_pct [expr {$drop_pct <= $limit_pct}]
}

exit [expr {$failures ? 1 : 0}]
