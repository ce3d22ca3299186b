# ==========================================================================
# vdec_func.sdc: functional mode constraints for vdec
# ==========================================================================

# Units are ps and fF, taken from the standard-cell Liberty read first.

# The core_clk period is that of the speed grade, 1000 ps for 1.0 GHz and
# 833 ps for 1.2 GHz, set by the environment (CORE_PERIOD). The scan
# budgets, the reset bound and the crossing bounds follow it. The stream
# delays do not, because the NPU's shared memory at the far end of both
# streams does not get faster with core_clk.
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 1000}]
set fab_period  2000

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk  -period $fab_period  [get_ports fab_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks fab_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk fab_clk}]

# Ideal clocks until the layout flow has built the tree and sets
# ::clock_tree_built, after which every clock is propagated.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Scan shift is off in functional operation. The layout flow sets
# ::scan_enable_free to 1 to leave scan_en switching, so that placement and
# hold repair also see the shift paths through the scan multiplexers.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# --------------------------------------------------------------------------
# Drivers, loads and derates
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros come with a typical view only, so their delays carry a
# wider derate than the cells.
set sram_cells [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# --------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside  [at_mean_arrival fab_clk]

# Load stream and result stream, core_clk, at both grades
set stream_inputs  [get_ports {ld_valid ld_data[*] res_ready}]
set stream_outputs [get_ports {ld_ready res_valid res_data[*]}]
set_input_delay  {*}$core_outside -max 500 $stream_inputs
set_input_delay  {*}$core_outside -min 0   $stream_inputs
set_output_delay {*}$core_outside -max 450 $stream_outputs
set_output_delay {*}$core_outside -min 0   $stream_outputs

# AHB-Lite slave, fab_clk
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay  {*}$fab_outside -max 800 $ahb_inputs
set_input_delay  {*}$fab_outside -min 0   $ahb_inputs
set_output_delay {*}$fab_outside -max 800 $ahb_outputs
set_output_delay {*}$fab_outside -min 0   $ahb_outputs

# Interrupt, fab_clk
set_output_delay {*}$fab_outside -max 400 [get_ports irq]
set_output_delay {*}$fab_outside -min 0   [get_ports irq]

# Scan ports, 40% of the period of the chain's clock. Chains 0 to 7 run on
# core_clk and chain 8 on fab_clk.
set core_scan_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay  {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay  {*}$fab_outside  -max [expr {0.4 * $fab_period}] [get_ports {scan_in[8]}]
set_input_delay  {*}$fab_outside  -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fab_outside  -max [expr {0.4 * $fab_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$fab_outside  -min 0 [get_ports {scan_out[8]}]

# --------------------------------------------------------------------------
# Asynchronous reset inputs
# --------------------------------------------------------------------------

# Each reset port only feeds the first stage of its own reset synchronizer,
# so it has no clock and no hold requirement. Its wire delay is held to one
# core_clk period to keep both domains' reset entry within a known number of
# edges.
set reset_ports [get_ports {core_rst_n fab_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# --------------------------------------------------------------------------
# Crossings between core_clk and fab_clk
# --------------------------------------------------------------------------

# The clocks are asynchronous. Every transfer is either a toggle or flag into
# a two-flop synchronizer, or address, data and read data held stable until
# a synchronized toggle qualifies them, so hold is not checked across. Setup
# is bounded to one core_clk period, well inside the two synchronizer cycles
# that pass before held data is sampled.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
