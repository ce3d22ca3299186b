# ==========================================================================
# eco_settings.tcl: layout tool options of the metal-only ECO
# ==========================================================================

# The router keeps the named nets to a range of layers. A net whose wire
# lies outside the range is routed again as a whole.
proc keep_nets_to_layers {net_names bottom top} {
    set_net_routing -layers $bottom-$top [get_nets $net_names]
}
