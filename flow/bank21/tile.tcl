# Shared settings and reports of release 2.1's tile stages

# The SRAM's clock gate, and its cell. Fed from the root net at the far end
# of the tile from the clock port, the kit's ICGx4 in SLVT clocks the SRAM
# 32 ps ahead of the registers at SS, against 18 ps in LVT and 7 ps after
# them with ICGx2 in LVT (the stage's reports at the clock tree).
set sram_gate_name u_sram_gate.u_gate
set sram_gate_master ICGx4_ASAP7_75t_SL

# Puts a cell on the row at y and the site at x or the last that it fits
# (database units), with the row's orientation, and holds it there
proc place_on_row {inst x y} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set site_width [$row getSpacing]
    set height [[$row getSite] getHeight]
    set last [expr {$row_x + [$row getSiteCount] * $site_width - [[$inst getMaster] getWidth]}]
    if {$y >= $row_y && $y < $row_y + $height && $x >= $row_x && $x <= $last + $site_width} {
      set x [expr {min($x, $last)}]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}] $row_y
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "place: no row under [$inst getName] at $x $y"
}

# The buffer ahead of the register tree's root
set clock_delay_master BUFx2_ASAP7_75t_SL

# The SRAM's clock: the arrival at its clock pin against the mean at the
# registers, the delay of the cell that drives it, late (SS) and early
# (FF), and the hold cells on the SRAM's inputs (cells named hold* by the
# repair, counted back from each input pin through single-fanout chains)
proc report_sram_clock {file} {
  set block [ord::get_db_block]
  set sram [sta::sta_to_db_inst [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]]
  set sram_name [$sram getName]
  set clock_pin [get_pins $sram_name/clk]
  set driver [[[$sram findITerm clk] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "clock: nothing drives the SRAM's clock pin"
  }
  set driver_inst [$driver getInst]
  set driver_name [$driver_inst getName]
  set driver_master [[$driver_inst getMaster] getName]
  set input_name [expr {[string match ICG* $driver_master] ? "CLK" : "A"}]
  set output_name [$driver getMTerm]
  set output_name [$output_name getName]
  set channel [open $file w]
  foreach {side property} {late arrival_max_rise early arrival_min_rise} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        continue
      }
      lappend arrivals [get_property $pin $property]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set at_sram [get_property $clock_pin $property]
    set at_in [get_property [get_pins $driver_name/$input_name] $property]
    set at_out [get_property [get_pins $driver_name/$output_name] $property]
    set line [format "clock: %s SRAM clock %.1f ps, registers' mean %.1f ps, SRAM %.1f ps from it; %s (%s) %.1f ps from %s to %s" \
      $side $at_sram $mean [expr {$at_sram - $mean}] $driver_name $driver_master [expr {$at_out - $at_in}] $input_name $output_name]
    puts $line
    puts $channel $line
  }
  set total 0
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr total
    }
  }
  set at_inputs {}
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set source [$net getFirstOutput]
      if {$source eq "NULL"} {
        break
      }
      set inst [$source getInst]
      if {![string match hold* [$inst getName]] || [lsearch -exact $at_inputs [$inst getName]] >= 0} {
        break
      }
      lappend at_inputs [$inst getName]
      set net NULL
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set net [$input getNet]
        }
      }
    }
  }
  set line "clock: hold cells $total in the tile, [llength $at_inputs] of them on the SRAM's inputs"
  puts $line
  puts $channel $line
  close $channel
}

