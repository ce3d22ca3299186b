# ==========================================================================
# study_picture.tcl: global route congestion of the placed layout
# ==========================================================================

source [file join [file dirname [info script]] .. scripts read_layout.tcl]
read_layout $::env(PICTURE_DEF)
set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] bands.tcl]

set picture_dir $::env(PICTURE_DIR)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -allow_congestion

# --------------------------------------------------------------------------
# Map
# --------------------------------------------------------------------------

# The map is drawn from the dump by congestion_picture.py, because the
# viewer writes no image while its window is open.
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $picture_dir/congestion.csv

# --------------------------------------------------------------------------
# Congestion by region
# --------------------------------------------------------------------------

# Usage of the routing resources in the bins of each region, in percent:
# the west edge beside the pins, the bank channel of vdec, each band. The
# feature band of vdec_small is its bank strip.
set die_top [expr {[[$block getDieArea] yMax] / $dbu}]
set regions [list [list west_edge 0.0 10.0 [list [list 0.0 0.0 10.0 $die_top]]]]
if {$::block_name ne "vdec_small"} {
    set banks [band_macros $block $::feature_bank]
    set channel_low  [expr {[tcl::mathfunc::min {*}[lmap inst $banks { [$inst getBBox] xMax }]] / $dbu}]
    set channel_high [expr {[tcl::mathfunc::max {*}[lmap inst $banks { [$inst getBBox] xMin }]] / $dbu}]
    lappend regions [list channel $channel_low $channel_high [list [list $channel_low 0.0 $channel_high $die_top]]]
}
lappend regions {*}[band_regions $block]

# Bins over a macro are left out, since its obstructions fill them.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                                 [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
}
proc over_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

set file [open $picture_dir/congestion.csv]
set header [split [gets $file] ,]
set values {}
while {[gets $file line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    if {![over_macro [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]} {
        lappend values [list $x0 $y0 $x1 $y1 $value]
    }
}
close $file

puts [format "\n%-10s %8s %8s %6s %8s %8s %8s" region x_low x_high bins mean max over_90]
foreach region $regions {
    lassign $region name low high boxes
    set sum 0.0
    set count 0
    set worst 0.0
    set over 0
    foreach bin $values {
        lassign $bin x0 y0 x1 y1 value
        set x [expr {($x0 + $x1) / 2.0}]
        set y [expr {($y0 + $y1) / 2.0}]
        set inside 0
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
                set inside 1
            }
        }
        if {!$inside} {
            continue
        }
        set sum [expr {$sum + $value}]
        incr count
        set worst [expr {max($worst, $value)}]
        if {$value > 90.0} {
            incr over
        }
    }
    if {$count > 0} {
        puts [format "%-10s %8.2f %8.2f %6d %7.1f%% %7.1f%% %8d" $name $low $high $count [expr {$sum / $count}] $worst $over]
    }
}
