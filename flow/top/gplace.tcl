# tevel_ucm global placement and scan chains

source flow/common.tcl
source $::env(LAYOUT_OPTIONS)
set build_dir $::env(TOP_BUILD)
set stage_dir $build_dir/gplace
set bank_views $::env(BANK_BUILD)/views

read_platform SS
read_lef $bank_views/ucm_bank.lef
read_liberty $bank_views/ucm_bank_SS.lib
read_db $build_dir/floorplan/tevel_ucm.odb
set_repair_options
read_constraints $::env(TOP_SDC)
read_wire_values
set_flow_dont_use
set_routing_layers -signal M2-M7 -clock M2-M7

# Global placement
# The crossbar's buses run the length of the channel, and at a density of
# 0.6 the global route overfilled its west half by about 5,700 tracks. A
# density of 0.4 and a site of room on either side of every cell spread the
# channel's logic east and leave about a third of that. The placer's own
# timing repair ran while the cells still lay on top of each other, and its
# 13,250 repeaters stayed in the netlist; placement now leaves the netlist
# as it is, and the repair after it buffers what the spread cells need.
global_placement -timing_driven -density 0.4 -pad_left 1 -pad_right 1 -keep_resize_below_overflow 0

# Scan chains
# Fifteen chains on clk, each holding one or two tiles' chains whole, and
# one on axil_clk.
set scan_chain_count 16
set scan_band 10.8
set scan_block_clock clk
set scan_block_length 388
source scripts/scan_stitch.tcl
check_constrained
check_macros
check_supplies 0

estimate_parasitics -placement
report_stage_timing $stage_dir/timing.rpt
write_stage $stage_dir tevel_ucm
