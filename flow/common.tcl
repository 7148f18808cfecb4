# Shared steps of the layout stages

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# Technology and cell views for one corner or several (SS, TT, FF). Every Vt
# is read so that any netlist links. The SRAM has a typical view only, which
# stands for every corner.
proc read_platform {corners} {
  global platform_dir lib_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_256x128.lef
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {LVT SLVT RVT} {
      foreach group {INVBUF SIMPLE AO OA SEQ} {
        foreach file [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] {
          read_liberty {*}$option $file
        }
      }
    }
    read_liberty {*}$option $lib_dir/fakeram_256x128.lib
  }
}

# Wire values. The platform gives M8 and M9 no resistance, which stops the
# supply drop analysis: they take those of the extraction rules.
proc read_wire_values {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc set_flow_dont_use {} {
  # No scan twin for DFFHQx4, and the x1p/xp cells crowd the pins
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* DHL* DLL* ICG*DC_*}
}

# Reads the constraints and stops on any command that matched nothing
proc read_constraints {sdc} {
  set messages ""
  set status [catch {with_output_to_variable messages { read_sdc $sdc }} error]
  puts $messages
  if {$status} {
    error "constraints $sdc: $error"
  }
  set misses [regexp -all -inline -line {^.*(?:not found|does nothing|matches nothing|is empty).*$} $messages]
  if {[llength $misses]} {
    error "constraints $sdc: [llength $misses] commands match nothing:\n[join $misses \n]"
  }
}

# Stops when a timing endpoint is left without a constraint
proc check_constrained {} {
  set report ""
  with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops }
  puts $report
  if {[regexp -nocase {unconstrained|unclocked|no clock|loop} $report]} {
    error "timing setup is incomplete"
  }
}

# Stops on a block that is unplaced, off the manufacturing grid, outside the
# core or on top of another block
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$tech getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isPlaced]} {
      error "block $name is not placed"
    }
    set box [$inst getBBox]
    foreach coordinate [list [$box xMin] [$box yMin]] {
      if {$coordinate % $grid != 0} {
        error "block $name is off the manufacturing grid"
      }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "block $name lies outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "blocks $name and $other overlap"
      }
    }
    lappend boxes $name $box
  }
}

# Stops on a supply pin that no supply net reaches, and on a grid that
# leaves a part of a supply net unjoined
proc check_supplies {{check_grid 1}} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, first [lrange $open 0 9]"
  }
  if {$check_grid} {
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
  }
}

# Timing report and a one-line summary. Register-to-register paths are
# given apart, since the flow's constraints also time the scan enable.
proc report_stage_timing {file} {
  set report ""
  with_output_to_variable report {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
    report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -format full_clock_expanded
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
  }
  set channel [open $file w]
  puts $channel $report
  close $channel
  # The worst register-to-register slack over every path group: the end
  # report lists each group's worst end, clk's and axil_clk's among them
  set internal ""
  with_output_to_variable internal {
    report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -format end
  }
  set internal_slack ""
  foreach {- slack} [regexp -all -inline {(-?[0-9.]+)\s+\((?:MET|VIOLATED)\)} $internal] {
    if {$internal_slack eq "" || $slack < $internal_slack} {
      set internal_slack $slack
    }
  }
  if {$internal_slack eq ""} {
    error "no register-to-register path found"
  }
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "timing: setup worst slack %.1f ps (register to register %s ps), total negative slack %.1f ps, hold worst slack %.1f ps" \
    $setup $internal_slack $tns $hold]
}

proc write_stage {directory name} {
  file mkdir $directory
  write_db $directory/$name.odb
  write_def $directory/$name.def
  write_verilog $directory/$name.v
}

# Taps in every row piece, at its west end and then every distance microns.
# The tap command skips row pieces shorter than its spacing, such as those
# beside a macro, and their cells would then lie out of tap range.
proc place_row_taps {master_name distance} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set tap_width [$master getWidth]
  set step [expr {int($distance * [$block getDbUnitsPerMicron])}]
  set count 0
  foreach row [$block getRows] {
    set origin [$row getOrigin]
    set site_width [$row getSpacing]
    set row_end [expr {[lindex $origin 0] + [$row getSiteCount] * $site_width}]
    set x [lindex $origin 0]
    while {$x + $tap_width <= $row_end} {
      set tap [odb::dbInst_create $block $master "tap_[incr count]"]
      $tap setOrient [$row getOrient]
      $tap setLocation $x [lindex $origin 1]
      $tap setPlacementStatus "FIRM"
      set x [expr {$x + ($step / $site_width) * $site_width}]
    }
  }
  puts "taps: $count $master_name"
}

# Clock arrival at the registers and the blocks, late and early, with the
# spread of the registers about their mean
proc report_clock_arrivals {file} {
  set channel [open $file w]
  foreach {side property} {late arrival_max_rise early arrival_min_rise} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set arrival [get_property $pin $property]
      if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        puts $channel [format "%-5s %-40s %8.1f ps (block)" $side [get_full_name $pin] $arrival]
        puts [format "clock: %s arrival at %s %.1f ps" $side [get_full_name $pin] $arrival]
        continue
      }
      lappend arrivals $arrival
      puts $channel [format "%-5s %-40s %8.1f ps" $side [get_full_name $pin] $arrival]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts [format "clock: %s arrival at %d registers %.1f to %.1f ps, mean %.1f ps, at most %.1f ps from it" \
      $side [llength $arrivals] $low $high $mean [expr {max($high - $mean, $mean - $low)}]]
  }
  close $channel
}

# Stops on violations that the detailed router left in its report
proc check_violations {file} {
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  puts "routing: $count violations left"
  if {$count > 0} {
    error "the detailed route left $count violations, see $file"
  }
}

# As check_constrained, but the input ports named in unread, which nothing
# reads, may stand as unconstrained endpoints. The timer lists such a port
# once its input delay counts from a reference pin, after the clock tree.
proc check_constrained_but_unread {unread} {
  set report ""
  with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops }
  puts $report
  set kept {}
  set excused 0
  foreach line [split $report \n] {
    set name [string trim $line]
    if {[lsearch -exact $unread $name] >= 0 && [get_property [get_ports $name] direction] eq "input"} {
      incr excused
      continue
    }
    lappend kept $line
  }
  set rest [join $kept \n]
  if {[regexp {There are ([0-9]+) unconstrained endpoints} $rest -> listed] && $listed == $excused} {
    regsub -all -line {^.*There are [0-9]+ unconstrained endpoints\.\s*$} $rest {} rest
  }
  if {[regexp -nocase {unconstrained|unclocked|no clock|loop} $rest]} {
    error "timing setup is incomplete"
  }
  puts "timing setup: $excused unread inputs listed as unconstrained endpoints"
}
