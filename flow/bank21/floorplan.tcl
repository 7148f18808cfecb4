# ucm_bank release 2.1 floorplan: release 1.0's floorplan (outline, SRAM,
# rows, taps, grid, scan flops), built in base/, with every signal pin put
# where release 2.0's final tile has it, since the frozen top's wires end
# there (flow/bank21/pins.tcl, make tile21-pins)

source flow/common.tcl
set build_dir $::env(BANK_BUILD)
set stage_dir $build_dir/floorplan

read_platform SS
read_db $build_dir/base/floorplan/ucm_bank.odb

source flow/bank21/pins.tcl

# Every signal port has its pin from the list, and no other
set block [ord::get_db_block]
set listed 0
set channel [open flow/bank21/pins.tcl]
foreach line [split [read $channel] \n] {
  if {[regexp {^place_pin -pin_name \{([^\}]+)\}} $line -> name]} {
    incr listed
    if {[$block findBTerm $name] eq "NULL"} {
      error "pins: $name of release 2.0's tile is not a port of this netlist"
    }
  }
}
close $channel
set signals 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
if {$signals != $listed} {
  error "pins: the netlist has $signals signal ports and release 2.0's tile $listed"
}
puts "pins: $listed signal pins placed as in release 2.0's tile"

write_stage $stage_dir ucm_bank
