# ==========================================================================
# mode_constraints.tcl: constraints of one mode for hand-off
# ==========================================================================

# The port delays are written as they follow the final clock tree, and
# scan_en keeps the value of the mode. The constraints choose the register
# nearest the mean clock arrival as the reference of the port delays when
# they are read, so they are read again once the parasitics are in: chosen
# before them, on arrivals without wires, the reference of core_clk lay
# 10.5 ps after the mean at SS on the routed layout of vdec (run 36).
source [file join [file dirname [info script]] setup.tcl]

read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)
write_sdc -digits 3 $stage_out
