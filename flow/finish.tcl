# ==========================================================================
# finish.tcl: fill, final database, extracted timing
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

set final_dir [file dirname $stage_out]

# --------------------------------------------------------------------------
# Filler cells
# --------------------------------------------------------------------------

# Plain fillers carry only the rails. Decap cells have metal of their own
# that could meet the routed wires. Each gap takes the flavor of its
# neighbours' implant, so all three are offered.
set filler_masters {}
foreach flavor {L R SL} {
    lappend filler_masters FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement -prefix FILLER_ $filler_masters
global_connect
check_placement -verbose

# --------------------------------------------------------------------------
# Final database, DEF and netlist
# --------------------------------------------------------------------------

# These are written ahead of extraction, which drops the router's patches.
write_db  $stage_out
write_def [file rootname $stage_out].def
file copy -force [file rootname $stage_out].def $final_dir/final.def

# Taps and fillers have no function and no Liberty view.
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $filler_masters] $final_dir/final.v

# --------------------------------------------------------------------------
# Extraction
# --------------------------------------------------------------------------

# The rules hold a single model, so both corners read the same parasitics.
# Each corner still gets a file of its own for the timing views.
set rules $platform/rcx_patterns.rules
define_process_corner -ext_model_index 0 $rules

# Markers that the router left are judged by the sign-off routing check.
# Extraction goes on past them, so that the timing below is still read.
extract_parasitics -ext_model_file $rules -allow_connection_faults
foreach corner $corners {
    write_spef $final_dir/final_$corner.spef
}
foreach corner $corners {
    read_spef -corner $corner $final_dir/final_$corner.spef
}

# --------------------------------------------------------------------------
# Timing
# --------------------------------------------------------------------------

report_design_area
report_cell_usage

report_clock_tree $corners
report_sram_hold_buffers

# Worst and total negative slack per corner and check, in ps
puts [format "\n%-8s %-6s %10s %12s" corner check wns tns]
foreach corner $corners {
    foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint]
        set slacks  [lmap end $ends { sta::time_sta_ui [$end slack] }]
        set failing [lmap slack $slacks { expr {$slack < 0 ? $slack : [continue]} }]
        puts [format "%-8s %-6s %10.1f %12.1f" $corner $check \
                  [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ 0.0 {*}$failing]]
    }
}

report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -scenes fast -fields {slew capacitance fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
