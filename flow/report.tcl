# ==========================================================================
# report.tcl: placed layout and cell density pictures
# ==========================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram7_128x64 fakeram_256x128 fakeram7_64x256} {
    read_lef $platform/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

set picture_dir $::env(PICTURE_DIR)
set resolution 0.1
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}

# Placed cells and macros, without the power grid
save_image -resolution $resolution \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    $picture_dir/layout.png

# Cell density in bins of about 5 um
gui::set_heatmap Placement GridX 5
gui::set_heatmap Placement GridY 5
gui::set_heatmap Placement ShowLegend 1
save_image -resolution $resolution \
    -display_option {{Heat Maps/Placement Density} true} \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    $picture_dir/density.png
