# Clock insertion delay and skew of tevel_ucm over both levels
#
# A tile's registers are reached through its view: the arrival at its clock
# pin plus the view's max_clock_tree_path at that pin's slew. The script
# stops on a database without a clock tree, a tile view without tree
# tables and a clock that reaches no register.

source flow/common.tcl
set bank_views $::env(BANK_BUILD)/views
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "SS"}]
set database $::env(REPORT_DB)
set report_file $::env(REPORT_FILE)
set tile_lib $bank_views/ucm_bank_$corner.lib

read_platform $corner
read_lef $bank_views/ucm_bank.lef
read_liberty $tile_lib
read_db $database
read_wire_values
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

# Tree tables of the tile view
# {min|max {slews delays}} of the clock pin's rising edge
proc tree_tables {lib_file clock_pin} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set templates {}
  foreach {-> name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\s*\(\s*"([^"]*)"} $text] {
    dict set templates $name [split [string map {" " ""} $index] ,]
  }
  set start [string first "pin(\"$clock_pin\")" $text]
  if {$start < 0} {
    error "clock report: $lib_file has no pin $clock_pin"
  }
  set next [string first "pin(" $text [expr {$start + 5}]]
  set body [string range $text $start [expr {$next < 0 ? "end" : $next - 1}]]
  set tables {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type\s*:\s*SIDE_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\(\s*"([^"]*)"}]
    if {![regexp $pattern $body -> template values]} {
      error "clock report: $lib_file gives no ${side}_clock_tree_path for $clock_pin"
    }
    if {![dict exists $templates $template]} {
      error "clock report: $lib_file has no template $template"
    }
    dict set tables $side [list [dict get $templates $template] [split [string map {" " ""} $values] ,]]
  }
  return $tables
}

# Linear in the slew, held at the table's ends
proc table_value {table slew} {
  lassign $table slews delays
  if {$slew <= [lindex $slews 0]} {
    return [lindex $delays 0]
  }
  for {set i 1} {$i < [llength $slews]} {incr i} {
    set x0 [lindex $slews [expr {$i - 1}]]
    set x1 [lindex $slews $i]
    if {$slew <= $x1} {
      set y0 [lindex $delays [expr {$i - 1}]]
      set y1 [lindex $delays $i]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
  return [lindex $delays end]
}

proc statistics {values} {
  set count [llength $values]
  if {!$count} {
    return [list 0 0 0 0 0]
  }
  set minimum [tcl::mathfunc::min {*}$values]
  set maximum [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [list $count $minimum $mean $maximum [expr {$maximum - $minimum}]]
}

proc arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {$value eq "" || ![string is double $value]} {
    error "clock report: [get_full_name $pin] has no clock arrival"
  }
  return $value
}

set tables [tree_tables $tile_lib clk]
set lines {}
lappend lines "clock insertion delay at $corner, rising edge, late arrivals in ps (database $database)"
lappend lines "tile registers: arrival at the tile's clk pin plus the view's max_clock_tree_path ($tile_lib)"
lappend lines ""

# Port registers
# Registers reached from a data input, or reaching an output, through at
# most 24 levels of logic and hold buffers; the clock, reset and scan ports
# are left out.
proc port_registers {pattern direction} {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getIoType] eq $direction} {
      lappend nets [$bterm getNet]
    }
  }
  for {set depth 0} {$depth < 24 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set forward [expr {$direction eq "INPUT"}]
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        if {[$master isBlock] || [dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        if {[$master isSequential]} {
          dict set found [string map {\\ {}} [$inst getName]] 1
          continue
        }
        foreach other [$inst getITerms] {
          if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set port_registers [dict merge \
  [port_registers req_t* INPUT] [port_registers res_tready INPUT] [port_registers s_axil_* INPUT] \
  [port_registers req_tready OUTPUT] [port_registers res_t* OUTPUT] [port_registers s_axil_* OUTPUT]]

set means {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if {![get_property $clock is_propagated]} {
    error "clock report: $clock_name is not propagated"
  }
  set top {}
  set top_middle {}
  set ports {}
  set slew 0.0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master eq "ucm_bank" || [string match ICG* $master]} {
      continue
    }
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    set late [arrival $pin max]
    set middle [expr {($late + [arrival $pin min]) / 2.0}]
    lappend top $late
    lappend top_middle $middle
    if {[dict exists $port_registers [string map {\\ {}} [get_full_name $cell]]]} {
      lappend ports [list [get_full_name $cell] $middle]
    }
  }
  set tiles {}
  set tile_pins {}
  foreach tile [get_cells -filter "ref_name == ucm_bank" *] {
    set pin [get_pins [get_full_name $tile]/clk]
    if {[lsearch -exact [lmap one [get_property $pin clocks] {get_name $one}] $clock_name] < 0} {
      continue
    }
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    set at [arrival $pin max]
    lappend tile_pins $at
    lappend tiles [expr {$at + [table_value [dict get $tables max] [get_property $pin slew_max_rise]]}]
  }
  if {![llength $top] && ![llength $tiles]} {
    error "clock report: $clock_name reaches no register"
  }
  foreach source [get_property $clock sources] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $source] -filter "direction == input"] {
      if {[get_property $load is_register_clock]} {
        error "clock report: $clock_name has no tree, its port drives [get_full_name $load]"
      }
    }
  }

  set all [concat $top $tiles]
  dict set means $clock_name [lindex [statistics $top] 2]
  lappend lines "clock $clock_name"
  lappend lines [format "  %-28s %7s %8s %8s %8s %8s" group count min mean max spread]
  foreach {label values} [list "top registers" $top "top registers, midway" $top_middle \
                            "tile clock pins" $tile_pins "tile registers, by view" $tiles "both levels" $all] {
    if {![llength $values]} {
      continue
    }
    lassign [statistics $values] count minimum average maximum spread
    lappend lines [format "  %-28s %7d %8.1f %8.1f %8.1f %8.1f" $label $count $minimum $average $maximum $spread]
  }
  if {[llength $tiles]} {
    lassign [statistics $tiles] -> -> tile_mean
    lassign [statistics $top] -> -> top_mean
    lappend lines [format "  tile registers against top registers: %+.1f ps on the mean" [expr {$tile_mean - $top_mean}]]
  }
  lappend lines [format "  largest slew at a register or tile clock pin: %.1f ps" $slew]

  # Port registers against the mean of the clock's own registers, each
  # midway between its early and late arrival as the port budgets take it
  lassign [statistics $top_middle] -> -> top_mean
  set worst ""
  set worst_gap 0.0
  set gaps {}
  foreach entry $ports {
    lassign $entry name at
    set gap [expr {$at - $top_mean}]
    lappend gaps $gap
    if {abs($gap) >= abs($worst_gap)} {
      set worst_gap $gap
      set worst $name
    }
  }
  if {[llength $gaps]} {
    lassign [statistics $gaps] count minimum -> maximum
    lappend lines [format "  port registers: %d, from %+.1f to %+.1f ps of the mean %.1f ps; farthest %s" \
      $count $minimum $maximum $top_mean $worst]
  }
  lappend lines ""
}

# Clocks against each other
set names [dict keys $means]
for {set i 0} {$i < [llength $names]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
    set a [lindex $names $i]
    set b [lindex $names $j]
    lappend lines [format "mean of %s against %s: %+.1f ps" $b $a [expr {[dict get $means $b] - [dict get $means $a]}]]
  }
}

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
