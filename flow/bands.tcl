# ==========================================================================
# bands.tcl: floorplan bands and their cell density
# ==========================================================================

source [file join [file dirname [info script]] outline.tcl]

# Halo around each SRAM and the strip of logic beside the pins of the index
# table and the weight buffers, in microns
set ::band_halo      2.0
set ::band_pin_apron 8.0

# Stream band west of the index table and the channel between the bank
# columns, in microns
set ::band_stream  4.0
set ::band_channel 20.0

# Instances of one SRAM, in the order of their names
proc band_macros {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

# Bands west to east as {name x_low x_high} in microns, from the SRAMs
proc band_edges {block} {
    lmap band [band_regions $block] { lrange $band 0 2 }
}

# Edges in microns of the die and of the SRAM columns
proc band_edges_of_macros {block} {
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set index   [band_macros $block fakeram_256x128]
    set banks   [band_macros $block $::feature_bank]
    set weights [band_macros $block fakeram7_64x256]
    if {[llength $index] != 1 || [llength $banks] != 4 || [llength $weights] != 2} {
        error "bands: expected 1 index table, 4 feature banks and 2 weight buffers"
    }
    dict create \
        index_low  [expr {double([[[lindex $index 0] getBBox] xMin]) / $dbu}] \
        index_top  [expr {double([[[lindex $index 0] getBBox] yMax]) / $dbu}] \
        bank_low   [expr {[tcl::mathfunc::min {*}[lmap inst $banks { [$inst getBBox] xMin }]] / double($dbu)}] \
        bank_high  [expr {[tcl::mathfunc::max {*}[lmap inst $banks { [$inst getBBox] xMax }]] / double($dbu)}] \
        bank_top   [expr {[tcl::mathfunc::max {*}[lmap inst $banks { [$inst getBBox] yMax }]] / double($dbu)}] \
        weight_low [expr {[tcl::mathfunc::min {*}[lmap inst $weights { [$inst getBBox] xMin }]] / double($dbu)}] \
        die_low    [expr {double([$die xMin]) / $dbu}] \
        die_high   [expr {double([$die xMax]) / $dbu}] \
        die_bottom [expr {double([$die yMin]) / $dbu}] \
        die_top    [expr {double([$die yMax]) / $dbu}]
}

# Bands west to east as {name x_low x_high boxes}, each box {x0 y0 x1 y1}
# in microns. The stream band is the rows west of the index table and its
# halo. Above the table the rows run on from the west edge, and their
# strip west of the index column belongs to the index band.
proc band_regions {block} {
    if {$::block_name eq "vdec_small"} {
        return [small_band_regions $block]
    }
    set edges [band_edges_of_macros $block]
    dict with edges {}

    set halo  $::band_halo
    set apron $::band_pin_apron
    set stream_high [expr {$index_low - $halo}]
    set stream_top  [expr {$index_top + $halo}]
    set index_high  [expr {$bank_low - $halo}]
    set mac_high    [expr {$weight_low - $halo - $apron}]
    return [list \
        [list stream  $die_low     $stream_high [list [list $die_low $die_bottom $stream_high $stream_top]]] \
        [list index   $stream_high $index_high  [list [list $stream_high $die_bottom $index_high $die_top] \
                                                      [list $die_low $stream_top $stream_high $die_top]]] \
        [list feature $index_high  [expr {$bank_high + $halo}] \
                                   [list [list $index_high $die_bottom [expr {$bank_high + $halo}] $die_top]]] \
        [list mac     [expr {$bank_high + $halo}] $mac_high \
                                   [list [list [expr {$bank_high + $halo}] $die_bottom $mac_high $die_top]]] \
        [list weight  $mac_high    $die_high    [list [list $mac_high $die_bottom $die_high $die_top]]]]
}

# Areas of vdec_small, whose four banks stand in one column with pins east
# and leave rows above the stack. The rows above the index table and the
# bank stack form the north-west area, which holds the AHB-Lite slave, the
# registers and the load unit. The feature band is the bank column with its
# apron strip, up to the top of the stack.
proc small_band_regions {block} {
    set edges [band_edges_of_macros $block]
    dict with edges {}

    set halo  $::band_halo
    set apron $::band_pin_apron
    set stream_high  [expr {$index_low - $halo}]
    set stream_top   [expr {$index_top + $halo}]
    set index_high   [expr {$bank_low - $halo}]
    set feature_high [expr {$bank_high + $halo + $apron}]
    set feature_top  [expr {$bank_top + $halo}]
    set mac_high     [expr {$weight_low - $halo - $apron}]
    return [list \
        [list stream    $die_low      $stream_high  [list [list $die_low $die_bottom $stream_high $stream_top]]] \
        [list northwest $die_low      $feature_high [list [list $die_low $stream_top $index_high $die_top] \
                                                         [list $index_high $feature_top $feature_high $die_top]]] \
        [list index     $stream_high  $index_high   [list [list $stream_high $die_bottom $index_high $stream_top]]] \
        [list feature   $index_high   $feature_high [list [list $index_high $die_bottom $feature_high $feature_top]]] \
        [list mac       $feature_high $mac_high     [list [list $feature_high $die_bottom $mac_high $die_top]]] \
        [list weight    $mac_high     $die_high     [list [list $mac_high $die_bottom $die_high $die_top]]]]
}

# SRAM pin aprons as boxes {x0 y0 x1 y1} in microns, from their regions
proc band_aprons {block} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach region [$block getRegions] {
        if {![string match apron_* [$region getName]]} {
            continue
        }
        foreach box [$region getBoundaries] {
            lappend boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                               [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
        }
    }
    return $boxes
}

# Overlap in microns of [a_low, a_high] and [b_low, b_high]
proc band_overlap {a_low a_high b_low b_high} {
    expr {max(0.0, min($a_high, $b_high) - max($a_low, $b_low))}
}

# Common box of two boxes, empty when they do not overlap
proc box_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set x0 [expr {max($ax0, $bx0)}]
    set y0 [expr {max($ay0, $by0)}]
    list $x0 $y0 [expr {max($x0, min($ax1, $bx1))}] [expr {max($y0, min($ay1, $by1))}]
}

# Area in um2 that the box x0 y0 x1 y1 shares with the boxes of a band
proc band_share {boxes x0 y0 x1 y1} {
    set area 0.0
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set area [expr {$area + [band_overlap $x0 $x1 $bx0 $bx1] * [band_overlap $y0 $y1 $by0 $by1]}]
    }
    return $area
}

# Per band {name x_low x_high cell_area row_area density}: standard cells,
# taps included, over the row area of the band. The cells are those placed
# in the block, or the boxes {x0 y0 x1 y1} in microns given.
proc band_densities {block {cell_boxes {}}} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    if {[llength $cell_boxes] == 0} {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
                continue
            }
            set box [$inst getBBox]
            lappend cell_boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                                    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
        }
    }
    # In vdec_small the apron rows hold only their members, so each area
    # is counted without them, cells and rows alike.
    set aprons [expr {$::block_name eq "vdec_small" ? [band_aprons $block] : {}}]
    set result {}
    foreach band [band_regions $block] {
        lassign $band name low high boxes
        set row_area 0.0
        foreach row [$block getRows] {
            set box [$row getBBox]
            set row_box [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                             [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
            set row_area [expr {$row_area + [band_share $boxes {*}$row_box]}]
            foreach apron $aprons {
                set row_area [expr {$row_area - [band_share $boxes {*}[box_overlap $row_box $apron]]}]
            }
        }
        set cell_area 0.0
        foreach box $cell_boxes {
            set cell_area [expr {$cell_area + [band_share $boxes {*}$box]}]
            foreach apron $aprons {
                set cell_area [expr {$cell_area - [band_share $boxes {*}[box_overlap $box $apron]]}]
            }
        }
        set density [expr {$row_area > 0 ? $cell_area / $row_area : 0.0}]
        lappend result [list $name $low $high $cell_area $row_area $density]
    }
    return $result
}

proc report_band_densities {block} {
    puts [format "%-8s %9s %9s %11s %11s %8s" band x_low x_high cells_um2 rows_um2 density]
    foreach band [band_densities $block] {
        lassign $band name low high cells rows density
        puts [format "%-8s %9.2f %9.2f %11.1f %11.1f %7.1f%%" $name $low $high $cells $rows [expr {100 * $density}]]
    }
}
