# tevel_ucm release 2.0 global route, with room for long late nets, its congestion map and timing

source flow/common.tcl
source $::env(LAYOUT_OPTIONS)
set build_dir $::env(TOP_BUILD)
set stage_dir $build_dir/groute
file mkdir $stage_dir
set bank_views $::env(BANK_BUILD)/views

read_platform {SS FF}
read_lef $bank_views/ucm_bank.lef
read_liberty -corner SS $bank_views/ucm_bank_SS.lib
read_liberty -corner FF $bank_views/ucm_bank_FF.lib
read_db $build_dir/cts/tevel_ucm.odb
set_repair_options
read_wire_values
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_flow_dont_use

# Layers
# Signals and clocks on M2 to M7, with M8 and M9 left to the supply mesh.
# The tiles block M1 to M5 over their whole area, so the top crosses the
# tile rows on M6 and M7 alone.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Global route
# The route stops on overflow; the congestion report is written either way.
global_route -congestion_report_file $stage_dir/congestion_first.rpt -verbose

# Repair on the routes' wires
# The routes are updated where repair moved or added cells. The tiles'
# views are those of the routed tile, so hold keeps a small margin only.
# Long nets that still miss get a rule that keeps the next tracks free
# where tracks are left, and repeaters keep their pitch.
# Setup and hold are repaired with the router's coupling estimate, so that
# the ends that coupling takes below 0 get stronger drivers and repeaters.
set_wiring_options
coupling_on
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -max_wire_length $::env(REPEATER_PITCH)
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 0 -max_buffer_percent 30
coupling_off
repair_timing -hold -hold_margin 5 -max_buffer_percent 30
set_placement_padding -global -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt -verbose
write_guides $stage_dir/tevel_ucm.guide
check_placement -verbose
check_macros
check_supplies 0

estimate_parasitics -global_routing
report_clock_skew > $stage_dir/skew.rpt
report_stage_timing $stage_dir/timing.rpt
write_stage $stage_dir tevel_ucm
