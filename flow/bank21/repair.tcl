# ucm_bank release 2.1: repair on the routed wires, with coupling and without
#
# The stage runs three times (REPAIR_PASS): with coupling, plain, and with
# coupling again. Every pass loads SS and FF, so that setup and hold are
# mended together: a pass at SS alone sped up port paths that then missed
# hold at FF, and one at FF alone padded them past setup at SS. The passes
# with coupling hold scan_en at 0, as the crosstalk analysis times them,
# and aim at the margins that the flat analysis sizes for the top's wires
# over the tile (T21_COUPLING_SETUP, T21_COUPLING_HOLD). The plain pass keeps
# release 1.0's tile margins with scan_en free.

source flow/common.tcl
source flow/bank21/tile.tcl
source $::env(LAYOUT_OPTIONS)
set build_dir $::env(BANK_BUILD)
set pass $::env(REPAIR_PASS)
set input_dir $build_dir/$::env(REPAIR_FROM)
set stage_dir $build_dir/$pass
file mkdir $stage_dir

read_platform {SS FF}
read_db $input_dir/ucm_bank.odb
set_repair_options
set ::clock_tree_built 1
read_constraints $::env(BANK_SDC)
set_propagated_clock [all_clocks]
read_wire_values
set_flow_dont_use
unset_dont_use {HB*}
set_routing_layers -signal M2-M5 -clock M2-M5

set rules $platform_dir/rcx_patterns.rules
if {$pass eq "plain"} {
  repair_tile_plain $rules $::env(T21_SETUP_MARGIN) $::env(T21_HOLD_MARGIN)
} else {
  repair_tile_with_coupling $rules [expr {$pass eq "coupling" ? 6 : 3}] $::env(T21_COUPLING_SETUP) $::env(T21_COUPLING_HOLD)
}
check_placement -verbose
check_supplies 0

write_stage $stage_dir ucm_bank
