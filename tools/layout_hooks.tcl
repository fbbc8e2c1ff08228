# ROUTER HOOKS
# The clock trunks keep to their layers net by net. The router's own command does that, and
# holds it through repairs and new buffers.
proc route_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# The router's own netlist update on a routed design: registers, macros and ports take the
# signals of the new netlist, and every cell and wire that still serves stays. New cells are
# placed and globally routed, and only the paths that the change cost slack are repaired,
# timed on the extracted wires of the unchanged nets. Detailed routing follows.
proc change_netlist {netlist extract_args setup_margin} {
    update_layout -extract_args $extract_args -setup_margin $setup_margin $netlist
}

# The router's own repair of a routed design: it repairs timing and limits on extracted
# parasitics, routes and extracts again, and undoes a round that made things worse. With the
# base meeting its margins, only the paths through changed logic are worked on.
proc repair_routed {extract_args route_args setup_margin} {
    repair_routed_timing -extract_args $extract_args -route_args $route_args -setup_margin $setup_margin
}
