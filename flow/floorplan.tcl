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

source [file join [file dirname [info script]] outline.tcl]
set utilization $::outline_utilization
set aspect      $::outline_aspect
set row_height  $::outline_row_height
set site_width  $::outline_site_width

# The outline never grows: a netlist that no longer fits it at the
# utilization of its derivation stops here.
set rows       $::outline_rows
set sites      $::outline_sites
set die_width  [expr {$sites * $site_width}]
set die_height [expr {$rows * $row_height}]

set filled_area [expr {$cell_area + $::outline_spare_area + $macro_area}]
set fitted_rows [expr {2 * round(sqrt($filled_area / $utilization / $aspect) / $row_height / 2)}]
if {$fitted_rows > $rows} {
    error [format "netlist needs %d rows at %.0f%% utilization, the outline has %d" \
               $fitted_rows [expr {100 * $utilization}] $rows]
}

puts [format "Outline: cells %.1f um2, spares %.1f um2, macros %.1f um2, die %.3f x %.3f um, utilization %.1f%%" \
          $cell_area $::outline_spare_area $macro_area $die_width $die_height \
          [expr {100 * $filled_area / ($die_width * $die_height)}]]

# The cells' rails, wells and implants reach 22 nm past their row, so the
# rows stop one row short of the north and south edges and every shape
# stays inside the outline. The macros still abut the die edge.
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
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
set feature_banks  [band_macros $block $::feature_bank]
set weight_buffers [band_macros $block fakeram7_64x256]
if {[llength $index_table] != 1 || [llength $feature_banks] != 4 || [llength $weight_buffers] != 2} {
    error "expected 1 index table, 4 feature banks and 2 weight buffers"
}

set halo         $::band_halo
set pin_apron    $::band_pin_apron
set stream_band  $::band_stream
set bank_channel $::band_channel
set middle       [expr {$die_height / 2}]

# Index table on the south edge of the core, pins east towards the sequencer
set index_x [expr {$stream_band + $halo}]
place_sram $index_table $index_x $row_height MY

# Feature banks of vdec: two facing columns, each pair's read data at its
# centre. The small banks of vdec_small stand in one column, pins east, two
# pairs stacked from the core's south edge with two halos between them.
set bank_width [width_of [lindex $feature_banks 0]]
set west_x [expr {$index_x + [width_of $index_table] + $halo + $pin_apron + $halo}]
lassign $feature_banks bank0 bank1 bank2 bank3
if {$::block_name eq "vdec_small"} {
    set bank_height [height_of $bank0]
    place_pair $bank0 $bank1 $west_x [expr {$row_height + $bank_height}] R180 MY
    set pair_top [expr {double([[$bank1 getBBox] yMax]) / $dbu}]
    place_pair $bank2 $bank3 $west_x [expr {$pair_top + 2 * $halo + $bank_height}] R180 MY
} else {
    set east_x [expr {$west_x + $bank_width + $bank_channel}]
    place_pair $bank0 $bank1 $west_x $middle R180 MY
    place_pair $bank2 $bank3 $east_x $middle MX   R0
}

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

# Span in microns {low high} of the macro's pins that the registers reach
proc pin_span {sram registers} {
    global block dbu
    set low  1e9
    set high -1e9
    foreach cell $registers {
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        foreach pin [get_fanout -from $outputs -endpoints_only] {
            if {[get_full_name [get_cells -of_objects $pin]] ne [$sram getName]} {
                continue
            }
            set box [[$sram findITerm [lindex [split [get_full_name $pin] /] end]] getBBox]
            set low  [expr {min($low, double([$box yMin]) / $dbu)}]
            set high [expr {max($high, double([$box yMax]) / $dbu)}]
        }
    }
    return [list $low $high]
}

# In vdec_small an apron covers only the pin span that its registers use,
# with 2 um beyond each end, and the rest of the strip is free for other
# logic. In vdec it runs along the whole macro.
set apron_reach 2.0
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
    if {$::block_name eq "vdec_small"} {
        lassign [pin_span $inst $registers] span_low span_high
        set y_low  [expr {$row_height * floor(max($y_low, $span_low - $apron_reach) / $row_height)}]
        set y_high [expr {$row_height * ceil(min($y_high, $span_high + $apron_reach) / $row_height)}]
    }
    set region [odb::dbRegion_create $block "apron_[sram_label $name]"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
        [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]
    set group [odb::dbGroup_create $region "apron_[sram_label $name]"]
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

# The SRAM gates are sized like the load unit's gate, so that an SRAM and
# its apron see the same gate delay. Behind an ICGx1 an SRAM came out up
# to 48 ps after its apron.
foreach sram [concat $index_table $feature_banks $weight_buffers] {
    set gate [clock_gate_of $sram]
    $gate swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
    lassign [place_beside_clock_pin $gate $sram [pin_side $sram]] x y
    puts [format "Clock gate %-34s at %7.2f %7.2f beside %s" [$gate getName] $x $y [$sram getName]]
}

# --------------------------------------------------------------------------
# Load unit clock gate
# --------------------------------------------------------------------------

# One gate clocks the load unit, whose registers stand in every SRAM's
# apron from the index table to the weight buffers. Left to the placer it
# followed the load control into the north-west, and its registers were
# clocked 70 to 100 ps after the rest of the tree. It is fixed at the
# middle of the bank channel at mid-height, the centre of its registers.
proc register_clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "floorplan: no clock gate drives [$inst getName]"
}

proc place_near {inst x_target y_target} {
    global block
    set dbu   [$block getDbUnitsPerMicron]
    set x_aim [expr {round($x_target * $dbu)}]
    set y_aim [expr {round($y_target * $dbu)}]
    set width [[$inst getMaster] getWidth]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {$y_aim < [$row_box yMin] || $y_aim >= [$row_box yMax] || $x_aim < [$row_box xMin] || $x_aim >= [$row_box xMax]} {
            continue
        }
        set site [[$row getSite] getWidth]
        for {set step 0} {$step < 80} {incr step} {
            set x [expr {[$row_box xMin] + (($x_aim - [$row_box xMin]) / $site + ($step % 2 ? -($step + 1) / 2 : $step / 2)) * $site}]
            set free 1
            foreach other [$block getInsts] {
                if {$other eq $inst || ![$other isPlaced]} {
                    continue
                }
                set box [$other getBBox]
                if {$x < [$box xMax] && $x + $width > [$box xMin] && [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                $inst setOrient [$row getOrient]
                $inst setLocation $x [$row_box yMin]
                $inst setPlacementStatus FIRM
                return [list [expr {double($x) / $dbu}] [expr {double([$row_box yMin]) / $dbu}]]
            }
        }
    }
    error "floorplan: no free site near $x_target $y_target for [$inst getName]"
}

set load_gate [register_clock_gate [lindex [[lindex [$block getGroups] 0] getInsts] 0]]
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        if {[$inst findITerm CLK] ne "NULL" && [register_clock_gate $inst] ne $load_gate} {
            error "floorplan: apron register [$inst getName] is not on the load unit's gate"
        }
    }
}
# An ICGx1 at the root of a subtree over the whole die took 60 to 80 ps at
# SS, so the gate is sized up.
$load_gate swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
if {$::block_name eq "vdec_small"} {
    # The bank apron strip at mid-height, between the index strip and the
    # weight buffers' aprons
    set channel_middle [expr {[[$bank0 getBBox] xMax] / double($dbu) + $halo + $pin_apron / 2.0}]
} else {
    set channel_middle [expr {([[$bank0 getBBox] xMax] + [[$bank2 getBBox] xMin]) / 2.0 / $dbu}]
}
lassign [place_near $load_gate $channel_middle $middle] x y
puts [format "Clock gate %-34s at %7.2f %7.2f, middle of the bank channel" [$load_gate getName] $x $y]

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
# Pins
# --------------------------------------------------------------------------

source [file join [file dirname [info script]] pin_plan.tcl]

foreach entry [pin_plan] {
    lassign $entry port edge layer position
    switch $edge {
        west  { set location [list [expr {$::pin_depth / 2.0}] $position]
                set size     [list $::pin_depth $::pin_width] }
        north { set location [list $position [expr {$die_height - $::pin_depth / 2.0}]]
                set size     [list $::pin_width $::pin_depth] }
        south { set location [list $position [expr {$::pin_depth / 2.0}]]
                set size     [list $::pin_width $::pin_depth] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
}

# The plan names every signal port exactly once.
set planned [lsort [lmap entry [pin_plan] { lindex $entry 0 }]]
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}
if {$planned ne [lsort $ports]} {
    error "floorplan: the pin plan and the ports differ"
}

# --------------------------------------------------------------------------
# Stream band
# --------------------------------------------------------------------------

# The registers behind res_data and res_valid (the port registers, the
# valid register and the core reset flag that gates the valid) stand in the
# rows west of the index table, beside their pins. Left free, the placer
# filled those 4 um rows with the sequencer, which reads the table from its
# east side, and moved the port registers 50 um east. The registers are
# therefore held by region to the rows beside the result pins, and the
# region keeps other logic out of them.
set result_registers {}
foreach cell [get_fanin -to [get_ports {res_data[*] res_valid}] -startpoints_only -only_cells] {
    if {[get_property $cell is_sequential]} {
        lappend result_registers [$block findInst [get_full_name $cell]]
    }
}
if {[llength $result_registers] < 65} {
    error "floorplan: [llength $result_registers] result port registers, expected at least 65"
}
set result_top 0
foreach bterm [$block getBTerms] {
    if {[string match res_* [$bterm getName]]} {
        lassign [$bterm getFirstPinLocation] placed x y
        set result_top [expr {max($result_top, $y)}]
    }
}
set stream_top [expr {$row_height * ceil(($result_top / $dbu + 2.0) / $row_height)}]
set region [odb::dbRegion_create $block stream_band]
$region setRegionType INCLUSIVE
odb::dbBox_create $region 0 [expr {round($row_height * $dbu)}] \
    [expr {round($stream_band * $dbu)}] [expr {round($stream_top * $dbu)}]
set group [odb::dbGroup_create $region stream_band]
foreach inst $result_registers {
    $group addInst $inst
}
puts [format "Stream band x 0 to %.2f, y %.2f to %.2f, %d registers behind the result pins" \
          $stream_band $row_height $stream_top [llength $result_registers]]

# Each output's port register is fixed in its pin's row, 0.65 um from the
# edge, which leaves the end cap and the port buffer room at the pin. In
# the region alone the registers gathered at its north end, up to 45 um
# from their pins, and drew the port buffers after them.
set fixed 0
foreach port [get_ports -filter "direction == output" {res_data[*] res_valid}] {
    set registers [lmap cell [get_fanin -to $port -startpoints_only -only_cells] {
        expr {[get_property $cell is_sequential] && [string match ${::unit_prefix}u_result.* [get_full_name $cell]] ? $cell : [continue]}
    }]
    if {[llength $registers] != 1} {
        error "floorplan: [get_full_name $port] has [llength $registers] port registers"
    }
    lassign [[$block findBTerm [get_full_name $port]] getFirstPinLocation] placed x y
    place_near [$block findInst [get_full_name [lindex $registers 0]]] 0.65 [expr {double($y) / $dbu}]
    incr fixed
}
puts "Result port registers fixed beside their pins: $fixed"

write_db  $stage_out
write_def [file rootname $stage_out].def
