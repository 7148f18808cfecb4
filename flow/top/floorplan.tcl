# tevel_ucm floorplan: outline, tiles, rows and taps, scan flops, power grid, pins

source flow/common.tcl
set build_dir $::env(TOP_BUILD)
set stage_dir $build_dir/floorplan
set bank_views $::env(BANK_BUILD)/views

read_platform SS
read_lef $bank_views/ucm_bank.lef
read_liberty $bank_views/ucm_bank_SS.lib
read_verilog $::env(TOP_NETLIST)
link_design tevel_ucm
read_constraints $::env(TOP_SDC)
check_constrained

source flow/top/die.tcl

# Scan flops
# The reset synchronizers stay plain registers.
set scan_exclude {*sync*}
source scripts/scan_swap.tcl

source flow/top/grid.tcl

# Pins
# Request stream west, result stream east within the channel's height,
# AXI4-Lite and its clock and reset north, core clock, reset and scan south.
# North and south pins stay over the west region, where M5 is free.
set west_x1 [expr {$core_x0 + $west_width}]
set_io_pin_constraint -region left:* -pin_names [get_ports {req_t*}]
set_io_pin_constraint -region right:$channel_y0-$channel_y1 -pin_names [get_ports {res_t*}]
set_io_pin_constraint -region top:0-$west_x1 -pin_names [get_ports {s_axil_* axil_clk axil_rst_n}]
set_io_pin_constraint -region bottom:0-$west_x1 -pin_names [get_ports {clk rst_n scan_*}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_stage $stage_dir tevel_ucm
