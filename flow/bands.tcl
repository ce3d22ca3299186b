# ==========================================================================
# bands.tcl: floorplan bands and their cell density
# ==========================================================================

# Halo around each SRAM and the strip of logic beside the pins of the index
# table and the weight buffers, in microns
set ::band_halo      2.0
set ::band_pin_apron 8.0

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
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set index   [band_macros $block fakeram_256x128]
    set banks   [band_macros $block fakeram_256x64]
    set weights [band_macros $block fakeram7_64x256]
    if {[llength $index] != 1 || [llength $banks] != 4 || [llength $weights] != 2} {
        error "bands: expected 1 index table, 4 feature banks and 2 weight buffers"
    }

    set index_low  [expr {double([[[lindex $index 0] getBBox] xMin]) / $dbu}]
    set bank_low   [expr {[tcl::mathfunc::min {*}[lmap inst $banks { [$inst getBBox] xMin }]] / double($dbu)}]
    set bank_high  [expr {[tcl::mathfunc::max {*}[lmap inst $banks { [$inst getBBox] xMax }]] / double($dbu)}]
    set weight_low [expr {[tcl::mathfunc::min {*}[lmap inst $weights { [$inst getBBox] xMin }]] / double($dbu)}]
    set die_low    [expr {double([$die xMin]) / $dbu}]
    set die_high   [expr {double([$die xMax]) / $dbu}]

    set halo  $::band_halo
    set apron $::band_pin_apron
    return [list \
        [list stream  $die_low                             [expr {$index_low - $halo}]] \
        [list index   [expr {$index_low - $halo}]          [expr {$bank_low - $halo}]] \
        [list feature [expr {$bank_low - $halo}]           [expr {$bank_high + $halo}]] \
        [list mac     [expr {$bank_high + $halo}]          [expr {$weight_low - $halo - $apron}]] \
        [list weight  [expr {$weight_low - $halo - $apron}] $die_high]]
}

# Overlap in microns of [a_low, a_high] and [b_low, b_high]
proc band_overlap {a_low a_high b_low b_high} {
    expr {max(0.0, min($a_high, $b_high) - max($a_low, $b_low))}
}

# Per band {name x_low x_high cell_area row_area density}: standard cells,
# taps included, over the row area of the band
proc band_densities {block} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set result {}
    foreach band [band_edges $block] {
        lassign $band name low high
        set row_area 0.0
        foreach row [$block getRows] {
            set box [$row getBBox]
            set width [band_overlap $low $high [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
            set row_area [expr {$row_area + $width * ([$box yMax] - [$box yMin]) / $dbu}]
        }
        set cell_area 0.0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
                continue
            }
            set box [$inst getBBox]
            set width [band_overlap $low $high [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
            set cell_area [expr {$cell_area + $width * ([$box yMax] - [$box yMin]) / $dbu}]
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
