# tevel_ucm release 2.0: repair with repeaters at their pitch, and legal placement

source flow/common.tcl
source $::env(LAYOUT_OPTIONS)
set build_dir $::env(TOP_BUILD)
set stage_dir $build_dir/place
set bank_views $::env(BANK_BUILD)/views

read_platform SS
read_lef $bank_views/ucm_bank.lef
read_liberty $bank_views/ucm_bank_SS.lib
read_db $build_dir/gplace/tevel_ucm.odb
set_repair_options
read_constraints $::env(TOP_SDC)
read_wire_values
set_flow_dont_use
set_routing_layers -signal M2-M7 -clock M2-M7

# Port buffers
# Every port that switches gets a buffer of its own between it and the
# logic, as sign-off asks; hold repair alone left 26 AXI4-Lite inputs
# without one.
buffer_ports

# Repair
# Nets longer than the repeater pitch get repeaters at that pitch, which the
# specification derives for coupled M6 (section Sizes and margins).
# Legalization keeps the site of room that global placement gave each cell.
estimate_parasitics -placement
repair_design -max_wire_length $::env(REPEATER_PITCH)
repair_timing -setup -setup_margin 20
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
check_macros
check_supplies 0

estimate_parasitics -placement
report_stage_timing $stage_dir/timing.rpt
write_stage $stage_dir tevel_ucm
