# ==========================================================================
# eco.tcl: hold repair on the extracted routed layout
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage_table.tcl]

set block     [ord::get_db_block]
set stage_dir [file dirname $stage_out]

# --------------------------------------------------------------------------
# Extracted parasitics
# --------------------------------------------------------------------------

# Hold at the SRAM pins came out up to 15 ps worse on the extracted wires
# than the global-route estimate that the route stage repaired against.
# The last misses are mended here, on the routed wires.
set rules $platform/rcx_patterns.rules
define_process_corner -ext_model_index 0 $rules

proc extract_and_read {stage_dir} {
    extract_parasitics -ext_model_file $::rules -allow_connection_faults
    foreach corner $::corners {
        write_spef $stage_dir/eco_$corner.spef
    }
    foreach corner $::corners {
        read_spef -corner $corner $stage_dir/eco_$corner.spef
    }
}

proc report_slack {title} {
    puts "\n$title"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
}

extract_and_read $stage_dir
report_slack "Routed, before repair"
report_stage_table "Stage table on the routed wires before the hold repair"

# --------------------------------------------------------------------------
# Hold repair
# --------------------------------------------------------------------------

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

# Scan enable stays free, as in the earlier repairs, and the SRAM wrapper
# nets stay untouched so that the delay lands on the write branch. Only
# the ends that miss are mended, and the setup margin of the stages is
# kept, so that the round changes little on routed wires. The margin adds
# 2 ps to the hold goal, above the most by which this extraction read hold
# above the sign-off extraction at the hold-critical ends (setup.tcl).
set hold_margin  $hold_margin_routed
set setup_margin $stage_margin
set wrapper_nets [sram_wrapper_nets]
set_dont_touch $wrapper_nets

# Sign-off times each corner in a session of its own, where the port
# budgets count from the register nearest that corner's mean arrival, and
# it read the hold of ld_data at FF up to 8 ps below this session, which
# takes one register for both corners. The repair therefore launches the
# inputs 10 ps early, so that their hold keeps the goal at sign-off.
set port_hold_margin 10
set port_inputs [dict create \
    core_clk [get_ports {ld_valid ld_data[*] res_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}] \
    fab_clk  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[8]}]]
dict for {clock ports} $port_inputs {
    set_input_delay -min -$port_hold_margin {*}[at_mean_arrival $clock] $ports
}

global_route -start_incremental
apply_stage_margins $stage_margins
hold_repair -hold_margin $hold_margin -setup_margin $setup_margin -hold_missed_only
release_stage_margins

# A register may drive 24 loads, which the register copies of the RTL
# keep, but repair can merge loads back onto a register. The farther half
# of the loads of any register over the limit goes behind a buffer.
set load_limit 24
set split 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set loads {}
        lassign [$iterm getAvgXY] found x y
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lassign [$load getAvgXY] found load_x load_y
                lappend loads [list [expr {abs($load_x - $x) + abs($load_y - $y)}] $load]
            }
        }
        if {[llength $loads] <= $load_limit} {
            continue
        }
        set far [lrange [lsort -integer -decreasing -index 0 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
        set pins [lmap entry $far { sta::find_pin "[[[lindex $entry 1] getInst] getName]/[[[lindex $entry 1] getMTerm] getName]" }]
        insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins \
            -buffer_name fanout_split_$split -net_name fanout_split_$split
        incr split
    }
}
puts "ECO: $split register nets split at $load_limit loads"

# A hold buffer on a long wire can break the slew limit, which the route
# stage's design repair no longer sees.
repair_design

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added $inst
    }
}
puts "\nECO: [llength $added] cells added"

# --------------------------------------------------------------------------
# Placement and wiring of the new cells
# --------------------------------------------------------------------------

# Only the new cells move in legalization. Every net that meets a new cell
# loses its wires and is routed again.
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [dict size $touched] nets rerouted"
global_connect
global_route -end_incremental
unset_dont_touch $wrapper_nets

set drc_file $stage_dir/7_eco_drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_file -verbose 1

detailed_route -check_only -output_drc $drc_file -verbose 0
set file [open $drc_file]
set drc_count [regexp -all -line {^violation type:} [read $file]]
close $file
set wiring_count [check_wiring]
puts "\nRouter DRC markers: $drc_count, wiring faults: $wiring_count"

write_db  $stage_out
write_def [file rootname $stage_out].def

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

extract_and_read $stage_dir
report_slack "Routed, after repair"
report_stage_table "Stage table on the routed wires after the hold repair"
report_sram_hold_buffers
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format end
