# Options of laypnr's own for release 2.0's top, on top of release 1.0's

source tools/layout_top.tcl

# Wiring
# -wide_late_nets 1 lets setup repair on the global routes give long late
# nets laypnr's LATE_NDR rule (the next tracks kept free) where that gains
# time and tracks are left. Called after read_db; kept in the database. In
# release 2.0's layout it gave the rule to no net, since the channel's west
# half has no tracks to spare.
proc set_wiring_options {} {
  set_opt_config -wide_late_nets 1
}

# Repair with coupling
# The aim with its fitted terms off times coupling alone on top of the plain
# timer (the crosstalk analysis shows that the aim with its crosstalk terms
# off equals the plain timer at every end). Its cures of nets that
# neighbours throw stay off, as in release 1.0, so repair only mends ends
# that miss with coupling. The aim is kept in the database, so the stage
# turns it off again before it reports and writes.
proc coupling_on {} {
  set_signoff_parts -reset
  set_signoff_aim
  set_signoff_parts -fitted_terms 0 -noise_cures 0
}

proc coupling_off {} {
  set_signoff_aim -off
  set_signoff_parts -reset
  set_signoff_parts -noise_cures 0
}

# Repair after detailed routing: laypnr's repair_routed_timing extracts
# (with the couplings by pairs), repairs, routes the changes and undoes a
# round that loses. -all_gains keeps the rounds with coupling going while
# they gain at all, since their ends lie too far below 0 for the default
# rule that a round must close them. Every net is extracted exactly
# (-exact), as the crosstalk analysis extracts it: by default only the nets
# near the worst slack are, and the rest about 2% off.
proc routed_extract_args {rules} {
  return [list -ext_model_file $rules -pairs -exact]
}

proc repair_routed_with_coupling {rules rounds setup_margin} {
  coupling_on
  repair_routed_timing -rounds $rounds -all_gains -setup_margin $setup_margin -skip_hold \
    -extract_args [routed_extract_args $rules] -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
  coupling_off
}

proc repair_routed_plain {rules setup_margin hold_margin} {
  repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [routed_extract_args $rules] -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
}
