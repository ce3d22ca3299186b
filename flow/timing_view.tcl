# ==========================================================================
# timing_view.tcl: Liberty model of one corner
# ==========================================================================

# The session holds one corner (CORNERS), because with several loaded the
# model takes delays of the wrong one. The constraints have no driving
# cells, which the model would otherwise count into every arc, and scan_en
# stays free, so that the shift arcs are kept.
source [file join [file dirname [info script]] setup.tcl]

set corner [lindex $corners 0]
read_spef $::env(SPEF_FILE)

write_timing_model -library_name vdec_$corner -cell_name vdec $stage_out
