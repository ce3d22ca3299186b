# ==========================================================================
# detail_place.tcl: electrical repair, legal placement, timing report
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] bands.tcl]

set block [ord::get_db_block]
global_connect

# --------------------------------------------------------------------------
# Repair and legalization
# --------------------------------------------------------------------------

# A buffer at each port keeps the pin's wire off the register behind it,
# above all the last flip-flop of each scan chain, whose output also feeds
# logic.
buffer_ports

# The buffer of each stream and AHB-Lite port stands at its pin and keeps
# its cell and its pin's net, so that the pin's wire is a few microns long
# and the timing model's arcs hold every wire behind it. Left to the
# placer, the result stream's buffers sat up to 33 um from their pins,
# which the model read 19 ps short. The scan ports keep their buffers
# beside the chain ends, but for scan_out[0]: the end of chain 0 lies east
# of the index table, about 23 um from that pin, and the model read the
# wire to the pin 14.7 ps short in vdec_small and 12.0 ps short in vdec.
set pinned_scan_ports {scan_out[0]}
set port_buffers {}
set port_nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] != 1
        || ([string match scan_* [$bterm getName]] && [$bterm getName] ni $pinned_scan_ports)} {
        continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        continue
    }
    lassign [$bterm getFirstPinLocation] placed x y
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y_row [expr {min(max($y, [$box yMin]), [$box yMax] - 1)}]
        if {$y_row >= [$box yMin] && $y_row < [$box yMax] && abs($y - $y_row) < [$box dy]} {
            set site   [[$row getSite] getWidth]
            set width  [[$buffer getMaster] getWidth]
            set x_cell [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
            set x_cell [expr {[$box xMin] + (($x_cell - [$box xMin]) / $site) * $site}]
            $buffer setOrient [$row getOrient]
            $buffer setLocation $x_cell [$box yMin]
            break
        }
    }
    lappend port_buffers $buffer
    lappend port_nets $net
}
puts "Port buffers at their pins: [llength $port_buffers]"

# A buffer whose pin faces the rows of a region joins the region's group,
# since legal placement keeps every other cell out of a region.
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
        continue
    }
    set joined 0
    foreach buffer $port_buffers {
        lassign [$buffer getLocation] x y
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $group addInst $buffer
                incr joined
                break
            }
        }
    }
    if {$joined > 0} {
        puts "Port buffers in [$group getName]: $joined"
    }
}

estimate_parasitics -placement
repair_design

detailed_placement

# The buffers are fixed once legal, since the improvement pass and later
# legal placements pulled result port buffers up to 36 um towards the
# inverters that drive them.
foreach buffer $port_buffers {
    $buffer setPlacementStatus FIRM
}

# The spare modules are fixed once legal too. The tree and repair buffers'
# legal placements spread one module of vdec_small over 10.5 um, beyond
# the 10 um within which the spare report counts a module as whole.
set spare_count 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr spare_count
    }
}
puts "Spare cells fixed: $spare_count"
improve_placement
check_placement -verbose
foreach buffer $port_buffers {
    $buffer setDoNotTouch 1
}
foreach net $port_nets {
    $net setDoNotTouch 1
}

write_db  $stage_out
write_def [file rootname $stage_out].def

# --------------------------------------------------------------------------
# Timing at the slow corner, ideal clocks
# --------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area

# Worst and total negative slack per clock, in ps
puts [format "\n%-10s %10s %12s %10s" clock wns tns failing]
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

# Pipeline stages of the convolution path, each named by the endpoints that
# close it. The stages from the bank read to the accumulators must lie
# within 60 ps of each other after routing.
set stages [unit_patterns {
    index_address {u_index_table.macro/*}
    window        {u_seq.entry_*}
    bank_address  {u_feature_bank*.macro/*}
    bank_read     {u_gather.operand_*}
    weight_read   {*u_column.weight_word*}
    products      {*u_column.product*}
    tree          {*u_column.tree_*}
    accumulate    {*u_column.acc_sum*}
}]
set spread_stages {bank_read products tree accumulate}

dict for {stage pattern} $stages {
    dict set stage_slack $stage {}
}
foreach end [dict get $clock_ends core_clk] {
    set pin [get_full_name [$end pin]]
    dict for {stage pattern} $stages {
        if {[string match $pattern $pin]} {
            dict lappend stage_slack $stage [sta::time_sta_ui [$end slack]]
            break
        }
    }
}

puts [format "\n%-14s %10s %10s" stage endpoints wns]
dict for {stage slacks} $stage_slack {
    if {[llength $slacks] == 0} {
        puts [format "%-14s %10d %10s" $stage 0 none]
        continue
    }
    set worst [tcl::mathfunc::min {*}$slacks]
    puts [format "%-14s %10d %10.1f" $stage [llength $slacks] $worst]
    if {$stage in $spread_stages} {
        lappend spread $worst
    }
}
if {[info exists spread] && [llength $spread] == [llength $spread_stages]} {
    puts [format "Stage spread, bank read to accumulate: %.1f ps" \
              [expr {[tcl::mathfunc::max {*}$spread] - [tcl::mathfunc::min {*}$spread]}]]
}

puts "\nTwenty worst setup paths per clock"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1

puts "\nCell density per band"
report_band_densities $block
