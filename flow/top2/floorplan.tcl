# tevel_ucm release 2.0 floorplan: release 1.2's outline, tiles, grid and pins, with placement regions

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
set scan_exclude {*sync*}
source scripts/scan_swap.tcl

source flow/top/grid.tcl

# Pins
# The chip holds the block's abstract, so every pin keeps release 1.2's
# place, layer and size.
source flow/top2/pins.tcl
set unplaced [lmap bterm [[ord::get_db_block] getBTerms] {
  expr {[$bterm getFirstPinPlacementStatus] eq "NONE" && [[$bterm getNet] getSigType] ni {POWER GROUND} ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} {
  error "[llength $unplaced] pins have no place, first [lrange $unplaced 0 9]"
}

source flow/top2/regions.tcl

write_stage $stage_dir tevel_ucm
