# ROUTER HOOKS
# The clock trunks keep to their layers net by net. The router's own command does that, and
# holds it through repairs and new buffers.
proc route_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}
