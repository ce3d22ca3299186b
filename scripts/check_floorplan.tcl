# ==========================================================================
# check_floorplan.tcl: placed design against floorplan and scan targets
# ==========================================================================

set root     [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram7_128x64 fakeram_256x128 fakeram7_64x256} {
    read_lef $platform/lef/$master.lef
}
read_def $::env(CHECK_DEF)
source $root/flow/bands.tcl
source $root/flow/outline.tcl

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

set target_utilization  $::outline_utilization
set utilization_margin  0.005
set target_aspect       $::outline_aspect
set aspect_margin       0.005
set halo                $::band_halo
set track_lift          0.024
set stream_band         [list [expr {$::band_stream - 1.0}] [expr {$::band_stream + 1.0}]]
set bank_channel        [list [expr {$::band_channel - 0.5}] [expr {$::band_channel + 0.5}]]
set pair_joint_margin   1.0
set middle_margin       2.0
set density_limit       0.65
set top_signal_layer    7
set supply_pin_layer    M9
set pin_margin          0.001
set core_chain_count    8
set chain_balance       0.10

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

# Misses listed in signoff/pending (a key, then its reason) are reported
# as pending and do not fail the check. PENDING_FILE names another list.
set pending_file [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : "$root/signoff/pending"}]
set pending {}
if {[file exists $pending_file]} {
    set file [open $pending_file]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*(floorplan_\w+)\s} $line -> key]} {
            lappend pending $key
        }
    }
    close $file
}

set failures 0
proc result {key passed text} {
    if {$passed} {
        puts "PASS    $key: $text"
    } elseif {$key in $::pending} {
        puts "PENDING $key: $text"
    } else {
        puts "FAIL    $key: $text"
        incr ::failures
    }
}

proc um {value} {
    expr {$value / $::dbu}
}

proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

set die [$block getDieArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set core_low_x  Inf
set core_low_y  Inf
set core_high_x -Inf
set core_high_y -Inf
foreach row [$block getRows] {
    set box [$row getBBox]
    set core_low_x  [expr {min($core_low_x,  [um [$box xMin]])}]
    set core_low_y  [expr {min($core_low_y,  [um [$box yMin]])}]
    set core_high_x [expr {max($core_high_x, [um [$box xMax]])}]
    set core_high_y [expr {max($core_high_y, [um [$box yMax]])}]
}
set core_area [expr {($core_high_x - $core_low_x) * ($core_high_y - $core_low_y)}]

set aspect [expr {$die_width / $die_height}]
result floorplan_aspect [expr {abs($aspect - $target_aspect) <= $aspect_margin}] \
    [format "die %.3f x %.3f um, aspect %.4f against %.1f" $die_width $die_height $aspect $target_aspect]

# The outline was sized from the synthesized netlist, each DFFHQN counted
# as the SDFH of the same drive, and the estimate of the spare cells. A
# later netlist must fit it at no more than the utilization of its
# derivation, counted over the die as the derivation counts it.
set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [master_area [$inst getMaster]]}]
    } else {
        set placed_area [expr {$placed_area + [master_area [$inst getMaster]]}]
    }
}
set netlist_area 0.0
set netlist [open $::env(CHECK_NETLIST)]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\(} $line -> master_name]} {
        continue
    }
    regsub {^DFFHQN(x[0-9]+_ASAP7_75t_\w+)$} $master_name {SDFH\1} master_name
    set master [[ord::get_db] findMaster $master_name]
    if {$master ne "NULL" && ![$master isBlock]} {
        set netlist_area [expr {$netlist_area + [master_area $master]}]
    }
}
close $netlist
set die_area [expr {$die_width * $die_height}]
set sized [expr {($netlist_area + $::outline_spare_area + $macro_area) / $die_area}]
result floorplan_utilization [expr {$sized <= $target_utilization + $utilization_margin}] \
    [format "synthesized cells with scan %.1f um2, spare estimate %.1f um2 and macros %.1f um2 fill %.1f%% of the die,\
             target %.0f%%; placed cells %.1f um2 fill %.1f%% of the core" \
         $netlist_area $::outline_spare_area $macro_area [expr {100 * $sized}] [expr {100 * $target_utilization}] \
         $placed_area [expr {100 * ($placed_area + $macro_area) / $core_area}]]

# --------------------------------------------------------------------------
# Macros by band
# --------------------------------------------------------------------------

set index_table    [band_macros $block fakeram_256x128]
set feature_banks  [band_macros $block $::feature_bank]
set weight_buffers [band_macros $block fakeram7_64x256]
set macro_count_ok [expr {[llength $index_table] == 1 && [llength $feature_banks] == 4 && [llength $weight_buffers] == 2}]
result floorplan_macros $macro_count_ok \
    "[llength $index_table] index table, [llength $feature_banks] feature banks, [llength $weight_buffers] weight buffers"

proc box_of {inst} {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc by_height {insts} {
    set entries [lmap inst $insts { list [lindex [box_of $inst] 1] $inst }]
    lmap entry [lsort -real -index 0 $entries] { lindex $entry 1 }
}

# Each pair {lower upper} must touch at the read data and sit at mid-height,
# or at the height given.
proc check_pair {key lower upper lower_orients upper_orients {middle {}}} {
    if {$middle eq {}} {
        set middle [expr {$::die_height / 2}]
    }
    lassign [box_of $lower] lower_x0 lower_y0 lower_x1 lower_y1
    lassign [box_of $upper] upper_x0 upper_y0 upper_x1 upper_y1
    set joint [expr {($lower_y1 + $upper_y0) / 2}]
    set ok [expr {abs($lower_x0 - $upper_x0) < 0.001 &&
                  $upper_y0 >= $lower_y1 && $upper_y0 - $lower_y1 <= $::pair_joint_margin &&
                  abs($joint - $middle) <= $::middle_margin &&
                  [$lower getOrient] in $lower_orients && [$upper getOrient] in $upper_orients}]
    result $key $ok [format "%s %s at (%.3f, %.3f), %s %s at (%.3f, %.3f), joint at %.3f of %.3f" \
        [$lower getName] [$lower getOrient] $lower_x0 $lower_y0 \
        [$upper getName] [$upper getOrient] $upper_x0 $upper_y0 $joint $::die_height]
}

if {$macro_count_ok} {
    # Index table: south edge of the core, pins east, behind the stream
    # band. place_macro lifts it by up to half an M4 pitch to put its pins
    # on the tracks, so it may sit that far above the lowest row.
    set index [lindex $index_table 0]
    lassign [box_of $index] x0 y0 x1 y1
    set band [expr {$x0 - $halo}]
    set lift [expr {$y0 - $core_low_y}]
    result floorplan_macros [expr {$lift >= -0.001 && $lift <= $track_lift + 0.001 && [$index getOrient] in {MY R180} &&
                                   $band >= [lindex $stream_band 0] && $band <= [lindex $stream_band 1]}] \
        [format "index table %s at (%.3f, %.3f), %.3f um above the core, stream band %.2f um" \
             [$index getOrient] $x0 $y0 $lift $band]

    # Feature banks of vdec_small: one column east of the index table,
    # facing east, two pairs stacked from the core's south edge with two
    # halos between them
    if {$::block_name eq "vdec_small"} {
        set stack [by_height $feature_banks]
        set pair_height [expr {[lindex [box_of [lindex $stack 1]] 3] - [lindex [box_of [lindex $stack 0]] 1]}]
        set bottom [expr {[lindex [box_of [lindex $stack 0]] 1] - $core_low_y}]
        check_pair floorplan_macros {*}[lrange $stack 0 1] {R180} {MY} [expr {$core_low_y + $pair_height / 2}]
        set upper_low [expr {[lindex [box_of [lindex $stack 1]] 3] + 2 * $halo}]
        check_pair floorplan_macros {*}[lrange $stack 2 3] {R180} {MY} [expr {$upper_low + $pair_height / 2}]
        set column_x [lsort -unique -real [lmap bank $stack { lindex [box_of $bank] 0 }]]
        set index_x1 [lindex [box_of $index] 2]
        # The rotated lower bank's pins land on the tracks up to one M4
        # pitch above the lowest row.
        result floorplan_macros [expr {[llength $column_x] == 1 && $column_x > $index_x1 &&
                                       $bottom >= -0.001 && $bottom <= 2 * $track_lift + 0.001}] \
            [format "bank column at %s east of the index table at %.3f, %.3f um above the core" \
                 [join [lmap x $column_x { format %.3f $x }] ,] $index_x1 $bottom]
    } else {
        # Feature banks of vdec: two columns, the west one facing east
        set columns {}
        foreach bank $feature_banks {
            dict lappend columns [lindex [box_of $bank] 0] $bank
        }
        set column_edges [lsort -real [dict keys $columns]]
        if {[llength $column_edges] != 2 || [llength [dict get $columns [lindex $column_edges 0]]] != 2} {
            result floorplan_macros 0 "feature banks are not two columns of two"
        } else {
            lassign $column_edges west_x east_x
            set west [by_height [dict get $columns $west_x]]
            set east [by_height [dict get $columns $east_x]]
            check_pair floorplan_macros {*}$west {R180} {MY}
            check_pair floorplan_macros {*}$east {MX} {R0}
            set channel [expr {$east_x - [lindex [box_of [lindex $west 0]] 2]}]
            set index_x1 [lindex [box_of $index] 2]
            result floorplan_macros [expr {$channel >= [lindex $bank_channel 0] && $channel <= [lindex $bank_channel 1] &&
                                           $west_x > $index_x1}] \
                [format "bank channel %.2f um, west column at %.3f east of the index table at %.3f" $channel $west_x $index_x1]
        }
    }

    # Weight buffers: east edge, pins west, the lower one mirrored in X
    set weights [by_height $weight_buffers]
    set flush [expr {abs([lindex [box_of [lindex $weights 0]] 2] - $die_width) < 0.001 &&
                     abs([lindex [box_of [lindex $weights 1]] 2] - $die_width) < 0.001}]
    result floorplan_macros $flush "weight buffers flush with the east edge"
    check_pair floorplan_macros {*}$weights {MX} {R0}
}

# --------------------------------------------------------------------------
# Halos
# --------------------------------------------------------------------------

set intrusions {}
set macros [concat $index_table $feature_banks $weight_buffers]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    lassign [box_of $inst] x0 y0 x1 y1
    foreach macro $macros {
        lassign [box_of $macro] mx0 my0 mx1 my1
        if {$x0 < $mx1 + $halo - 0.001 && $x1 > $mx0 - $halo + 0.001 &&
            $y0 < $my1 + $halo - 0.001 && $y1 > $my0 - $halo + 0.001} {
            lappend intrusions "[$inst getName] by [$macro getName]"
        }
    }
}
result floorplan_halo [expr {[llength $intrusions] == 0}] \
    "[llength $intrusions] cells within $halo um of a macro [lrange $intrusions 0 4]"

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

source $root/flow/pin_plan.tcl

# Edges a box touches
proc edges_touched {x0 y0 x1 y1} {
    set edges {}
    if {abs($x0) <= $::pin_margin}                { lappend edges west }
    if {abs($x1 - $::die_width) <= $::pin_margin}  { lappend edges east }
    if {abs($y0) <= $::pin_margin}                { lappend edges south }
    if {abs($y1 - $::die_height) <= $::pin_margin} { lappend edges north }
    return $edges
}

set plan {}
set mismatches {}
if {[catch {pin_plan} entries]} {
    lappend mismatches "no pin plan: $entries"
    set entries {}
}
foreach entry $entries {
    lassign $entry port edge layer position
    if {[dict exists $plan $port]} {
        lappend mismatches "$port planned twice"
    }
    dict set plan $port [list $edge $layer $position]
}

set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set checked 0
set supply_shapes 0
set found {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] \
                                [expr {[um [$box xMin]] - $die_x0}] [expr {[um [$box yMin]] - $die_y0}] \
                                [expr {[um [$box xMax]] - $die_x0}] [expr {[um [$box yMax]] - $die_y0}]]
        }
    }

    # Supply pins
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach shape $shapes {
            incr supply_shapes
            if {[lindex $shape 0] ne $supply_pin_layer} {
                lappend mismatches "$name on [lindex $shape 0]"
            }
        }
        continue
    }

    # Signal pins against the plan
    incr checked
    dict set found $name 1
    if {![dict exists $plan $name]} {
        lappend mismatches "$name not in the plan"
        continue
    }
    lassign [dict get $plan $name] planned_edge planned_layer planned_position
    if {[llength [$bterm getBPins]] != 1 || [llength $shapes] != 1} {
        lappend mismatches "$name has [llength [$bterm getBPins]] pins and [llength $shapes] shapes"
        continue
    }
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    set edges [edges_touched $x0 $y0 $x1 $y1]
    if {$planned_edge eq "west"} {
        set position [expr {($y0 + $y1) / 2.0}]
        set across   [expr {$y1 - $y0}]
        set depth    [expr {$x1 - $x0}]
    } else {
        set position [expr {($x0 + $x1) / 2.0}]
        set across   [expr {$x1 - $x0}]
        set depth    [expr {$y1 - $y0}]
    }
    if {$edges ne [list $planned_edge] || $layer ne $planned_layer ||
        abs($position - $planned_position) > $pin_margin ||
        abs($across - $::pin_width) > $pin_margin || abs($depth - $::pin_depth) > $pin_margin} {
        lappend mismatches [format "%s on %s %s at %.3f (%.3f x %.3f), planned %s %s at %.3f" \
            $name [expr {[llength $edges] ? [join $edges /] : "no edge"}] $layer $position $across $depth \
            $planned_edge $planned_layer $planned_position]
    }
}
foreach port [dict keys $plan] {
    if {![dict exists $found $port]} {
        lappend mismatches "$port planned but not a port"
    }
}
result floorplan_pins [expr {[llength $mismatches] == 0 && $checked > 0 && $checked == [dict size $plan]}] \
    "$checked signal pins against [dict size $plan] planned, $supply_shapes supply shapes on $supply_pin_layer,\
     [llength $mismatches] off the plan [lrange $mismatches 0 4]"

# --------------------------------------------------------------------------
# Routing layers and placement density settings
# --------------------------------------------------------------------------

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Wires are read shape by shape, and a via counts on its upper layer.
set high_wires {}
set wire_shape  [odb::dbShape]
set wire_shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $wire_shapes begin $wire
    while {[$wire_shapes next $wire_shape]} {
        if {[$wire_shape isVia]} {
            set via [$wire_shape getTechVia]
            if {$via eq "NULL"} {
                set via [$wire_shape getVia]
            }
            set layer [$via getTopLayer]
        } else {
            set layer [$wire_shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > $top_signal_layer} {
            lappend high_wires [$net getName]
            break
        }
    }
}
set layers_set [regexp {set_routing_layers\s+-signal\s+M([0-9])-M([0-9])} [read_text $root/flow/setup.tcl] -> low high]
result floorplan_layers [expr {$layers_set && $low >= 1 && $high <= $top_signal_layer && [llength $high_wires] == 0}] \
    [expr {$layers_set ? "signals on M$low to M$high, [llength $high_wires] nets above M$top_signal_layer" : "no signal layer range in the flow"}]

set density_set [regexp {global_placement\s[^\n]*-density\s+([0-9.]+)} [read_text $root/flow/global_place.tcl] -> target_density]
result floorplan_density [expr {$density_set && $target_density <= $density_limit}] \
    [expr {$density_set ? "placer target density $target_density" : "no placer density in the flow"}]

# The band limit holds at global placement, before repair, spare and port
# buffers, so the cells come from the global placement's DEF where
# BAND_DEF names it. The placed design's figures are reported beside them.
proc def_cell_boxes {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set start [string first "\nCOMPONENTS " $text]
    set end   [string first "\nEND COMPONENTS" $text]
    if {$start < 0 || $end < 0} {
        error "no COMPONENTS section in $path"
    }
    set boxes {}
    foreach entry [split [string range $text $start $end] ";"] {
        if {![regexp -- {-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)} \
                  $entry -> name master_name x y]} {
            continue
        }
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "$path: no master $master_name"
        }
        if {[$master isBlock]} {
            continue
        }
        set x0 [expr {$x / $::dbu}]
        set y0 [expr {$y / $::dbu}]
        lappend boxes [list $x0 $y0 [expr {$x0 + [$master getWidth] / $::dbu}] [expr {$y0 + [$master getHeight] / $::dbu}]]
    }
    return $boxes
}

set band_stage placed
set band_boxes {}
if {[info exists ::env(BAND_DEF)] && $::env(BAND_DEF) ne ""} {
    if {[catch {def_cell_boxes $::env(BAND_DEF)} band_boxes] || [llength $band_boxes] == 0} {
        result floorplan_density 0 "global placement DEF $::env(BAND_DEF) not read: $band_boxes"
        set band_boxes {}
    } else {
        set band_stage "global placement"
    }
}
if {$band_stage ne "placed"} {
    foreach band [band_densities $block $band_boxes] {
        lassign $band name low high cells rows density
        result floorplan_density [expr {$density <= $density_limit}] \
            [format "band %-8s %7.2f to %7.2f um, %.1f%% of %.1f um2 at global placement" \
                 $name $low $high [expr {100 * $density}] $rows]
    }
    foreach band [band_densities $block] {
        lassign $band name low high cells rows density
        puts [format "INFO    floorplan_density: band %-8s %.1f%% after detailed placement, with repair, spare and port buffers" \
                  $name [expr {100 * $density}]]
    }
} else {
    foreach band [band_densities $block] {
        lassign $band name low high cells rows density
        result floorplan_density [expr {$density <= $density_limit}] \
            [format "band %-8s %7.2f to %7.2f um, %.1f%% of %.1f um2" $name $low $high [expr {100 * $density}] $rows]
    }
}

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Clock port behind a clock pin, through repeaters and clock gates
proc clock_port {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : ""}]
        if {$input eq "" && [is_repeater $inst]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set input [[$iterm getMTerm] getName]
                }
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [[$inst findITerm $input] getNet]
    }
    return ""
}

# Scan inputs and scan outputs that a net reaches through repeaters
proc scan_targets {net} {
    set targets {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
                lappend targets [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend targets [list flop $inst]
            } elseif {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $targets
}

# A spare flip-flop is in use once its D, SI or SE has left its module's
# tie nets or its QN drives a net
proc spare_in_use {inst} {
    regexp {^spare_([a-z0-9]+)_} [$inst getName] -> module
    foreach pin {D SI SE} {
        set net [[$inst findITerm $pin] getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![string match "spare_${module}_tie_*" [[$driver getInst] getName]]} {
            return 1
        }
    }
    expr {[[$inst findITerm QN] getNet] ne "NULL"}
}

# Spare flip-flops stay off the chains until a change puts one to use, and
# one in use belongs on the chain of its clock like any other.
set scan_flops {}
set spare_flops 0
set spares_in_use {}
foreach inst [$block getInsts] {
    set is_flop [string match SDFH* [[$inst getMaster] getName]]
    if {[string match spare_* [$inst getName]]} {
        if {!$is_flop} {
            continue
        }
        if {![spare_in_use $inst]} {
            incr spare_flops
            continue
        }
        lappend spares_in_use [$inst getName]
    }
    if {$is_flop} {
        dict set scan_flops [$inst getName] [clock_port [[$inst findITerm CLK] getNet]]
    }
}
set in_use_names [expr {[llength $spares_in_use] > 0 ? ": [join [lsort $spares_in_use] {, }]" : ""}]
puts "INFO    floorplan_spare_flops: [llength $spares_in_use] of [expr {$spare_flops + [llength $spares_in_use]}]\
      spare flip-flops in use$in_use_names"

set chain_faults {}
set chained {}
for {set chain 0} {$chain <= $core_chain_count} {incr chain} {
    set members {}
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    while {$net ne "NULL"} {
        set targets [scan_targets $net]
        if {[llength $targets] != 1} {
            lappend chain_faults "chain $chain forks or ends after [llength $members] flops"
            break
        }
        lassign [lindex $targets 0] kind target
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} {
                lappend chain_faults "chain $chain ends at $target"
            }
            break
        }
        if {[dict exists $chained [$target getName]]} {
            lappend chain_faults "chain $chain meets [$target getName] twice"
            break
        }
        dict set chained [$target getName] $chain
        lappend members [$target getName]
        set net [[$target findITerm QN] getNet]
    }
    set chain_members($chain) $members
}

set unchained [lmap name [dict keys $scan_flops] { expr {[dict exists $chained $name] ? [continue] : $name} }]
set core_lengths {}
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    lappend core_lengths [llength $chain_members($chain)]
    foreach name $chain_members($chain) {
        if {[dict get $scan_flops $name] ne "core_clk"} {
            lappend chain_faults "chain $chain holds $name on [dict get $scan_flops $name]"
        }
    }
}
set fab_flops [lmap name [dict keys $scan_flops] { expr {[dict get $scan_flops $name] eq "fab_clk" ? $name : [continue]} }]
set fab_chain $chain_members($core_chain_count)
if {[lsort $fab_chain] ne [lsort $fab_flops]} {
    lappend chain_faults "chain $core_chain_count holds [llength $fab_chain] flops, fab_clk has [llength $fab_flops]"
}
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest  [tcl::mathfunc::max {*}$core_lengths]
set balanced [expr {$shortest > 0 && $longest <= (1 + $chain_balance) * $shortest}]
result floorplan_scan [expr {[llength $chain_faults] == 0 && [llength $unchained] == 0 && $balanced && [dict size $scan_flops] > 0}] \
    "[dict size $scan_flops] scan flops, chains 0 to 7 of $core_lengths, chain 8 of [llength $fab_chain],\
     [llength $unchained] unchained[expr {[llength $unchained] > 0 ? " ([lrange $unchained 0 3])" : ""}],\
     $spare_flops spare flops apart[expr {[llength $spares_in_use] > 0 ? ", [llength $spares_in_use] in use" : ""}],\
     faults: [lrange $chain_faults 0 3]"

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

if {$failures > 0} {
    puts "Floorplan check failed: $failures misses"
    exit 1
}
puts "Floorplan check passed"
