# ==========================================================================
# spare_cells.tcl: spare modules for metal-only changes
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] bands.tcl]

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# --------------------------------------------------------------------------
# Module contents
# --------------------------------------------------------------------------

# Kind, cell and count. Gates are RVT and the flip-flops LVT like the
# design's own, and none is SLVT.
set module_cells {
    nand2 NAND2x1_ASAP7_75t_R 4
    nor2  NOR2x1_ASAP7_75t_R  4
    inv   INVx1_ASAP7_75t_R   4
    aoi21 AOI21x1_ASAP7_75t_R 2
    oai21 OAI21x1_ASAP7_75t_R 2
    xor2  XOR2x1_ASAP7_75t_R  2
    buf   BUFx2_ASAP7_75t_R   2
    flop  SDFHx1_ASAP7_75t_L  4
}
set tie_high_cell TIEHIx1_ASAP7_75t_R
set tie_low_cell  TIELOx1_ASAP7_75t_R
set high_kinds    {nand2 aoi21 oai21}

# Reach is the Manhattan distance from a row point to the nearest module,
# the wire that a metal-only change pays. On a grid whose alternate rows
# are offset by half a pitch, with rows one reach apart and points two
# reaches apart along a row, every point of the plane lies within one
# reach of a grid point. The aim keeps 2 um of the 20 um limit for the
# moves of legal placement.
set prefix        spare_
set reach_aim     18.0
set grid_row_pitch $reach_aim
set grid_pitch    [expr {2 * $reach_aim}]
# A module of 3.6 um by four rows fits the 4 um rows of the stream band
# between their end caps.
set module_width  3.6
set module_rows   4

# Units that get a module beside their registers, and the clock of it
set unit_modules {
    ahb      u_ahb.                   fab_clk
    regs     u_regs.                  core_clk
    load     u_load.                  core_clk
    seq      u_seq.                   core_clk
    gather   u_gather.                core_clk
    result   u_result.                core_clk
    requant  u_requant.               core_clk
    unpool   u_unpool.                core_clk
    column0  gen_column[0].u_column.  core_clk
    column1  gen_column[1].u_column.  core_clk
    column2  gen_column[2].u_column.  core_clk
    column3  gen_column[3].u_column.  core_clk
}

# --------------------------------------------------------------------------
# Rows and keep-outs
# --------------------------------------------------------------------------

# Row segments by row index, in microns
set rows [$block getRows]
set row_height [expr {[[[lindex $rows 0] getBBox] dy] / $dbu}]
set core_y_low [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] yMin }]]
set core_y_low [expr {$core_y_low / $dbu}]
set row_count 0
foreach row $rows {
    set box [$row getBBox]
    set index [expr {round(([$box yMin] / $dbu - $core_y_low) / $row_height)}]
    lappend row_segments($index) [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] $row]
    set row_count [expr {max($row_count, $index + 1)}]
}

# Macro halos, the port registers of the streams and the SRAM and load
# unit clock gate sites, as {x_low y_low x_high y_high}
set keep_outs {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend keep_outs [list [expr {[$box xMin] / $dbu - $band_halo}] [expr {[$box yMin] / $dbu - $band_halo}] \
                               [expr {[$box xMax] / $dbu + $band_halo}] [expr {[$box yMax] / $dbu + $band_halo}]]
    } elseif {[string match ICG* [$master getName]] && [$inst getPlacementStatus] eq "FIRM"} {
        lappend keep_outs [list [expr {[$box xMin] / $dbu - 2.0}] [expr {[$box yMin] / $dbu - 2.0}] \
                               [expr {[$box xMax] / $dbu + 2.0}] [expr {[$box yMax] / $dbu + 2.0}]]
    }
}

# Port registers of both streams, with 2 um around each. The result port
# registers fill the stream band, whose rows can be reached from no other
# module, so a module there shares their rows and legal placement moves
# them by at most its height.
set stream_inputs  [get_ports -filter "direction == input" {ld_* res_ready}]
set stream_outputs [get_ports -filter "direction == output" {ld_ready res_*}]
set port_registers 0
foreach cell [concat [get_fanout -from $stream_inputs -endpoints_only -only_cells] \
                     [get_fanin -to $stream_outputs -startpoints_only -only_cells]] {
    set inst [$block findInst [get_full_name $cell]]
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] / $dbu <= $band_stream} {
        continue
    }
    lappend keep_outs [list [expr {[$box xMin] / $dbu - 2.0}] [expr {[$box yMin] / $dbu - 2.0}] \
                           [expr {[$box xMax] / $dbu + 2.0}] [expr {[$box yMax] / $dbu + 2.0}]]
    incr port_registers
}
puts "Spare keep-outs: [llength $keep_outs], $port_registers of them around port registers"

# The SRAM pin aprons and the stream band hold their registers by region,
# and legal placement keeps other cells out of them. A module in a region
# joins its group, so it lies wholly inside one region or outside them all.
set aprons {}
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL" || ([$region getName] ne "stream_band" && ![string match apron_* [$region getName]])} {
        continue
    }
    foreach box [$region getBoundaries] {
        lappend aprons [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                            [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] $group]
    }
}

# Apron group that holds the footprint x_low y_low x_high y_high, none for
# a footprint clear of every apron, or straddle
proc apron_of {x_low y_low x_high y_high} {
    foreach apron $::aprons {
        lassign $apron box_x_low box_y_low box_x_high box_y_high group
        if {$x_low >= $box_x_low && $x_high <= $box_x_high && $y_low >= $box_y_low && $y_high <= $box_y_high} {
            return $group
        }
        if {$x_high > $box_x_low && $x_low < $box_x_high && $y_high > $box_y_low && $y_low < $box_y_high} {
            return straddle
        }
    }
    return none
}

# A module fits at x y when its whole footprint lies on rows and clear of
# every keep-out
proc fits {x y} {
    global row_segments row_count row_height core_y_low module_width module_rows keep_outs
    set half [expr {$module_width / 2}]
    set first [expr {int(floor(($y - $core_y_low) / $row_height)) - $module_rows / 2}]
    for {set index $first} {$index < $first + $module_rows} {incr index} {
        if {$index < 0 || $index >= $row_count || ![info exists row_segments($index)]} {
            return 0
        }
        set inside 0
        foreach segment $row_segments($index) {
            lassign $segment low high
            if {$x - $half >= $low && $x + $half <= $high} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            return 0
        }
    }
    set y_low  [expr {$core_y_low + $first * $row_height}]
    set y_high [expr {$y_low + $module_rows * $row_height}]
    if {[apron_of [expr {$x - $half}] $y_low [expr {$x + $half}] $y_high] eq "straddle"} {
        return 0
    }
    foreach box $keep_outs {
        lassign $box box_x_low box_y_low box_x_high box_y_high
        if {$x + $half > $box_x_low && $x - $half < $box_x_high && $y_high > $box_y_low && $y_low < $box_y_high} {
            return 0
        }
    }
    return 1
}

proc manhattan {x0 y0 x1 y1} {
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# Nearest point to x y where a module fits, by Manhattan distance, searched
# in square rings of half a micron out to 40 um. A ring holds no point
# nearer than its own half-width, so the search ends at the first ring
# that lies beyond the best distance found.
proc nearest_fit {x y} {
    set best {}
    set best_distance 1e9
    for {set ring 0} {$ring <= 80 && 0.5 * $ring < $best_distance} {incr ring} {
        for {set i -$ring} {$i <= $ring} {incr i} {
            foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
                set px [expr {$x + 0.5 * $dx}]
                set py [expr {$y + 0.5 * $dy}]
                set distance [manhattan $x $y $px $py]
                if {$distance < $best_distance && [fits $px $py]} {
                    set best [list $px $py]
                    set best_distance $distance
                }
            }
        }
    }
    if {$best ne {}} {
        return $best
    }
    error "spares: no room for a module within 40 um of [format {%.1f %.1f} $x $y]"
}

# --------------------------------------------------------------------------
# Reach
# --------------------------------------------------------------------------

# Row points every micron along every fourth row
set row_points {}
for {set index 0} {$index < $row_count} {incr index 4} {
    if {![info exists row_segments($index)]} {
        continue
    }
    set y [expr {$core_y_low + ($index + 0.5) * $row_height}]
    foreach segment $row_segments($index) {
        lassign $segment low high
        for {set x [expr {$low + 0.5}]} {$x < $high} {set x [expr {$x + 1.0}]} {
            lappend row_points $x $y
        }
    }
}

# Largest Manhattan distance from a row point to the nearest module, and
# that point
proc farthest_point {sites} {
    global row_points
    set worst 0.0
    set worst_point {}
    foreach {x y} $row_points {
        set nearest 1e9
        foreach site $sites {
            lassign $site name module_x module_y
            set distance [manhattan $x $y $module_x $module_y]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_point [list $x $y]
        }
    }
    return [list $worst {*}$worst_point]
}

# --------------------------------------------------------------------------
# Module sites
# --------------------------------------------------------------------------

# Units: the median of each unit's flip-flop positions
set sites {}
foreach {name pattern clock} $unit_modules {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]
            || [string first $::unit_prefix$pattern [string map {\\ {}} [$inst getName]]] != 0} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend xs [expr {$x / $dbu}]
        lappend ys [expr {$y / $dbu}]
    }
    if {[llength $xs] == 0} {
        error "spares: no flip-flops under $pattern"
    }
    set x [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
    set y [lindex [lsort -real $ys] [expr {[llength $ys] / 2}]]
    lassign [nearest_fit $x $y] site_x site_y
    lappend sites [list $name $site_x $site_y $clock]
    puts [format "Spare %-8s beside %-24s %4d flops, median %7.2f %7.2f, site %7.2f %7.2f" \
              $name $pattern [llength $xs] $x $y $site_x $site_y]
}

# Offset grid over the core, where a module fits within a quarter row
# pitch of the grid point, and not within a row pitch of a unit's module
set die         [$block getDieArea]
set core_x_low  [expr {[$die xMin] / $dbu}]
set core_x_high [expr {[$die xMax] / $dbu}]
set core_y_high [expr {[$die yMax] / $dbu}]
set grid 0
set grid_row 0
for {set y [expr {$core_y_low + $grid_row_pitch / 2}]} {$y < $core_y_high} {set y [expr {$y + $grid_row_pitch}]} {
    set x_first [expr {$core_x_low + ($grid_row % 2 ? $grid_pitch / 2 : 0) + $grid_row_pitch / 2}]
    incr grid_row
    for {set x $x_first} {$x < $core_x_high} {set x [expr {$x + $grid_pitch}]} {
        if {[catch {nearest_fit $x $y} site] || [manhattan {*}$site $x $y] > $grid_row_pitch / 4} {
            continue
        }
        set crowded 0
        foreach other $sites {
            if {[manhattan [lindex $other 1] [lindex $other 2] {*}$site] < $grid_row_pitch} {
                set crowded 1
            }
        }
        if {$crowded} {
            continue
        }
        lappend sites [list [format grid%02d $grid] {*}$site core_clk]
        incr grid
    }
}
puts "Spare grid modules at the pitch: $grid"

# Where a row point still lies beyond the aim, a further grid module goes
# to the nearest site to it.
while 1 {
    lassign [farthest_point $sites] reach x y
    if {$reach <= $reach_aim} {
        break
    }
    if {$grid >= 60} {
        error "spares: $grid grid modules and a row point at [format {%.1f %.1f} $x $y] still [format %.1f $reach] um away"
    }
    set site [nearest_fit $x $y]
    if {[manhattan {*}$site $x $y] >= $reach} {
        error "spares: no site nearer than [format %.1f $reach] um to the row point at [format {%.1f %.1f} $x $y]"
    }
    lappend sites [list [format grid%02d $grid] {*}$site core_clk]
    puts [format "Spare grid%02d added for the row point at %7.2f %7.2f, %.1f um from a module" $grid $x $y $reach]
    incr grid
}
puts [format "Spare modules: %d, largest Manhattan distance from a row point %.1f um (aim %.1f)" [llength $sites] $reach $reach_aim]

# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------

# Cells of a module are laid in rows of the module's width, centered on its
# site, for legal placement to settle. Gates and tie cells keep their size
# and their nets, and the flip-flops stay free for the clock tree.
proc make_module {site} {
    global block dbu prefix module_cells tie_high_cell tie_low_cell high_kinds module_width module_rows row_height
    lassign $site name x y clock
    set db [ord::get_db]

    set ties {}
    foreach {level cell} [list high $tie_high_cell low $tie_low_cell] {
        set tie [odb::dbInst_create $block [$db findMaster $cell] "${prefix}${name}_tie_$level"]
        set net [odb::dbNet_create $block "${prefix}${name}_$level"]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        $tie setDoNotTouch 1
        dict set ties $level $tie
        dict set ties ${level}_net $net
    }

    set clock_net [[$block findBTerm $clock] getNet]
    set insts [list [dict get $ties high] [dict get $ties low]]
    foreach {kind cell count} $module_cells {
        set master [$db findMaster $cell]
        for {set number 0} {$number < $count} {incr number} {
            set inst [odb::dbInst_create $block $master "${prefix}${name}_${kind}_$number"]
            set level [expr {$kind in $high_kinds ? "high" : "low"}]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} {
                    continue
                }
                set pin [[$iterm getMTerm] getName]
                if {$kind eq "flop" && $pin eq "CLK"} {
                    $iterm connect $clock_net
                } elseif {[$iterm isInputSignal]} {
                    $iterm connect [dict get $ties ${level}_net]
                }
            }
            if {$kind ne "flop"} {
                $inst setDoNotTouch 1
            }
            lappend insts $inst
        }
    }

    foreach level {high low} {
        [dict get $ties ${level}_net] setDoNotTouch 1
    }

    set x_low [expr {$x - $module_width / 2}]
    set y_low [expr {$y - $module_rows / 2 * $row_height}]
    set group [apron_of $x_low $y_low [expr {$x + $module_width / 2}] [expr {$y_low + $module_rows * $row_height}]]
    if {$group ne "none"} {
        foreach inst $insts {
            $group addInst $inst
        }
        puts "Spare $name joins [$group getName]"
    }

    set cursor 0.0
    set row 0
    foreach inst $insts {
        set width [expr {[[$inst getMaster] getWidth] / $dbu}]
        if {$cursor + $width > $module_width} {
            set cursor 0.0
            incr row
        }
        $inst setLocation [expr {round(($x_low + $cursor) * $dbu)}] [expr {round(($y_low + $row * $row_height) * $dbu)}]
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + $width}]
    }
    return [llength $insts]
}

set spare_cells 0
foreach site $sites {
    incr spare_cells [make_module $site]
}
global_connect

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

puts [format "\n%-8s %8s %8s %-9s" module x y clock]
foreach site [lsort -index 0 $sites] {
    puts [format "%-8s %8.2f %8.2f %-9s" {*}$site]
}
puts "Spare cells: $spare_cells in [llength $sites] modules"

write_db  $stage_out
write_def [file rootname $stage_out].def
