# tevel_ucm finish: fill, final views and timing on extracted wires

source flow/common.tcl
set build_dir $::env(TOP_BUILD)
set stage_dir $build_dir/final
file mkdir $stage_dir
set bank_views $::env(BANK_BUILD)/views

read_platform {SS FF}
read_lef $bank_views/ucm_bank.lef
read_liberty -corner SS $bank_views/ucm_bank_SS.lib
read_liberty -corner FF $bank_views/ucm_bank_FF.lib
# Release 2.0's top finishes after its repair stage
set input_stage [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "route"}]
read_db $build_dir/$input_stage/tevel_ucm.odb
read_wire_values
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Fill
# Every row is filled with plain fillers of each threshold, next to cells of
# their own implant; decap cells put in after the route could break spacing
# to its wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_supplies

# The database and DEF are written ahead of extraction, which drops the
# router's patches. The netlist leaves out the taps and fillers.
write_db $stage_dir/tevel_ucm.odb
write_def $stage_dir/tevel_ucm.def
write_verilog -remove_cells {TAPCELL_* FILLER*} $stage_dir/tevel_ucm.v

# Timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/tevel_ucm.spef
read_spef $stage_dir/tevel_ucm.spef
report_clock_skew > $stage_dir/skew.rpt
report_stage_timing $stage_dir/timing.rpt
