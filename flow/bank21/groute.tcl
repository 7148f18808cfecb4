# ucm_bank release 2.1 global route, with setup and hold repaired on the
# routes with the router's coupling model and without it

source flow/common.tcl
source flow/bank21/tile.tcl
source $::env(LAYOUT_OPTIONS)
set build_dir $::env(BANK_BUILD)
set stage_dir $build_dir/groute
file mkdir $stage_dir

read_platform {SS FF}
read_db $build_dir/cts/ucm_bank.odb
set_repair_options
set ::clock_tree_built 1
read_constraints $::env(BANK_SDC)
set_propagated_clock [all_clocks]
read_wire_values
set_flow_dont_use
unset_dont_use {HB*}

# Layers
# Signals and the clock stay on M2 to M5, so that M6 and M7 are free for
# the top over the whole tile.
set_routing_layers -signal M2-M5 -clock M2-M5

global_route -congestion_report_file $stage_dir/congestion.rpt -verbose

# Repair on the routes
# First with the router's coupling estimate, so that the ends that coupling
# takes below their margins get stronger drivers, then without it to the
# margins of release 1.0's tile.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
coupling_on_tile
repair_timing -setup -setup_margin $::env(T21_COUPLING_SETUP)
repair_timing -hold -hold_margin $::env(T21_COUPLING_HOLD) -max_buffer_percent 60
coupling_off
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5 -max_buffer_percent 60
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt
check_placement -verbose
check_supplies 0

estimate_parasitics -global_routing
report_clock_arrivals $stage_dir/arrivals.rpt
report_sram_clock $stage_dir/sram_clock.rpt
report_stage_timing $stage_dir/timing.rpt
write_guides $stage_dir/ucm_bank.guide
write_stage $stage_dir ucm_bank
