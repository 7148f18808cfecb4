# tevel_ucm release 2.0: repair on the routed wires, with coupling and without
#
# The stage runs three times (REPAIR_PASS): with coupling, plain, and with
# coupling again. The passes with coupling are timed at SS alone and as in
# function (scan_en held at 0), as the crosstalk analysis and sign-off time
# them: with SS and FF loaded together, the virtual clock of the ports
# follows a mean of both corners' trees and the scan_out ports read 16 ps
# better than at SS alone. They keep COUPLING_MARGIN in hand for the
# difference between the router's timing and sign-off's. The plain pass repairs setup and hold at both
# corners with scan_en free, as the rest of the flow does, and restores
# the margins that the block keeps at sign-off and in flat timing: setup
# at least release 1.1's +48.3 ps, hold at least its +8.68 ps. The last
# pass takes back the ends that it cost.

source flow/common.tcl
source $::env(LAYOUT_OPTIONS)
set build_dir $::env(TOP_BUILD)
set pass $::env(REPAIR_PASS)
set input_dir $build_dir/$::env(REPAIR_FROM)
set stage_dir $build_dir/$pass
file mkdir $stage_dir
set bank_views $::env(BANK_BUILD)/views

if {$pass eq "plain"} {
  read_platform {SS FF}
  read_lef $bank_views/ucm_bank.lef
  read_liberty -corner SS $bank_views/ucm_bank_SS.lib
  read_liberty -corner FF $bank_views/ucm_bank_FF.lib
} else {
  read_platform SS
  read_lef $bank_views/ucm_bank.lef
  read_liberty $bank_views/ucm_bank_SS.lib
}
read_db $input_dir/tevel_ucm.odb
set_repair_options
read_wire_values
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_flow_dont_use
set_routing_layers -signal M2-M7 -clock M2-M7

set rules $platform_dir/rcx_patterns.rules
if {$pass eq "plain"} {
  repair_routed_plain $rules $::env(SETUP_MARGIN) $::env(HOLD_MARGIN)
} else {
  set_case_analysis 0 [get_ports scan_en]
  repair_routed_with_coupling $rules [expr {$pass eq "coupling" ? 6 : 3}] $::env(COUPLING_MARGIN)
  unset_case_analysis [get_ports scan_en]
}
check_placement -verbose
check_macros
check_supplies 0

write_stage $stage_dir tevel_ucm
