# Flat timing of tevel_ucm with every ucm_bank tile as its routed netlist

foreach name {FLAT_MODE FLAT_CORNER FLAT_OUT FLAT_SDC_DIR FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILE_NETLIST FLAT_TILE_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat timing: $name is not set"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set sdc $::env(FLAT_SDC_DIR)/tevel_ucm_$mode.sdc
foreach file [list $sdc $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_TILE_NETLIST) $::env(FLAT_TILE_SPEF)] {
  if {![file readable $file]} {
    error "flat timing: $file is missing"
  }
}
file mkdir $out_dir
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source flow/common.tcl
set_thread_count [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 2}]

# Cell and SRAM views of one corner
# Files are named with their release, as in synthesis, because the kit holds
# the fast SIMPLE RVT library under two names.
# No LEF is read, so the design links from Liberty alone, as timing needs.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib

# Both netlists, linked with the hierarchy kept for the tiles' parasitics
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier tevel_ucm

set tiles [lsort [get_cells -filter "ref_name == ucm_bank" *]]
puts "flat timing: [llength $tiles] tiles"
if {[llength $tiles] != 20} {
  error "flat timing: expected 20 ucm_bank tiles, found [llength $tiles]"
}

# Parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

# Drivers left without parasitics may only be those whose net has no load,
# such as a tile's spare tie on its scan output
set annotation ""
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
  error "flat timing: no count of unannotated drivers"
}
set loaded {}
set listed 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {![string match */* $name] || [string match Found* $name]} {
    continue
  }
  incr listed
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {![llength $pin] || [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]]} {
    lappend loaded $name
  }
}
if {$listed != $unannotated} {
  error "flat timing: $unannotated unannotated drivers counted, $listed listed"
}
puts "flat: unannotated_drivers $unannotated"
puts "flat: unannotated_loaded_drivers [llength $loaded]"
if {[llength $loaded]} {
  puts "flat timing: drivers with loads but no parasitics, first [lrange $loaded 0 9]"
}

# Constraints
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# The AXI4-Lite protection bits are read by nothing
check_constrained_but_unread {s_axil_arprot[0] s_axil_arprot[1] s_axil_arprot[2] s_axil_awprot[0] s_axil_awprot[1] s_axil_awprot[2]}

# The top's constraints see no SRAM, so the tile's derate of its typical-only
# view is given here as the tile's constraints give it.
set sram [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram
set_timing_derate -early 1.10 -cell_check $sram
set_timing_derate -late 1.10 -cell_check $sram

# Registers of each level
set top_clock_pins {}
set top_data_pins {}
set tile_clock_pins {}
set tile_data_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match u_bank_*/* [get_full_name $pin]]} {
    lappend tile_clock_pins $pin
  } else {
    lappend top_clock_pins $pin
  }
}
foreach pin [all_registers -edge_triggered -data_pins] {
  if {[string match u_bank_*/* [get_full_name $pin]]} {
    lappend tile_data_pins $pin
  } else {
    lappend top_data_pins $pin
  }
}
puts "flat timing: registers' clock pins: [llength $top_clock_pins] in the top, [llength $tile_clock_pins] in the tiles"

# Report
set report ""
with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
  puts "crossing top to tile, setup"
  report_checks -path_delay max -from $top_clock_pins -to $tile_data_pins -group_path_count 3 -format full_clock_expanded
  puts "crossing top to tile, hold"
  report_checks -path_delay min -from $top_clock_pins -to $tile_data_pins -group_path_count 3 -format full_clock_expanded
  puts "crossing tile to top, setup"
  report_checks -path_delay max -from $tile_clock_pins -to $top_data_pins -group_path_count 3 -format full_clock_expanded
  puts "crossing tile to top, hold"
  report_checks -path_delay min -from $tile_clock_pins -to $top_data_pins -group_path_count 3 -format full_clock_expanded
  foreach {from to} {clk axil_clk axil_clk clk} {
    puts "$from to $to, setup"
    report_checks -path_delay max -from [get_clocks $from] -to [get_clocks $to] -format full_clock_expanded
    puts "$from to $to, hold"
    report_checks -path_delay min -from [get_clocks $from] -to [get_clocks $to] -format full_clock_expanded
  }
  report_tns -max
  report_tns -min
  report_worst_slack -max
  report_worst_slack -min
}
set channel [open $out_dir/timing.rpt w]
puts $channel $report
close $channel

# One summary line for each figure, in ps
proc summary {name value} {
  puts [format "flat: %s %.2f" $name [expr {$value * 1e12}]]
}

proc crossing_slack {side from to} {
  set text ""
  with_output_to_variable text { report_checks -path_delay $side -from $from -to $to -format end }
  if {![regexp {(-?[0-9.]+)\s+\((?:MET|VIOLATED)\)} $text -> slack]} {
    error "flat timing: no $side path from [llength $from] to [llength $to] register pins"
  }
  return $slack
}

puts "flat: mode $mode corner $corner"
summary setup_wns [sta::worst_slack_cmd max]
summary setup_tns [sta::total_negative_slack_cmd max]
summary hold_wns [sta::worst_slack_cmd min]
summary hold_tns [sta::total_negative_slack_cmd min]
puts "flat: top_to_tile_setup [crossing_slack max $top_clock_pins $tile_data_pins]"
puts "flat: top_to_tile_hold [crossing_slack min $top_clock_pins $tile_data_pins]"
puts "flat: tile_to_top_setup [crossing_slack max $tile_clock_pins $top_data_pins]"
puts "flat: tile_to_top_hold [crossing_slack min $tile_clock_pins $top_data_pins]"
puts "flat: in_tile_setup [crossing_slack max $tile_clock_pins $tile_data_pins]"
puts "flat: in_tile_hold [crossing_slack min $tile_clock_pins $tile_data_pins]"
puts "flat: clk_to_axil_setup [crossing_slack max [get_clocks clk] [get_clocks axil_clk]]"
puts "flat: clk_to_axil_hold [crossing_slack min [get_clocks clk] [get_clocks axil_clk]]"
puts "flat: axil_to_clk_setup [crossing_slack max [get_clocks axil_clk] [get_clocks clk]]"
puts "flat: axil_to_clk_hold [crossing_slack min [get_clocks axil_clk] [get_clocks clk]]"
puts "flat: done"
