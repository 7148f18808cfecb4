# Reorder the scan chains by clock leaf, once the clock tree is built
#
# Each chain keeps its registers, its blocks and its ports. Within each run
# of registers, those on one leaf net of the tree follow each other, and the
# leaves follow the order of the chain as stitched. A hop between registers
# of one leaf has no skew to pad for hold, so only the hops from one leaf to
# the next can need hold buffers. Buffers that served the old hops alone are
# removed.
#
# Settings, as Tcl variables set before this file is sourced:
#   scan_chain_count  chains, one pair of ports each, as for scan_stitch.tcl

set block [ord::get_db_block]

proc scan_port_net {name index count} {
  set port_name [expr {$count == 1 ? $name : "$name\[$index\]"}]
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan reorder: no port $port_name"
  }
  return [$bterm getNet]
}

proc scan_is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]}]
}

# The chain input that a net leads to, through buffers and pairs of inverters,
# as {iterm repeaters inversions}
proc scan_next_input {net} {
  set repeaters {}
  set inversions 0
  while {1} {
    if {[scan_reaches_port $net]} {
      return [list "" $repeaters $inversions]
    }
    set found {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || $pin eq "scan_in"} {
        lappend found [list $iterm $repeaters $inversions]
      }
    }
    if {[llength $found] == 1} {
      return [lindex $found 0]
    }
    if {[llength $found] > 1} {
      error "scan reorder: net [$net getName] reaches [llength $found] chain inputs"
    }
    # No chain input on this net: follow the one repeater that carries the chain
    # A hop can hang deep in the repeater tree of a wide select, where
    # repair shares the flop's output with its functional loads
    set next {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [scan_is_repeater $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [scan_reaches_chain $output 32]} {
          lappend next $inst
        }
      }
    }
    if {[llength $next] != 1} {
      error "scan reorder: the chain is lost at net [$net getName]"
    }
    set inst [lindex $next 0]
    lappend repeaters $inst
    if {[string match *INV* [[$inst getMaster] getName]]} {
      incr inversions
    }
    set net [[$inst findITerm Y] getNet]
  }
}

proc scan_reaches_port {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return 1
    }
  }
  return 0
}

proc scan_reaches_chain {net depth} {
  if {[scan_reaches_port $net]} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || $pin eq "scan_in"} {
      return 1
    }
    if {[scan_is_repeater $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [scan_reaches_chain $output [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc scan_output_iterm {inst} {
  foreach pin {QN scan_out} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "scan reorder: [$inst getName] has no scan output"
}

# Removes repeaters that drive nothing any more
proc scan_drop_repeaters {repeaters} {
  set dropped 0
  foreach inst [lreverse $repeaters] {
    set net [[$inst findITerm Y] getNet]
    set loads 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      incr loads [llength [$net getBTerms]]
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr dropped
    }
  }
  return $dropped
}

set report {}
set total_dropped 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {

  # Walk the chain as stitched
  set net [scan_port_net scan_in $chain $scan_chain_count]
  set elements {}
  set old_repeaters {}
  set head_net ""
  while {1} {
    lassign [scan_next_input $net] iterm repeaters inversions
    if {$inversions % 2} {
      error "scan reorder: chain $chain has an odd number of inverters at net [$net getName]"
    }
    # The ports' own buffers stay at both ends of the chain
    if {$iterm eq ""} {
      break
    }
    if {$head_net eq ""} {
      set head_net [$iterm getNet]
    } else {
      lappend old_repeaters {*}$repeaters
    }
    set inst [$iterm getInst]
    lappend elements $inst
    set net [[scan_output_iterm $inst] getNet]
  }

  # New order: runs of registers grouped by leaf, leaves in the order of
  # their first register
  set order {}
  set run {}
  set leaves_before 0
  set leaves_after 0
  set previous_leaf ""
  set last [lindex $elements end]
  set elements [lrange $elements 0 end-1]
  foreach inst [concat $elements [list ""]] {
    if {$inst ne "" && [$inst findITerm SI] ne "NULL"} {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$leaf ne $previous_leaf} {
        incr leaves_before
      }
      set previous_leaf $leaf
      lappend run [list $leaf $inst]
      continue
    }
    set previous_leaf ""
    set first [dict create]
    set groups [dict create]
    foreach item $run {
      lassign $item leaf member
      if {![dict exists $first $leaf]} {
        dict set first $leaf [dict size $first]
      }
      dict lappend groups $leaf $member
    }
    foreach leaf [dict keys $groups] {
      lappend order {*}[dict get $groups $leaf]
    }
    incr leaves_after [dict size $groups]
    set run {}
    if {$inst ne ""} {
      lappend order $inst
    }
  }
  if {[llength $order] != [llength $elements] || $last eq ""} {
    error "scan reorder: chain $chain lost elements"
  }

  # Restitch
  lappend order $last
  set inputs {}
  foreach inst $order {
    set iterm [$inst findITerm SI]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm scan_in]
    }
    lappend inputs $iterm
  }
  foreach iterm $inputs {
    $iterm disconnect
  }
  set net $head_net
  foreach inst $order iterm $inputs {
    $iterm connect $net
    set net [[scan_output_iterm $inst] getNet]
  }
  set dropped [scan_drop_repeaters $old_repeaters]
  incr total_dropped $dropped
  lappend report "chain $chain: [llength $order] elements, leaf changes $leaves_before before and $leaves_after after, $dropped repeaters removed"
}
puts "scan reorder:\n  [join $report "\n  "]"
puts "scan reorder: $total_dropped repeaters removed"
