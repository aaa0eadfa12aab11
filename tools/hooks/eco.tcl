# The router's own commands for an ECO on a routed database.

# Opens the session of edits whose routes follow_edits updates.
proc eco_open_edits {} {
  follow_edits
}

# Brings the routed design to the functions of the patched netlist,
# keeping the cells that still serve. Returns the nets with other pins.
proc eco_take_netlist {netlist} {
  return [update_netlist $netlist]
}

# Places the changed cells, routes the changed nets in detail and extracts.
proc eco_route_edits {bottom_layer top_layer} {
  return [follow_edits -detailed -route_args [list -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer]]
}

# Repairs setup, hold and limits on the extracted wires, routing each round.
proc eco_repair {setup_margin hold_margin bottom_layer top_layer} {
  repair_routed_timing -more_rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# Repairs the new logic on estimated wires before it is routed: limits,
# setup, then hold. Paths that cross the die may cost area.
proc eco_repair_placed {setup_margin hold_margin} {
  set_opt_config -area_per_period 20 -close_reachable 1
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
}
