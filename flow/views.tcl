# Azulite-HLE timing view of one corner

source flow/settings.tcl
set_thread_count $thread_count
set corner $::env(VIEW_CORNER)
set stage_dir [file join $build_dir views]
file mkdir $stage_dir

# Read the final design with this corner alone
# With several corners loaded, a view takes the slow clock-to-output at the fast corner too.
puts "views: reading the final design for the $corner corner"
read_db [file join $build_dir final $design.odb]
set tag [dict get {slow SS typical TT fast FF} $corner]
set lib_dir [file join $platform_dir lib NLDM]
foreach vt {LVT SLVT} {
    foreach part [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                      OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                      SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
        read_liberty [file join $lib_dir asap7sc7p5t_$part]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_liberty [file join $lib_dir $macro.lib]
}
read_spef [file join $build_dir final $design.$corner.spef]

# Write a functional-mode copy of the constraints without the input driving cells
# A driving cell would be counted into every arc of the view, the clock port's too, and the chip
# gives the real drivers itself.
set source_sdc [open [file join [file dirname $flow_sdc] azulite_hle.common.sdc]]
set view_sdc_file [file join $stage_dir $design.$corner.view.sdc]
set view_sdc [open $view_sdc_file w]
puts $view_sdc "set hle_mode func"
foreach line [split [read $source_sdc] \n] {
    if {[string match "set_driving_cell *" $line]} continue
    puts $view_sdc $line
}
close $source_sdc
close $view_sdc
set ::clock_tree_built 1
read_sdc $view_sdc_file

# Write the timing view
write_timing_model -library_name ${design}_$corner [file join $stage_dir ${design}_$corner.lib]
report_worst_slack -max
report_worst_slack -min
puts "views: wrote [file join $stage_dir ${design}_$corner.lib]"
