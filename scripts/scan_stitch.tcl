# Stitch the scan chains by location, after global placement
#
# Settings, as Tcl variables set before this file is sourced:
#   scan_chain_count  chains, one pair of ports each (scan_in, scan_out when 1,
#                     else scan_in[i], scan_out[i])
#   scan_band         height in microns of the bands that the chains sweep
#   scan_block_clock  clock of the hardened blocks
#   scan_block_length registers in each block's own chain
# No chain mixes clocks, and each clock gets chains in proportion to its
# registers. A block's chain joins one top chain whole: the blocks are dealt
# out in turn over their clock's chains, and the top's registers, taken in a
# serpentine over horizontal bands, fill each chain to the same length.
# SDFH has only QN, so each register inverts the shifted data.

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
foreach {setting default} {scan_chain_count 1 scan_band 2.16 scan_block_clock clk scan_block_length 0} {
  if {![info exists $setting]} {
    set $setting $default
  }
}

# Segments by clock
# Each is {x y length in_iterm out_iterm kind}.
set register_clock [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict set register_clock [string map {\\ ""} [get_full_name $cell]] [get_name $clock]
  }
}
set registers [dict create]
set blocks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  if {[string match SDFH* [$master getName]]} {
    set plain_name [string map {\\ ""} $name]
    if {![dict exists $register_clock $plain_name]} {
      error "scan stitch: register $name has no clock"
    }
    dict lappend registers [dict get $register_clock $plain_name] \
      [list $x $y 1 [$inst findITerm SI] [$inst findITerm QN] register]
  } elseif {[$master isBlock] && [$inst findITerm scan_in] ne "NULL"} {
    dict lappend blocks $scan_block_clock \
      [list $x $y $scan_block_length [$inst findITerm scan_in] [$inst findITerm scan_out] block]
  }
}
set clocks [lsort -unique [concat [dict keys $registers] [dict keys $blocks]]]
if {[llength $clocks] > $scan_chain_count} {
  error "scan stitch: [llength $clocks] clocks for $scan_chain_count chains"
}

proc scan_length {segments} {
  set length 0
  foreach segment $segments {
    incr length [lindex $segment 2]
  }
  return $length
}

# Chains for each clock
set lengths [dict create]
set total 0
foreach clock $clocks {
  set length 0
  foreach kind {registers blocks} {
    if {[dict exists [set $kind] $clock]} {
      incr length [scan_length [dict get [set $kind] $clock]]
    }
  }
  dict set lengths $clock $length
  incr total $length
}
set chains_left $scan_chain_count
set chain_counts [dict create]
foreach clock [lsort -command {apply {{a b} {upvar lengths lengths; expr {[dict get $lengths $a] - [dict get $lengths $b]}}}} $clocks] {
  set clocks_left [expr {[llength $clocks] - [dict size $chain_counts] - 1}]
  if {$clocks_left == 0} {
    set count $chains_left
  } else {
    set count [expr {max(1, min($chains_left - $clocks_left, round(double([dict get $lengths $clock]) / $total * $scan_chain_count)))}]
  }
  dict set chain_counts $clock $count
  incr chains_left -$count
}

# Serpentine order over horizontal bands
proc scan_order {segments band} {
  set keyed {}
  foreach segment $segments {
    set row [expr {int(floor([lindex $segment 1] / $band))}]
    set x [lindex $segment 0]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $segment]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

proc scan_port {name index count} {
  set port_name [expr {$count == 1 ? $name : "$name\[$index\]"}]
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $port_name"
  }
  return $bterm
}

# Removes a tie cell and its net once they have no load left
proc scan_drop_tie {net} {
  set loads 0
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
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
    set net [odb::dbNet_create [ord::get_db_block] "scan_[[$iterm getInst] getName]_out"]
    $iterm connect $net
  }
  return $net
}

# Chain contents
# Blocks are dealt out in order of x, and each chain takes the registers
# that bring it to the clock's mean length.
set chains {}
foreach clock $clocks {
  set count [dict get $chain_counts $clock]
  set clock_blocks [expr {[dict exists $blocks $clock] ? [lsort -real -index 0 [dict get $blocks $clock]] : {}}]
  set clock_registers [expr {[dict exists $registers $clock] ? [scan_order [dict get $registers $clock] $scan_band] : {}}]
  set target [expr {double([dict get $lengths $clock]) / $count}]
  set dealt {}
  for {set index 0} {$index < $count} {incr index} {
    lappend dealt {}
  }
  set index 0
  foreach segment $clock_blocks {
    lset dealt $index [concat [lindex $dealt $index] [list $segment]]
    set index [expr {($index + 1) % $count}]
  }
  set next 0
  set filled 0.0
  for {set index 0} {$index < $count} {incr index} {
    set chain_blocks [lindex $dealt $index]
    set filled [expr {$filled + $target}]
    if {$index == $count - 1} {
      set take [expr {[llength $clock_registers] - $next}]
    } else {
      set done [expr {$next + [scan_length [concat {*}[lrange $dealt 0 $index]]]}]
      set take [expr {max(0, round($filled) - $done)}]
    }
    set piece [lrange $clock_registers $next [expr {$next + $take - 1}]]
    incr next $take
    lappend chains [list $clock [concat $piece $chain_blocks]]
  }
}

# Stitch
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report {}
set chain 0
foreach item $chains {
  lassign $item clock segments
  set in_port [scan_port scan_in $chain $scan_chain_count]
  set out_port [scan_port scan_out $chain $scan_chain_count]
  set net [$in_port getNet]
  if {![llength $segments]} {
    error "scan stitch: chain $chain is empty"
  }
  foreach segment $segments {
    set in [lindex $segment 3]
    scan_free_input $in
    $in connect $net
    set net [scan_output_net [lindex $segment 4]]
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
  $buffer setLocation {*}[[[lindex $segments end 4] getInst] getLocation]
  $buffer setPlacementStatus PLACED

  set block_count [llength [lsearch -all -exact [lmap segment $segments {lindex $segment 5}] block]]
  lappend report "chain $chain ($clock): [scan_length $segments] registers, $block_count blocks"
  incr chain
}
global_connect
puts "scan stitch:\n  [join $report "\n  "]"
