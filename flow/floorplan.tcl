# ==========================================================================
# floorplan.tcl: outline, macros, pins and power grid
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] bands.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# Every DFFHQN is counted at the area of the SDFH of the same drive, which
# replaces it after this stage.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set utilization 0.56
set aspect      1.5
set row_height  0.27
set site_width  0.054

# The outline was set at RTL freeze from 5,164.9 um2 of cells (scan
# flip-flops counted) and 7,325.6 um2 of macros at 56% utilization, with an
# even row count so that the width is a whole number of sites at exactly
# 1.5:1. It never grows: a netlist that no longer fits stops here.
set rows       452
set sites      3390
set die_width  [expr {$sites * $site_width}]
set die_height [expr {$rows * $row_height}]

set fitted_rows [expr {2 * round(sqrt(($cell_area + $macro_area) / $utilization / $aspect) / $row_height / 2)}]
if {$fitted_rows > $rows} {
    error [format "netlist needs %d rows at %.0f%% utilization, the frozen outline has %d" \
               $fitted_rows [expr {100 * $utilization}] $rows]
}

puts [format "Outline: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, utilization %.1f%%" \
          $cell_area $macro_area $die_width $die_height \
          [expr {100 * ($cell_area + $macro_area) / ($die_width * $die_height)}]]

# Macros abut the die edge, so the core has no margin.
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# --------------------------------------------------------------------------
# Macro bands, west to east
# --------------------------------------------------------------------------

proc place_sram {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# place_macro moves a macro by up to half an M4 pitch to put its pins on the
# tracks, so the upper macro of a pair starts one pitch above the lower one.
proc place_pair {lower upper x middle lower_orientation upper_orientation} {
    place_sram $lower $x [expr {$middle - [height_of $lower]}] $lower_orientation
    set dbu [[[$lower getMaster] getLib] getDbUnitsPerMicron]
    set top [expr {double([[$lower getBBox] yMax]) / $dbu}]
    place_sram $upper $x [expr {$top + 0.048}] $upper_orientation
}

proc width_of {inst} {
    set master [$inst getMaster]
    expr {double([$master getWidth]) / [[$master getLib] getDbUnitsPerMicron]}
}

proc height_of {inst} {
    set master [$inst getMaster]
    expr {double([$master getHeight]) / [[$master getLib] getDbUnitsPerMicron]}
}

set index_table    [band_macros $block fakeram_256x128]
set feature_banks  [band_macros $block fakeram_256x64]
set weight_buffers [band_macros $block fakeram7_64x256]
if {[llength $index_table] != 1 || [llength $feature_banks] != 4 || [llength $weight_buffers] != 2} {
    error "expected 1 index table, 4 feature banks and 2 weight buffers"
}

set halo         $::band_halo
set pin_apron    $::band_pin_apron
set stream_band  10.0
set bank_channel 20.0
set middle       [expr {$die_height / 2}]

# Index table on the south edge, pins east towards the sequencer
set index_x [expr {$stream_band + $halo}]
place_sram $index_table $index_x 0 MY

# Feature banks: two facing columns, each pair's read data at its centre
set bank_width [width_of [lindex $feature_banks 0]]
set west_x [expr {$index_x + [width_of $index_table] + $halo + $pin_apron + $halo}]
set east_x [expr {$west_x + $bank_width + $bank_channel}]
lassign $feature_banks bank0 bank1 bank2 bank3
place_pair $bank0 $bank1 $west_x $middle R180 MY
place_pair $bank2 $bank3 $east_x $middle MX   R0

# Weight buffers on the east edge, pins west, read data at mid-height
set weight_x [expr {$die_width - [width_of [lindex $weight_buffers 0]]}]
lassign $weight_buffers weight0 weight1
place_pair $weight0 $weight1 $weight_x $middle MX R0

foreach inst [concat $index_table $feature_banks $weight_buffers] {
    set box [$inst getBBox]
    puts [format "Macro %-40s %-16s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
              [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}

# --------------------------------------------------------------------------
# SRAM pin aprons
# --------------------------------------------------------------------------

# The registers that launch into one SRAM alone (its write address, enable
# and data copies) are held to a strip beside its pins, so that their wires
# and hold buffers are the same in every run. A register that also feeds
# other logic than the SRAM (its own enable loop aside) stays free.
proc sram_launch_registers {sram} {
    set macro_master [get_property $sram ref_name]
    set registers {}
    set pins [get_pins -of_objects $sram -filter "direction == input"]
    foreach cell [get_fanin -to $pins -startpoints_only -only_cells] {
        if {![get_property $cell is_sequential] || [get_property $cell ref_name] eq $macro_master
            || [string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        set ends {}
        foreach end [get_fanout -from $outputs -endpoints_only -only_cells] {
            if {[get_full_name $end] ne [get_full_name $cell]} {
                lappend ends [get_full_name $end]
            }
        }
        if {$ends eq [list [get_full_name $sram]]} {
            lappend registers $cell
        }
    }
    return $registers
}

# Side of the macro that holds its signal pins, from their mean position
proc pin_side {inst} {
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
                incr count
            }
        }
    }
    set master [$inst getMaster]
    set middle [expr {[$master getWidth] / 2.0}]
    set west [expr {$sum / $count < $middle}]
    if {[$inst getOrient] in {MY R180}} {
        set west [expr {!$west}]
    }
    return [expr {$west ? "west" : "east"}]
}

set apron_faults 0
foreach inst [concat $index_table $feature_banks $weight_buffers] {
    set name  [$inst getName]
    set box   [$inst getBBox]
    set side  [pin_side $inst]
    if {$side eq "west"} {
        set x_high [expr {double([$box xMin]) / $dbu - $halo}]
        set x_low  [expr {$x_high - $pin_apron}]
    } else {
        set x_low  [expr {double([$box xMax]) / $dbu + $halo}]
        set x_high [expr {$x_low + $pin_apron}]
    }
    set y_low  [expr {double([$box yMin]) / $dbu}]
    set y_high [expr {double([$box yMax]) / $dbu}]

    set registers [sram_launch_registers [get_cells $name]]
    if {[llength $registers] == 0} {
        puts "Apron $name: no register launches into this macro alone"
        incr apron_faults
        continue
    }
    set region [odb::dbRegion_create $block "apron_[string map {. _} $name]"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
        [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]
    set group [odb::dbGroup_create $region "apron_[string map {. _} $name]"]
    foreach cell $registers {
        $group addInst [$block findInst [get_full_name $cell]]
    }
    puts [format "Apron %-24s %-4s x %7.2f to %7.2f, y %7.2f to %7.2f, %d registers" \
              $name $side $x_low $x_high $y_low $y_high [llength $registers]]
}
if {$apron_faults > 0} {
    error "floorplan: $apron_faults SRAMs without launch registers"
}

# --------------------------------------------------------------------------
# Rows and taps
# --------------------------------------------------------------------------

# The halo is made by cutting the rows around each macro, and a blockage
# keeps global placement out of it too.
foreach inst [concat $index_table $feature_banks $weight_buffers] {
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {max(0.0, double([$box xMin]) / $dbu - $halo)}] \
        [expr {max(0.0, double([$box yMin]) / $dbu - $halo)}] \
        [expr {min($die_width,  double([$box xMax]) / $dbu + $halo)}] \
        [expr {min($die_height, double([$box yMax]) / $dbu + $halo)}]]
}

# The taps stand 50 um apart in each row and are staggered by 25 um from
# row to row, so each cell is within 25 um of a tap along both of its wells,
# inside the 30 um rule.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -distance 25 -halo_width_x $halo -halo_width_y $halo

# --------------------------------------------------------------------------
# SRAM clock gates
# --------------------------------------------------------------------------

# The cell that drives an SRAM's clock pin is the gate of its wrapper.
proc clock_gate_of {sram} {
    set net [[$sram findITerm clk] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    error "floorplan: nothing drives the clock pin of [$sram getName]"
}

# Free sites of a row span, left of the macro going west or right of it
# going east, are tried in turn from the halo's edge outwards.
proc place_beside_clock_pin {gate sram side} {
    global block dbu halo
    set pin_box  [[$sram findITerm clk] getBBox]
    set pin_y    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set box      [$sram getBBox]
    set width    [[$gate getMaster] getWidth]
    set edge     [expr {$side eq "west" ? [$box xMin] - round($halo * $dbu) : [$box xMax] + round($halo * $dbu)}]

    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && $inst ne $sram} {
            set other [$inst getBBox]
            if {[$other yMin] <= $pin_y && $pin_y < [$other yMax]} {
                lappend taken [list [$other xMin] [$other xMax]]
            }
        }
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {$pin_y < [$row_box yMin] || $pin_y >= [$row_box yMax]} {
            continue
        }
        set site [[$row getSite] getWidth]
        for {set step 0} {$step < 40} {incr step} {
            if {$side eq "west"} {
                set x [expr {$edge - $width - $step * $site}]
            } else {
                set x [expr {$edge + $step * $site}]
            }
            set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}]
            if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
                continue
            }
            set free 1
            foreach span $taken {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                $gate setOrient [$row getOrient]
                $gate setLocation $x [$row_box yMin]
                $gate setPlacementStatus FIRM
                return [list [expr {double($x) / $dbu}] [expr {double([$row_box yMin]) / $dbu}]]
            }
        }
    }
    error "floorplan: no free site beside the clock pin of [$sram getName]"
}

foreach sram [concat $index_table $feature_banks $weight_buffers] {
    set gate [clock_gate_of $sram]
    lassign [place_beside_clock_pin $gate $sram [pin_side $sram]] x y
    puts [format "Clock gate %-34s at %7.2f %7.2f beside %s" [$gate getName] $x $y [$sram getName]]
}

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and core straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16  -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32  -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 21.6  -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 21.6  -offset 4.0

# Cut pitches keep the V6 and V8 arrays at the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins on M4, joined by straps across each macro. The core
# straps run 1 um into the 2 um halo, so the rails of the row next to a
# macro still meet a strap.
define_pdn_grid -macro -name sram -cells $sram_masters -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid sram -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078

pdngen

# Supply pins on M9 only; the grid also meets the die edge on lower layers.
foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
        set kept {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M9"} {
                    lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            odb::dbBPin_destroy $bpin
        }
        foreach shape $kept {
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin {*}$shape
            $bpin setPlacementStatus FIRM
        }
    }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# --------------------------------------------------------------------------
# Pins by edge
# --------------------------------------------------------------------------

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

# The AHB pins stay over the index column, where the slave and the
# registers sit above the index table.
set index_column_end [format %.3f [expr {$west_x - $halo}]]
set_io_pin_constraint -region left:*   -pin_names [port_names {ld_* res_* core_clk core_rst_n}]
set_io_pin_constraint -region top:0-$index_column_end -pin_names [port_names {ahb_* irq fab_clk fab_rst_n}]
set_io_pin_constraint -region bottom:* -pin_names [port_names {scan_*}]

# No pins where the index table sits on the south edge
set index_box [$index_table getBBox]
set keep_out [format "bottom:%.3f-%.3f" \
                  [expr {double([$index_box xMin]) / $dbu - $halo}] \
                  [expr {double([$index_box xMax]) / $dbu + $halo}]]
# The top M6 straps lie within 0.1 um of the die's edge, so an M7 pin over
# the end of an M7 strap has no way down. Pins keep clear of those straps.
set exclusions [list -exclude $keep_out]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
                lappend exclusions -exclude [format "top:%.3f-%.3f" \
                    [expr {double([$wire xMin]) / $dbu - 0.2}] [expr {double([$wire xMax]) / $dbu + 0.2}]]
            }
        }
    }
}
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2.0 {*}$exclusions

write_db  $stage_out
write_def [file rootname $stage_out].def
