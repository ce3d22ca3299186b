# ==========================================================================
# placement_study.tcl: placed layout, global route and timing by class
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] bands.tcl]

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set report_dir [file dirname $stage_out]

# --------------------------------------------------------------------------
# Narrow row fragments
# --------------------------------------------------------------------------

# A row fragment under 14 um gets taps only as end caps, so it counts as a
# placeable row only where the tap stage has put taps in it.
set narrow {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] / $dbu >= 14.0} {
        continue
    }
    dict set narrow [$row getName] [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] \
                                         [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}] 0 0 0.0]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict for {name fragment} $narrow {
        lassign $fragment x_low x_high y_low y_high taps cells area
        if {$x < $x_low || $x >= $x_high || $y < $y_low || $y >= $y_high} {
            continue
        }
        if {[$master getType] eq "CORE_WELLTAP"} {
            incr taps
        } else {
            incr cells
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        }
        dict set narrow $name [list $x_low $x_high $y_low $y_high $taps $cells $area]
        break
    }
}

# Fragments grouped by their span in x
set spans {}
dict for {name fragment} $narrow {
    lassign $fragment x_low x_high y_low y_high taps cells area
    set key [format "%.2f %.2f" $x_low $x_high]
    if {![dict exists $spans $key]} {
        dict set spans $key {0 0 0 0 0.0 0.0}
    }
    lassign [dict get $spans $key] count with_taps tap_count cell_count cell_area row_area
    dict set spans $key [list [incr count] [expr {$with_taps + ($taps > 0)}] [incr tap_count $taps] \
                             [incr cell_count $cells] [expr {$cell_area + $area}] \
                             [expr {$row_area + ($x_high - $x_low) * ($y_high - $y_low)}]]
}
puts "\nRow fragments under 14 um, by span"
puts [format "%8s %8s %9s %10s %6s %6s %10s %10s %8s" x_low x_high fragments with_taps taps cells cells_um2 rows_um2 density]
dict for {key values} $spans {
    lassign $values count with_taps tap_count cell_count cell_area row_area
    puts [format "%8.2f %8.2f %9d %10d %6d %6d %10.1f %10.1f %7.1f%%" {*}$key $count $with_taps $tap_count \
              $cell_count $cell_area $row_area [expr {100 * $cell_area / $row_area}]]
}

# --------------------------------------------------------------------------
# Clock sinks
# --------------------------------------------------------------------------

# Centre of the core_clk sinks, registers and macro clock pins, against
# the clock pin on the west edge
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr sinks
}
lassign [[$block findBTerm core_clk] getFirstPinLocation] placed clock_x clock_y
puts [format "\ncore_clk sinks: %d, centre at %.2f %.2f um, clock pin at %.2f %.2f um" \
          $sinks [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}] [expr {$clock_x / $dbu}] [expr {$clock_y / $dbu}]]

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

# The same global route as the route stage, here allowed to end over
# capacity so that the overflow can be read
set_extraction_rules_file $platform/rcx_patterns.rules
set_wire_rc -clock -layer M5
global_route -allow_congestion -verbose -congestion_report_file $report_dir/study_congestion.rpt
# The report is written only where a gcell ends over capacity.
set overflow_gcells 0
if {[file exists $report_dir/study_congestion.rpt]} {
    set file [open $report_dir/study_congestion.rpt]
    set overflow_gcells [regexp -all -line {^violation type} [read $file]]
    close $file
}
puts "\nGlobal route: $overflow_gcells congestion markers"

# --------------------------------------------------------------------------
# Timing by class
# --------------------------------------------------------------------------

# Endpoints by class, the first pattern that matches an endpoint naming
# its class
set classes [unit_patterns {
    index_address {u_index_table.macro/*}
    window        {u_seq.entry_*}
    bank_address  {u_feature_bank*.macro/* u_weight_buffer*.macro/* u_*.clock_gate.gate/*}
    bank_read     {u_gather.operand_*}
    weight_read   {*u_column.weight_word*}
    products      {*u_column.product*}
    tree          {*u_column.tree_* *u_column.valid_tree* *u_column.clear_tree*}
    accumulate    {*u_column.acc_sum*}
    column_other  {gen_column*}
    requant       {u_requant.*}
    unpool        {u_unpool.*}
    result        {u_result.* res_*}
    load          {u_load.* ld_*}
    sequencer     {u_seq.*}
    gather        {u_gather.*}
    registers     {u_regs.* u_ahb.* u_*reset_sync.* irq ahb_*}
    other         {*}
}]

# Worst slack per clock and per class at the slow corner
proc report_timing_by_class {} {
    puts [format "\nSetup at the slow corner, core_clk at %g ps, global route parasitics" \
              [get_property [get_clocks core_clk] period]]
    puts [format "%-10s %10s %12s %10s" clock wns tns failing]
    set clock_ends {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set ends [find_timing_paths -path_delay max -path_group $name -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint]
        set slacks [lmap end $ends { sta::time_sta_ui [$end slack] }]
        set failing [lmap slack $slacks { expr {$slack < 0 ? $slack : [continue]} }]
        puts [format "%-10s %10.1f %12.1f %10d" $name [tcl::mathfunc::min {*}$slacks] \
                  [tcl::mathop::+ 0.0 {*}$failing] [llength $failing]]
        dict set clock_ends $name $ends
    }

    set class_ends {}
    dict for {class patterns} $::classes {
        dict set class_ends $class {}
    }
    dict for {clock ends} $clock_ends {
        foreach end $ends {
            set pin [string map {\\ {}} [get_full_name [$end pin]]]
            dict for {class patterns} $::classes {
                set hit 0
                foreach pattern $patterns {
                    if {[string match $pattern $pin]} {
                        set hit 1
                        break
                    }
                }
                if {$hit} {
                    dict lappend class_ends $class [list [sta::time_sta_ui [$end slack]] $pin $clock]
                    break
                }
            }
        }
    }
    puts [format "\n%-14s %10s %10s %8s  %s" class endpoints wns failing "worst endpoint"]
    dict for {class entries} $class_ends {
        if {[llength $entries] == 0} {
            continue
        }
        set sorted [lsort -real -index 0 $entries]
        set failing [llength [lmap entry $entries { expr {[lindex $entry 0] < 0 ? 1 : [continue]} }]]
        lassign [lindex $sorted 0] worst pin clock
        puts [format "%-14s %10d %10.1f %8d  %s (%s)" $class [llength $entries] $worst $failing $pin $clock]
    }

    # Bank read stage of each feature bank, from its clock pin to the
    # operand registers, the wire that the floorplan sets
    puts [format "\n%-40s %10s  %s" "bank read stage" wns "worst endpoint"]
    foreach bank [band_macros [ord::get_db_block] $::feature_bank] {
        set paths [find_timing_paths -path_delay max -from [get_pins [$bank getName]/clk] -group_path_count 1]
        if {[llength $paths] == 0} {
            puts [format "%-40s %10s" [$bank getName] none]
            continue
        }
        set path [lindex $paths 0]
        puts [format "%-40s %10.1f  %s" [$bank getName] [sta::time_sta_ui [$path slack]] \
                  [string map {\\ {}} [get_full_name [$path pin]]]]
    }
}

# The grade that the layout closes against, then the 1.0 GHz grade
estimate_parasitics -global_routing
report_timing_by_class
puts "\nWorst setup paths at the slow corner, global route parasitics"
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1

set ::env(CORE_PERIOD) 1000
read_sdc $sdc_file
estimate_parasitics -global_routing
report_timing_by_class

write_guides [file rootname $stage_out].guide
