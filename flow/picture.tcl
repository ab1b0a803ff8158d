# Azulite-HLE layout picture

source flow/settings.tcl
set def_file $::env(PICTURE_DEF)
set png_file $::env(PICTURE_PNG)

# Read the seven-layer kit and the layout
read_lef [file join $kit_dir asap7_tech_m7.lef]
foreach vt {L SL} {
    read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_lef [file join $platform_dir lef $macro.lef]
}
read_def $def_file

# Draw the layout, at 0.25 um a pixel unless told otherwise
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $png_file
puts "picture: wrote $png_file"
