# tevel_ucm clock tree, with setup repaired at SS and hold at FF

source flow/common.tcl
source $::env(LAYOUT_OPTIONS)
set build_dir $::env(TOP_BUILD)
set stage_dir $build_dir/cts
file mkdir $stage_dir
set bank_views $::env(BANK_BUILD)/views

read_platform {SS FF}
read_lef $bank_views/ucm_bank.lef
read_liberty -corner SS $bank_views/ucm_bank_SS.lib
read_liberty -corner FF $bank_views/ucm_bank_FF.lib
read_db $build_dir/place/tevel_ucm.odb
set_repair_options
read_constraints $::env(TOP_SDC)
read_wire_values
set_flow_dont_use
set_routing_layers -signal M2-M7 -clock M2-M7

# Clock tree
# Clock wires are priced as M5, which has a third of the resistance that
# the platform's clock wire figure assumes. The tiles' clock pins count with
# the insertion delay of their views, so the tiles' registers line up with
# the top's. The tree keeps the default wire spacing: the spaced rule on its
# upper levels took about 500 of the channel's horizontal tracks, where the
# crossbar needs them.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -apply_ndr none {*}$tree_options
set_propagated_clock [all_clocks]

# Scan order by clock leaf
# The chains were stitched by location before the tree was built, so most
# hops joined registers on different leaves and needed hold buffers in
# shift. Registers that share a leaf now follow each other in their chain.
set scan_chain_count 16
source scripts/scan_reorder.tcl
estimate_parasitics -placement

# Mean late arrival at a clock's own registers, clock gates and tiles aside
proc register_mean {clock_name} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq "ucm_bank" || [string match ICG* $master]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {!$count} {
    error "clock $clock_name reaches no register"
  }
  return [expr {$total / $count}]
}

# axil_clk against clk
# The register file's tree is far smaller than the core's and comes out
# early. Paths between the two clocks are timed in one cycle of clk, so
# buffers at the root of axil_clk bring its registers to the mean of clk's.
# Each buffer adds about 25 ps, so the two end within 15 ps.
set block [ord::get_db_block]
set root_net [[$block findBTerm axil_clk] getNet]
set root_load [lindex [$root_net getITerms] 0]
set root_location [[$root_load getInst] getLocation]
set root_x [expr {[lindex $root_location 0] / double([$block getDbUnitsPerMicron])}]
set root_y [expr {[lindex $root_location 1] / double([$block getDbUnitsPerMicron])}]
set gap [expr {[register_mean clk] - [register_mean axil_clk]}]
puts [format "clocks: axil_clk registers %.1f ps before those of clk" $gap]
for {set count 0} {$gap > 13.0 && $count < 12} {incr count} {
  insert_buffer -net [$root_net getName] -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list $root_x $root_y] -buffer_name axil_clk_delay -net_name axil_clk_delay
  set gap [expr {[register_mean clk] - [register_mean axil_clk]}]
  puts [format "clocks: %d buffers at the root of axil_clk, %.1f ps before clk" [expr {$count + 1}] $gap]
}
if {abs($gap) > 15.0} {
  error "axil_clk stays [format %.1f $gap] ps off clk"
}

# Port budgets count from the mean arrival at the port registers, which the
# constraints find once the tree is built
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
check_constrained_but_unread [lmap port [get_ports {s_axil_arprot* s_axil_awprot*}] {get_full_name $port}]

# Repair
# Hold is repaired at both corners with 5 ps in hand. The tiles' views are
# those of the routed tile, and the routed top has kept such a margin at
# sign-off (top-5: +9 ps in the flow and at sign-off).
estimate_parasitics -placement
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 5 -max_buffer_percent 30
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
check_macros
check_supplies 0

estimate_parasitics -placement
report_clock_skew > $stage_dir/skew.rpt
report_stage_timing $stage_dir/timing.rpt
write_stage $stage_dir tevel_ucm
