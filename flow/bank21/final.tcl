# ucm_bank release 2.1 finish: release 1.0's tile finish on the last repair
# pass, with the report of the SRAM's clock

source flow/common.tcl
source flow/bank21/tile.tcl
set build_dir $::env(BANK_BUILD)
set stage_dir $build_dir/final
file mkdir $stage_dir

read_platform {SS FF}
read_db $build_dir/coupling_again/ucm_bank.odb
set ::clock_tree_built 1
read_constraints $::env(BANK_SDC)
set_propagated_clock [all_clocks]
read_wire_values

# Fill on every row, the rails alone, as release 1.0's tile
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_supplies

# Database, layout and netlist without taps and fillers
write_db $stage_dir/ucm_bank.odb
write_def $stage_dir/ucm_bank.def
write_verilog -remove_cells {TAPCELL_* FILLER*} $stage_dir/ucm_bank.v

# Parasitics
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/ucm_bank.spef
read_spef $stage_dir/ucm_bank.spef
report_clock_arrivals $stage_dir/arrivals.rpt
report_sram_clock $stage_dir/sram_clock.rpt
report_stage_timing $stage_dir/timing.rpt
