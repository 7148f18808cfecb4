# ucm_bank clock tree, with setup repaired at SS and hold at FF

source flow/common.tcl
set build_dir $::env(BANK_BUILD)
set stage_dir $build_dir/cts

read_platform {SS FF}
read_db $build_dir/place/ucm_bank.odb
read_constraints $::env(BANK_SDC)
read_wire_values
set_flow_dont_use
set_routing_layers -signal M2-M5 -clock M2-M5

# Clock tree
# Clock wires are priced as M5, which has a third of the resistance that
# the platform's clock wire figure assumes.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival at the port registers, which the
# constraints find once the tree is built
set ::clock_tree_built 1
read_constraints $::env(BANK_SDC)
set_propagated_clock [all_clocks]
check_constrained

# Repair
estimate_parasitics -placement
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 10 -max_buffer_percent 60
detailed_placement
check_placement -verbose
check_supplies 0

estimate_parasitics -placement
report_clock_skew > $stage_dir/skew.rpt
report_stage_timing $stage_dir/timing.rpt
write_stage $stage_dir ucm_bank
