# Options of laypnr's own for release 2.2's ECO on release 2.0's top, sourced by flow/top/eco.tcl

# ECO repair
# As release 1.1's (tools/layout_eco.tcl), but timed with the router's
# coupling estimate, as release 2.0's top was repaired: copied cones drive
# their new nets with the sizes that synthesis gave them for short local
# wires, and coupling on those nets takes setup below 0 where plain timing
# sees hundreds of ps to spare. Hold is repaired without coupling, as in
# release 1.1: the registers' own outputs are among the edited nets, and a
# hold buffer there would delay every path that they start.
proc eco_repair {} {
  coupling_on
  estimate_parasitics -global_routing
  repair_design -max_wire_length $::env(REPEATER_PITCH)
  repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -skip_last_gasp -skip_cell_moves
  coupling_off
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin 5 -hold_missed_only
}
