# Options of laypnr's own for release 2.1's tile, on top of release 2.0's
# top's (coupling_on, coupling_off, set_repair_options, routed_extract_args)

source tools/layout_top2.tcl

# Clock tree
# The tile's port budgets count from the mean arrival at the port
# registers, so the tree builder may not spend skew on timing: with its
# default it left the registers 15.7 ps apart, and with -max_skew it delayed
# the whole tree by 33 ps.
set tile_tree_options {-may_skew 0}

# Repair with coupling
# Under the aim, repair pads no end that meets hold for a margin: it takes
# the aim to hold what switching neighbours take. The tile's ends need the
# margin that the flat analysis sizes for the top's wires over them, so the
# aim's coupling factor is raised above sign-off's 2 (T21_COUPLING_FACTOR),
# which lengthens every coupling delta in proportion.
proc coupling_on_tile {} {
  set_signoff_parts -reset
  set_signoff_aim -coupling $::env(T21_COUPLING_FACTOR)
  set_signoff_parts -fitted_terms 0 -noise_cures 0
}

# Repair after detailed routing, on the tile's layers M2 to M5
proc tile_route_args {} {
  return {-bottom_routing_layer M2 -top_routing_layer M5}
}

proc repair_tile_with_coupling {rules rounds setup_margin hold_margin} {
  coupling_on_tile
  repair_routed_timing -rounds $rounds -all_gains -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [routed_extract_args $rules] -route_args [tile_route_args]
  coupling_off
}

proc repair_tile_plain {rules setup_margin hold_margin} {
  repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [routed_extract_args $rules] -route_args [tile_route_args]
}
