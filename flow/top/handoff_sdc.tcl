# tevel_ucm constraints of one mode (HANDOFF_MODE) with the port budgets resolved
#
# The project's constraints place the port budgets at the clock's mean
# arrival at the port registers, which takes the built tree. Written from the
# final top, they stand without the helpers that compute them.

source flow/common.tcl
set build_dir $::env(TOP_BUILD)
set stage_dir $build_dir/views
set mode $::env(HANDOFF_MODE)
set bank_views $::env(BANK_BUILD)/views
file mkdir $stage_dir

read_platform SS
read_lef $bank_views/ucm_bank.lef
read_liberty $bank_views/ucm_bank_SS.lib
read_db $build_dir/final/tevel_ucm.odb
set ::clock_tree_built 1
read_spef $build_dir/final/tevel_ucm.spef
set sdc_dir [expr {[info exists ::env(HANDOFF_SDC_DIR)] ? $::env(HANDOFF_SDC_DIR) : "constraints"}]
read_constraints $sdc_dir/tevel_ucm_$mode.sdc
write_sdc -no_timestamp $stage_dir/tevel_ucm_$mode.sdc
