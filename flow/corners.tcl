# Azulite-HLE timing corners

# Name the slow corner for setup and the fast one for hold, unless a report names its own
# The memories have a typical view only, so the same file serves every corner.
if {![info exists timing_corners]} {
    set timing_corners {slow SS fast FF}
}
define_corners {*}[dict keys $timing_corners]
set lib_dir [file join $platform_dir lib NLDM]
foreach {corner tag} $timing_corners {
    foreach vt {LVT SLVT} {
        foreach part [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                          OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                          SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
            read_liberty -corner $corner [file join $lib_dir asap7sc7p5t_$part]
        }
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
        read_liberty -corner $corner [file join $lib_dir $macro.lib]
    }
}

# Set wire resistance and capacitance of the seven-layer stack
source [file join $kit_dir setRC.tcl]
set_wire_rc -clock -layer M5
