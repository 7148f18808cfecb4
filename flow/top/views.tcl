# tevel_ucm timing view of one corner (VIEW_CORNER) for the chip, from the final top
#
# Each corner gets a session of its own, since with several corners loaded
# the fast view takes the slow clock-to-output.

source flow/common.tcl
set build_dir $::env(TOP_BUILD)
set stage_dir $build_dir/views
set corner $::env(VIEW_CORNER)
set bank_views $::env(BANK_BUILD)/views
file mkdir $stage_dir

read_platform $corner
read_lef $bank_views/ucm_bank.lef
read_liberty $bank_views/ucm_bank_$corner.lib
read_db $build_dir/final/tevel_ucm.odb
set ::clock_tree_built 1
read_constraints $::env(TOP_VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $build_dir/final/tevel_ucm.spef

write_timing_model -library_name tevel_ucm_$corner $stage_dir/tevel_ucm_$corner.lib

# Abstract
# Every layer, M1 to M9, is blocked over the whole block, so the chip routes
# around it and reaches the supply at the M9 pins.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/tevel_ucm.lef
}
