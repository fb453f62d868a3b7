# ==============================================================================
# router_hooks.tcl : the router's own commands for the layout scripts
# ==============================================================================

# ------------------------------------------------------------------------------
# Net layers
# ------------------------------------------------------------------------------
# laypnr's detailed_route may leave the global guides of a long net for
# Metal4 and Metal5, and -top_routing_layer routes anew every net with wire
# above it. set_net_routing holds the named nets alone.
proc router_hold_net_layers {nets range} {
    set_net_routing -layers $range $nets
}

proc router_release_net_layers {nets} {
    set_net_routing -reset $nets
}
