# ==========================================================================
# pnr_settings.tcl: layout tool options outside OpenROAD's own
# ==========================================================================

# Setup repair with a margin goes by the worst end and stops there. The
# stages of the convolution pipeline are each within reach of the margin,
# so repair closes every end that can reach it.
set_opt_config -close_reachable 1

# The tree builder of laypnr takes bounds on skew and clock-pin slew, which
# OpenROAD's has no options for. The tree stage asks for them here.
proc clock_tree_bounds {max_skew max_slew} {
    return [list -max_skew $max_skew -max_slew $max_slew]
}
