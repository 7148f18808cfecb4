# ucm_bank detailed route

source flow/common.tcl
set build_dir $::env(BANK_BUILD)
set stage_dir $build_dir/droute
file mkdir $stage_dir

read_platform {SS FF}
read_db $build_dir/groute/ucm_bank.odb
set ::clock_tree_built 1
read_constraints $::env(BANK_SDC)
set_propagated_clock [all_clocks]
read_wire_values

detailed_route -bottom_routing_layer M2 -top_routing_layer M5 \
  -output_drc $stage_dir/violations.rpt -verbose 1
check_violations $stage_dir/violations.rpt

write_stage $stage_dir ucm_bank
