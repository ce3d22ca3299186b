# ==========================================================================
# final_picture.tcl: picture of the routed layout
# ==========================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
    read_lef $platform/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# Signal and clock wires over the cells, without the power grid
set resolution 0.08
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    $::env(PICTURE_FILE)
