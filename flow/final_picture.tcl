# ==========================================================================
# final_picture.tcl: picture of the routed layout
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

# Signal and clock wires over the cells, without the power grid, the die
# area alone
set resolution 0.08
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set area  [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
save_image -resolution $resolution -area $area \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    $::env(PICTURE_FILE)
