# ucm_bank clock tree, with setup repaired at SS and hold at FF

source flow/common.tcl
set build_dir $::env(BANK_BUILD)
set stage_dir $build_dir/cts

read_platform {SS FF}
read_db $build_dir/place/ucm_bank.odb
read_constraints $::env(BANK_SDC)
read_wire_values
set_flow_dont_use
set_routing_layers -signal M2-M5 -clock M2-M5

# SRAM clock pin
# The tree builder would give the SRAM a branch of its own and clock it
# wherever that branch ends. Its clock pin is taken off the net for the
# tree and hung on the register tree's trunk afterwards.
set block [ord::get_db_block]
set sram [sta::sta_to_db_inst [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]]
set sram_clock_pin [$sram findITerm clk]
set clock_net [$sram_clock_pin getNet]
$sram_clock_pin disconnect

# Clock tree
# Clock wires are priced as M5, which has a third of the resistance that
# the platform's clock wire figure assumes.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# SRAM clock
# A buffer beside the SRAM's clock pin, fed from the tree's root net at the
# clock port, clocks the SRAM about 40 ps ahead of the registers at SS. The
# tree then keeps three levels, where the tree builder's own branch for the
# SRAM made the registers 75 ps later. Hold at the SRAM's inputs (55 ps) is
# met by delay cells in the strip beside its pins, and the request register
# to the SRAM has over 600 ps of setup slack to give for the early clock.
set sram_clock_net [odb::dbNet_create $block sram_clk]
$sram_clock_net setSigType CLOCK
$sram_clock_pin connect $sram_clock_net
set sram_clock_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] sram_clock_buffer]
[$sram_clock_buffer findITerm A] connect $clock_net
[$sram_clock_buffer findITerm Y] connect $sram_clock_net
set pin_box [$sram_clock_pin getBBox]
$sram_clock_buffer setLocation [expr {[$pin_box xMin] - [[$sram_clock_buffer getMaster] getWidth] - 1080}] \
  [expr {[$pin_box yMin] - 1080}]
$sram_clock_buffer setPlacementStatus PLACED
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

# Hold takes the kit's delay cells, which the flow bars elsewhere. Every
# input has a 0 ps minimum delay from the mean clock arrival, and delay
# cells cover its 25 to 40 ps at FF with a third fewer cells than buffers.
unset_dont_use {HB*}
repair_timing -hold -hold_margin 10 -max_buffer_percent 60
detailed_placement
check_placement -verbose
check_supplies 0

estimate_parasitics -placement
report_clock_skew > $stage_dir/skew.rpt
report_clock_arrivals $stage_dir/arrivals.rpt
report_stage_timing $stage_dir/timing.rpt
write_stage $stage_dir ucm_bank
