# ucm_bank placement: global placement, scan chain, repair, legal placement

source flow/common.tcl
set build_dir $::env(BANK_BUILD)
set stage_dir $build_dir/place

read_platform SS
read_db $build_dir/floorplan/ucm_bank.odb
read_constraints $::env(BANK_SDC)
read_wire_values
set_flow_dont_use
set_routing_layers -signal M2-M5 -clock M2-M5

# Global placement
# The strip is mostly empty. A low density target spreads the logic along
# the SRAM's pins, which shortens the paths to them.
global_placement -timing_driven -density 0.5

# Scan chain
source scripts/scan_stitch.tcl
check_constrained

# Port buffers
# Every port meets a buffer, which its budget counts, so that the top sees
# the same small load and drive at every pin of the tile.
buffer_ports -inputs -outputs

# Repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 20
detailed_placement
check_placement -verbose
check_supplies 0

estimate_parasitics -placement
report_stage_timing $stage_dir/timing.rpt
write_stage $stage_dir ucm_bank
