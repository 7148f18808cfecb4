# Crossbar slack at each domain tile, on the final top with its parasitics

source flow/common.tcl
set build_dir $::env(TOP_BUILD)
set bank_views $::env(BANK_BUILD)/views

read_platform {SS FF}
read_lef $bank_views/ucm_bank.lef
read_liberty -corner SS $bank_views/ucm_bank_SS.lib
read_liberty -corner FF $bank_views/ucm_bank_FF.lib
read_db $build_dir/final/tevel_ucm.odb
read_spef $build_dir/final/tevel_ucm.spef
set ::clock_tree_built 1
read_constraints constraints/tevel_ucm_func.sdc
set_propagated_clock [all_clocks]

proc worst_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $paths]} {
    error "crossbar timing: no path for $args"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set report [open $::env(REPORT_FILE) w]
puts $report [format "%-12s %12s %12s %12s %12s" tile "request SS" "request FF" "response SS" "response FF"]
for {set index 0} {$index < 16} {incr index} {
  set tile u_bank_d$index
  set request [get_pins $tile/req_*]
  set response [get_pins $tile/resp_*]
  puts $report [format "%-12s %12s %12s %12s %12s" $tile \
    [worst_slack -path_delay max -corner SS -to $request] [worst_slack -path_delay min -corner FF -to $request] \
    [worst_slack -path_delay max -corner SS -through $response] [worst_slack -path_delay min -corner FF -through $response]]
}
puts $report "setup slack at SS and hold slack at FF in ps, mode func, through the tiles' timing views"
close $report
