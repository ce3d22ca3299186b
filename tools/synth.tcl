# ==========================================================================
# synth.tcl: gatesyn script for either block at the slow corner
# ==========================================================================

# Words: output folder, thread count, then the RTL files in order. The top
# module and its SRAMs come from the environment (BLOCK, MACROS).
set top       [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "vdec"}]
set macros    [expr {[info exists ::env(MACROS)] ? $::env(MACROS) : {fakeram_256x64 fakeram_256x128 fakeram7_64x256}}]
set out_dir   [lindex $argv 0]
set threads   [lindex $argv 1]
set rtl_files [lrange $argv 2 end]

set_thread_count $threads

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

if {[info exists ::env(ASAP7_LIB_DIR)]} {
    set lib_dir $::env(ASAP7_LIB_DIR)
} else {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
}

# LVT is read first: it sets the units and gives the flip-flops
foreach flavor {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
}

# Typical-only SRAM views, read last because their units are ns and pF
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# Scan replaces DFFHQN by SDFH after the floorplan, so every flip-flop
# without that twin is barred, and the flip-flops come from LVT alone. The
# fractional-drive cells follow the platform's own list, which the layout
# flow also keeps out of repair. Clock gates are only those in the RTL.
set_dont_use {
    DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN*
    DHL* DLL* SDF* ICG*
    DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
    *x1p*_ASAP7* *xp*_ASAP7*
}

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

# Registers pair by name with the RTL, and the fan-out copies written in
# the RTL must not be joined again.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops
set_reset_inputs {core_rst_n fab_rst_n}

# Units stay grouped for the cell report, while logic is still optimised
# across their borders.
set_keep_hierarchy -all -across

read_rtl -top $top $rtl_files
link_design

# An always-enabled gate would otherwise be dissolved
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

read_sdc -read_dir /opt/signoff constraints/vdec_func.sdc

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# Aim 15% below the period. At the full period the multiplier stage came out
# 66 ps short in the timing of the whole, and the layout still has its
# wires and clock skew to come.
#
# Paths between registers are also derated by 0.7, which spares the port
# paths. The bank read stage starts at the SRAM clock-to-output and can't be
# slowed, so the logic stages behind it are built about as fast as synthesis
# can make them, to keep the routed stage slacks close together. An aim
# alone stops at the reach of the slowest port path.
set_layout_estimate -figures {aim 0.85 derate 0.7}

synthesize -effort medium -stages $out_dir/stages

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

write_netlist -flat -paths $out_dir/$top.v

report_results                        > $out_dir/results.txt
report_cell_usage                     > $out_dir/cells_by_unit.txt
report_design_area                    > $out_dir/area.txt
report_estimate                       > $out_dir/estimate.txt
report_checks -path_count 50 -format end > $out_dir/endpoints.txt
report_checks -path_count 10          > $out_dir/paths.txt
report_checks -group_path_count 1 -from [get_clocks fab_clk] -to [get_clocks fab_clk] > $out_dir/paths_fab.txt
