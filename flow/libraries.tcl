# Azulite-HLE timing libraries

# Read the slow corner, LVT and SLVT, then the memories' typical views
set lib_dir [file join $platform_dir lib NLDM]
foreach vt {LVT SLVT} {
    foreach part [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                      SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
        read_liberty [file join $lib_dir asap7sc7p5t_$part]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_liberty [file join $lib_dir $macro.lib]
}

# Set wire resistance and capacitance of the seven-layer stack
source [file join $kit_dir setRC.tcl]
set_wire_rc -clock -layer M5
