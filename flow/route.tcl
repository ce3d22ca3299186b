# ==========================================================================
# route.tcl: global and detailed routing with timing repair
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage_table.tcl]

set report_dir [file dirname $stage_out]

# Estimates from here on foretell the extraction of the routed wires.
set_extraction_rules_file $platform/rcx_patterns.rules
set_wire_rc -clock -layer M5

# --------------------------------------------------------------------------
# Global routing
# --------------------------------------------------------------------------

# The layers keep their full capacity. At the platform's adjustment of
# 0.25 the route still ended over capacity beside the weight buffers' pins,
# and at none it ends without overflow and the detailed route closes.
# Overflow stops the stage.
global_route -verbose -congestion_report_file $report_dir/7_congestion.rpt

estimate_parasitics -global_routing
puts "\nGlobal route before repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# --------------------------------------------------------------------------
# Repair on global routes
# --------------------------------------------------------------------------

set setup_margin $stage_margin
set hold_margin $hold_margin_placed
global_route -start_incremental
repair_design

# Setup in functional mode, hold with scan_en free, as in the tree stage
set_case_analysis 0 [get_ports scan_en]
report_stage_table "Stage table on global routes before repair"
apply_stage_margins $stage_margins
repair_timing -setup -setup_margin $setup_margin

# Hold repair keeps 30 ps more than the setup margin, as in the tree stage.
set wrapper_nets [sram_wrapper_nets]
set_dont_touch $wrapper_nets
hold_repair -hold_margin $hold_margin -setup_margin [expr {$setup_margin + 30}]
unset_dont_touch $wrapper_nets
# Area and then threshold flavor are recovered on the paths that the
# repairs left above their margin, the stage ends at their stage margin
# (stage_table.tcl). The power recovery of repair_timing changed no cell
# here (run 33).
if {$vt_recovery} {
    recover_area $setup_margin
    recover_slvt $setup_margin
}
release_stage_margins
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
report_stage_table "Stage table on global routes after setup and hold repair"
puts "\nGlobal route after repair"
report_design_area
report_cell_usage
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format end

write_db [file rootname $stage_out]_global.odb

# --------------------------------------------------------------------------
# Detailed routing
# --------------------------------------------------------------------------

set drc_file $report_dir/7_route_drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_file -verbose 1

# ASAP7 has no antenna rules, so the check is expected to find nothing.
set antenna_nets [check_antennas -report_file $report_dir/7_antenna.rpt]
if {$antenna_nets > 0} {
    repair_antennas -jumper_only
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_file -verbose 1
    set antenna_nets [check_antennas -report_file $report_dir/7_antenna.rpt]
}

# Router DRC markers, counted from its report
detailed_route -check_only -output_drc $drc_file -verbose 0
set file [open $drc_file]
set drc_count [regexp -all -line {^violation type:} [read $file]]
close $file
set wiring_count [check_wiring]
puts "\nRouter DRC markers: $drc_count, antenna nets: $antenna_nets, wiring faults: $wiring_count"

write_db  $stage_out
write_def [file rootname $stage_out].def
