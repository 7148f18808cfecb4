# SRAM clock report of a routed tile (CLOCK_BUILD), for comparing releases

source flow/common.tcl
source flow/bank21/tile.tcl
set build_dir $::env(CLOCK_BUILD)

read_platform {SS FF}
read_db $build_dir/final/ucm_bank.odb
set ::clock_tree_built 1
read_constraints $::env(BANK_SDC)
set_propagated_clock [all_clocks]
read_spef $build_dir/final/ucm_bank.spef
report_sram_clock $::env(CLOCK_REPORT)
