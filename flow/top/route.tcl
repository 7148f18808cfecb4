# tevel_ucm detailed route

source flow/common.tcl
set build_dir $::env(TOP_BUILD)
set stage_dir $build_dir/route
file mkdir $stage_dir
set bank_views $::env(BANK_BUILD)/views

read_platform {SS FF}
read_lef $bank_views/ucm_bank.lef
read_liberty -corner SS $bank_views/ucm_bank_SS.lib
read_liberty -corner FF $bank_views/ucm_bank_FF.lib
read_db $build_dir/groute/tevel_ucm.odb
read_wire_values
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_flow_dont_use
set_routing_layers -signal M2-M7 -clock M2-M7

# Detailed route
# The router follows the global route's guides and reports what rules it
# leaves broken.
read_guides $build_dir/groute/tevel_ucm.guide
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $stage_dir/antenna.rpt
check_placement -verbose
check_macros
check_supplies 0

write_stage $stage_dir tevel_ucm
