# Stitch the scan chains by location, after global placement
#
# Settings, as Tcl variables set before this file is sourced:
#   scan_chain_count  chains, one pair of ports each (scan_in, scan_out when 1,
#                     else scan_in[i], scan_out[i])
#   scan_band         height in microns of the bands that the chains sweep
#   scan_block_clock  clock of the hardened blocks, which join as segments
#   scan_block_weight registers in each block, for balancing the chains
# Every SDFH register and every block with scan_in and scan_out pins is a
# segment. No chain mixes clocks. SDFH has only QN, so each register inverts
# the shifted data.

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
foreach {setting default} {scan_chain_count 1 scan_band 2.16 scan_block_clock clk scan_block_weight 400} {
  if {![info exists $setting]} {
    set $setting $default
  }
}

# Segments by clock
# Each is {x y weight in_iterm out_iterm}.
set segments [dict create]
set register_clock [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict set register_clock [string map {\\ ""} [get_full_name $cell]] [get_name $clock]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[string match SDFH* [$master getName]]} {
    set plain_name [string map {\\ ""} $name]
    if {![dict exists $register_clock $plain_name]} {
      error "scan stitch: register $name has no clock"
    }
    set clock [dict get $register_clock $plain_name]
    set in [$inst findITerm SI]
    set out [$inst findITerm QN]
    set weight 1
  } elseif {[$master isBlock] && [$inst findITerm scan_in] ne "NULL"} {
    set clock $scan_block_clock
    set in [$inst findITerm scan_in]
    set out [$inst findITerm scan_out]
    set weight $scan_block_weight
  } else {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  dict lappend segments $clock [list $x $y $weight $in $out]
}

# Chains for each clock, in proportion to its length
set total 0
dict for {clock list} $segments {
  foreach segment $list {
    incr total [lindex $segment 2]
  }
}
set clocks [dict keys $segments]
if {[llength $clocks] > $scan_chain_count} {
  error "scan stitch: [llength $clocks] clocks for $scan_chain_count chains"
}
set chains_left $scan_chain_count
set chain_counts [dict create]
foreach clock $clocks {
  set weight 0
  foreach segment [dict get $segments $clock] {
    incr weight [lindex $segment 2]
  }
  set clocks_left [expr {[llength $clocks] - [dict size $chain_counts] - 1}]
  set count [expr {max(1, min($chains_left - $clocks_left, round(double($weight) / $total * $scan_chain_count)))}]
  if {$clocks_left == 0} {
    set count $chains_left
  }
  dict set chain_counts $clock $count
  incr chains_left -$count
}

# Serpentine order over horizontal bands
proc scan_order {list band} {
  set keyed {}
  foreach segment $list {
    set row [expr {int(floor([lindex $segment 1] / $band))}]
    set x [lindex $segment 0]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $segment]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

proc scan_port {name index count} {
  set block [ord::get_db_block]
  set port_name [expr {$count == 1 ? $name : "$name\[$index\]"}]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $port_name"
  }
  return $bterm
}

# Removes a tie cell and its net once they have no load left
proc scan_drop_tie {net} {
  set loads 0
  set tie ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set tie [$other getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0 && $tie ne "" &&
      [string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

proc scan_free_input {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    $iterm disconnect
    scan_drop_tie $net
  }
}

proc scan_output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]_out"]
    $iterm connect $net
  }
  return $net
}

# Stitch
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set chain 0
set report {}
foreach clock $clocks {
  set ordered [scan_order [dict get $segments $clock] $scan_band]
  set count [dict get $chain_counts $clock]
  set weight 0
  foreach segment $ordered {
    incr weight [lindex $segment 2]
  }
  set target [expr {double($weight) / $count}]
  set pieces {}
  set piece {}
  set piece_weight 0
  foreach segment $ordered {
    lappend piece $segment
    incr piece_weight [lindex $segment 2]
    if {$piece_weight >= $target && [llength $pieces] < $count - 1} {
      lappend pieces $piece
      set piece {}
      set piece_weight 0
    }
  }
  lappend pieces $piece
  foreach piece $pieces {
    set in_port [scan_port scan_in $chain $scan_chain_count]
    set out_port [scan_port scan_out $chain $scan_chain_count]
    set net [$in_port getNet]
    set length 0
    foreach segment $piece {
      set in [lindex $segment 3]
      scan_free_input $in
      $in connect $net
      set net [scan_output_net [lindex $segment 4]]
      incr length [lindex $segment 2]
    }

    # The output port was tied low in the netlist. Its net keeps the tie's
    # other loads under a new name, and a buffer at the last segment drives
    # a fresh net of the port's name.
    set tied_net [$out_port getNet]
    set port_net_name [$tied_net getName]
    $tied_net rename "scan_out_tie_$chain"
    $out_port disconnect
    scan_drop_tie $tied_net
    set port_net [odb::dbNet_create $block $port_net_name]
    $out_port connect $port_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set location [[[lindex $piece end 4] getInst] getLocation]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    lappend report "chain $chain ($clock): [llength $piece] segments, $length registers"
    incr chain
  }
}
global_connect
puts "scan stitch:\n  [join $report "\n  "]"
