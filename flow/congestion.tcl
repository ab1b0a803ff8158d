# Azulite-HLE congestion picture

source flow/settings.tcl
set def_file $::env(PICTURE_DEF)
set png_file $::env(PICTURE_PNG)

# Read the seven-layer kit and the globally routed layout
read_lef [file join $kit_dir asap7_tech_m7.lef]
foreach vt {L SL} {
    read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_lef [file join $platform_dir lef $macro.lef]
}
read_def $def_file

# Draw the estimated routing demand over the cells, with its scale
# The picture tool has no view of the router's own grid, so it draws the wire density that the placement implies.
gui::set_heatmap RUDY ShowLegend 1
save_image -resolution 0.25 -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] \
    -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Clock false} $png_file
puts "picture: wrote $png_file"
