# ucm_bank release 2.1 clock tree: the SRAM clocked through its gate beside
# its clock pin, setup repaired at SS and hold at FF

source flow/common.tcl
source flow/bank21/tile.tcl
source $::env(LAYOUT_OPTIONS)
set build_dir $::env(BANK_BUILD)
set stage_dir $build_dir/cts

read_platform {SS FF}
read_db $build_dir/place/ucm_bank.odb
read_constraints $::env(BANK_SDC)
read_wire_values
set_flow_dont_use
set_routing_layers -signal M2-M5 -clock M2-M5

# SRAM clock gate
# The gate u_sram_gate clocks the SRAM alone. The tree builder would take
# the gate as a sink of the register tree and clock the SRAM wherever that
# branch ends, about 50 ps after the registers at SS. So the gate's clock pin
# is taken off the net for the tree, and hung afterwards on the tree's root
# net at the clock port, beside the SRAM's clock pin, where release 2.0's
# tile has its SRAM clock buffer: the SRAM keeps its early clock.
set block [ord::get_db_block]
set sram [sta::sta_to_db_inst [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]]
set sram_clock_pin [$sram findITerm clk]
set gate [$block findInst $sram_gate_name]
if {$gate eq "NULL"} {
  error "clock: no SRAM clock gate $sram_gate_name"
}
if {[[$gate findITerm GCLK] getNet] ne [$sram_clock_pin getNet]} {
  error "clock: $sram_gate_name does not drive the SRAM's clock pin"
}
set gate_clock_pin [$gate findITerm CLK]
set clock_net [$gate_clock_pin getNet]
$gate_clock_pin disconnect

# Clock tree, as release 1.0's tile with its skew bounded
# Clock wires are priced as M5, which has a third of the resistance that
# the platform's clock wire figure assumes.
set_wire_rc -clock -layer M5
clock_tree_synthesis {*}$tile_tree_options -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Root delay
# The top's tree is balanced to release 2.0's tile, whose registers the
# clock reaches 14 ps later at SS and 6 ps later at FF than this tree's,
# since the port's net there is longer. A small buffer ahead of the tree's
# root makes up the difference (BUFx4 in LVT overshot by 16 ps), and the
# SRAM's gate stays on the port's net ahead of it.
set root_net [odb::dbNet_create $block clock_root]
$root_net setSigType CLOCK
set root_delay [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_master] clock_root_delay]
set root_loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_loads $iterm
  }
}
foreach iterm $root_loads {
  $iterm disconnect
  $iterm connect $root_net
}
[$root_delay findITerm A] connect $clock_net
[$root_delay findITerm Y] connect $root_net
set first_load [[lindex $root_loads 0] getInst]
lassign [$first_load getLocation] load_x load_y
$root_delay setLocation $load_x $load_y
$root_delay setPlacementStatus PLACED
puts "clock: [llength $root_loads] loads of the port's net behind $clock_delay_master"

# The gate on the root net, sized to drive the SRAM's 25 fF clock pin,
# about a micron west of and below the pin. It is held there, since the
# repair moves cells off sagging rails.
$gate_clock_pin connect $clock_net
$gate swapMaster [[ord::get_db] findMaster $sram_gate_master]
set pin_box [$sram_clock_pin getBBox]
place_on_row $gate [expr {[$pin_box xMin] - [[$gate getMaster] getWidth] - 1080}] [expr {[$pin_box yMin] - 1080}]
global_connect
detailed_placement
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival at the port registers, which the
# constraints find once the tree is built
set ::clock_tree_built 1
read_constraints $::env(BANK_SDC)
set_propagated_clock [all_clocks]
check_constrained

# Repair
estimate_parasitics -placement
repair_timing -setup -setup_margin 20

# Hold takes the kit's delay cells, which the flow bars elsewhere, as in
# release 1.0's tile
unset_dont_use {HB*}
repair_timing -hold -hold_margin 10 -max_buffer_percent 60
detailed_placement
check_placement -verbose
check_supplies 0

estimate_parasitics -placement
report_clock_skew > $stage_dir/skew.rpt
report_clock_arrivals $stage_dir/arrivals.rpt
report_sram_clock $stage_dir/sram_clock.rpt
report_stage_timing $stage_dir/timing.rpt
write_stage $stage_dir ucm_bank
