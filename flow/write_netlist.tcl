# ==========================================================================
# write_netlist.tcl: Verilog netlist of a placed database
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

# Taps have no function and no Liberty view.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $stage_out
