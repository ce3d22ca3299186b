# ==========================================================================
# abstract.tcl: LEF abstract of the final layout
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

# Each routing layer in use is blocked over the whole die, apart from the
# pins, so the abstract is independent of the routing inside.
write_abstract_lef -bloat_occupied_layers $stage_out
