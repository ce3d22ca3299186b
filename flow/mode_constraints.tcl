# ==========================================================================
# mode_constraints.tcl: constraints of one mode for hand-off
# ==========================================================================

# The port delays are written as they follow the final clock tree, and
# scan_en keeps the value of the mode.
source [file join [file dirname [info script]] setup.tcl]

read_spef $::env(SPEF_FILE)
write_sdc -digits 3 $stage_out
