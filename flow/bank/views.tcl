# ucm_bank abstract and timing view of one corner (VIEW_CORNER), from the routed tile
#
# Each corner gets a session of its own: with several corners loaded, every
# view would carry the slow clock-to-output. The constraints have no port
# drivers, which the model would otherwise add to every arc.

source flow/common.tcl
set build_dir $::env(BANK_BUILD)
set stage_dir $build_dir/views
set corner $::env(VIEW_CORNER)
file mkdir $stage_dir

read_platform $corner
read_db $build_dir/final/ucm_bank.odb
set ::clock_tree_built 1
read_constraints $::env(BANK_VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $build_dir/final/ucm_bank.spef

write_timing_model -library_name ucm_bank_$corner $stage_dir/ucm_bank_$corner.lib

# Abstract
# Every layer that the tile uses, M1 to M5, is blocked over the whole tile,
# which leaves M6 and up to the top.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/ucm_bank.lef
  write_verilog -remove_cells {TAPCELL_* FILLER*} $stage_dir/ucm_bank.v
}
