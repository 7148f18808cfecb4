# Options of laypnr's own for release 2.2's ECO on release 2.0's top, sourced by flow/top/eco.tcl

# ECO repair
# As release 1.1's (tools/layout_eco.tcl), but timed with the router's
# coupling estimate, as release 2.0's top was repaired: copied cones drive
# their new nets with the sizes that synthesis gave them for short local
# wires, and coupling on those nets takes setup below 0 where plain timing
# sees hundreds of ps to spare. Hold waits for the routed wires: on the
# global routes' estimate it put two buffers at the output of a command
# register, whose own feedback is an edited net, and they cost every path
# that the register starts 31 ps.
proc eco_repair {} {
  coupling_on
  estimate_parasitics -global_routing
  repair_design -max_wire_length $::env(REPEATER_PITCH)
  repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -skip_last_gasp -skip_cell_moves
  coupling_off
}

# Repair on the routed wires
# Timed as in function (scan_en at 0) with the couplings by pairs, as the
# crosstalk analysis times them. The nets of every path that misses the
# margin with coupling are opened to buffers beside the ECO's own, since
# new wires also couple into start paths that pass them. Hold is then
# repaired without coupling to 5 ps on the open nets.
proc eco_routed_repair {rules} {
  set margin $::env(COUPLING_MARGIN)
  set block [ord::get_db_block]
  coupling_on
  set_case_analysis 0 [get_ports scan_en]
  extract_parasitics {*}[routed_extract_args $rules]
  set opened 0
  foreach path_end [find_timing_paths -path_delay max -corner SS -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_register_clock]} {
        continue
      }
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {$net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        incr opened
      }
    }
  }
  puts "eco: $opened held nets opened on paths below $margin ps with coupling"
  repair_routed_timing -rounds 4 -all_gains -setup_margin $margin -skip_hold \
    -extract_args [routed_extract_args $rules] -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
  unset_case_analysis [get_ports scan_en]
  coupling_off
  repair_routed_timing -rounds 2 -hold_margin 5 \
    -extract_args [routed_extract_args $rules] -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
}
