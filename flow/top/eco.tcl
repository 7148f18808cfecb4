# tevel_ucm functional ECO on the routed database of a frozen release
#
# The edit table of scripts/eco_cones.py adds registers and gates and rewires
# the changed registers' inputs. Every start cell keeps its size and place:
# new cells are placed beside the cells they connect to, the start cells are
# locked while the placer legalizes them, and repair may only add buffers and
# size new cells.

source flow/common.tcl
source $::env(LAYOUT_OPTIONS)
source $::env(ECO_OPTIONS)
set stage_dir $::env(ECO_BUILD)
file mkdir $stage_dir
set bank_views $::env(BANK_BUILD)/views
set prefix $::env(ECO_PREFIX)

read_platform {SS FF}
read_lef $bank_views/ucm_bank.lef
read_liberty -corner SS $bank_views/ucm_bank_SS.lib
read_liberty -corner FF $bank_views/ucm_bank_FF.lib
read_db $::env(ECO_START)
set_repair_options
read_wire_values
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_flow_dont_use
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

set block [ord::get_db_block]
set db [ord::get_db]

# Start cells
# Names, places and sizes of every cell of the frozen release, to hold the
# ECO to them at the end
array set start_place {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    continue
  }
  set start_place([$inst getName]) [list [$inst getLocation] [$inst getOrient] [$master getName]]
}
puts "eco: [array size start_place] start cells"

remove_fillers
global_route -start_incremental

# Edits
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# The database keeps a bracket inside a name escaped, as its netlist reader
# does (u_regs.key_lo\[0\]$_DFFE_PP_), and writes such a name to DEF with
# the escapes. A cell created under the netlist's plain name would reach DEF
# with bare brackets, which readers take for a bus index: its pins would then
# match neither the netlist nor the parasitics. New cells take the escaped
# form, and lookups of start cells use it.
proc db_name {name} {
  return [regsub -all {(?:\\)?([][])} $name {\\\1}]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

set new_registers {}
set new_cells {}
set clock_pins {}
set touched_nets {}
set released_nets {}
set channel [open $::env(ECO_EDITS)]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    register {
      # New registers become their scan twins, as in the scan swap
      lassign $fields kind name master_name
      if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL|R)$} $master_name -> drive vt]} {
        error "eco: register $name is a $master_name, which has no scan twin"
      }
      set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [db_name $name]]
      if {$inst eq "NULL"} {
        error "eco: register $name exists already"
      }
      lappend new_registers $inst
      lappend new_cells $inst
    }
    inst {
      lassign $fields kind name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco: no cell $master_name"
      }
      set inst [odb::dbInst_create $block $master [db_name $name]]
      if {$inst eq "NULL"} {
        error "eco: cell $name exists already"
      }
      lappend new_cells $inst
    }
    net {
      set net [odb::dbNet_create $block [lindex $fields 1]]
      if {$net eq "NULL"} {
        error "eco: net [lindex $fields 1] exists already"
      }
      lappend touched_nets $net
    }
    connect {
      lassign $fields kind name pin net_name
      set net [find_net $net_name]
      [find_iterm [find_inst $name] $pin] connect $net
      lappend touched_nets $net
    }
    rewire {
      lassign $fields kind name pin net_name
      set iterm [find_iterm [find_inst $name] $pin]
      lappend released_nets [$iterm getNet]
      lappend touched_nets [$iterm getNet]
      $iterm disconnect
      set net [find_net $net_name]
      $iterm connect $net
      lappend touched_nets $net
    }
    clock {
      lassign $fields kind name pin port
      lappend clock_pins [find_iterm [find_inst $name] $pin] $port
    }
    default {
      error "eco: unknown edit: $line"
    }
  }
}
close $channel
puts "eco: [llength $new_cells] cells added, [llength $new_registers] of them registers"

# Sweep
# Gates whose outputs no longer reach a load are removed, back through their
# inputs. Registers, clock gates, blocks and ports are never removed.
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set swept {}
set queue $released_nets
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[catch {$net getName}] || [has_loads $net]} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1} {
    continue
  }
  set inst [lindex $drivers 0]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
    continue
  }
  set outputs_free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
      set outputs_free 0
    }
  }
  if {!$outputs_free} {
    continue
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set input_net [$iterm getNet]
    if {$input_net eq "NULL" || [$input_net isSpecial]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $input_net
    } else {
      lappend outputs $input_net
    }
  }
  lappend swept [$inst getName]
  odb::dbInst_destroy $inst
  foreach output $outputs {
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  foreach input $inputs {
    lappend queue $input
    lappend touched_nets $input
  }
}
puts "eco: [llength $swept] gates swept"
set channel [open $stage_dir/swept.txt w]
puts $channel [join [lsort $swept] \n]
close $channel

# Placement of the new cells
# Each new cell starts at the mean place of the start cells and ports that
# share its nets, then at that of its placed neighbours, and the legalizer
# moves only the new cells: every start cell is locked meanwhile. Nets of
# more than 64 pins count only for a cell that has no other placed
# neighbour, such as a gate between two wide enables.
proc pin_places {inst {fanout_limit 64}} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $fanout_limit} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst isPlaced]} {
        set box [$other_inst getBBox]
        lappend places [list 1 [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend places [list 1 [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $places
}

set unplaced $new_cells
for {set round 0} {$round < 21 && [llength $unplaced]} {incr round} {
  set fanout_limit [expr {$round < 20 ? 64 : 1000000}]
  set still {}
  foreach inst $unplaced {
    set x 0
    set y 0
    set count 0
    foreach place [pin_places $inst $fanout_limit] {
      lassign $place found px py
      if {$found} {
        incr x $px
        incr y $py
        incr count
      }
    }
    if {$count == 0} {
      lappend still $inst
      continue
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $still
}
if {[llength $unplaced]} {
  error "eco: [llength $unplaced] new cells have no placed neighbour"
}

proc lock_start_cells {new_cells} {
  set new {}
  foreach inst $new_cells {
    dict set new $inst 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set locked [lock_start_cells $new_cells]
detailed_placement
unlock $locked

# Clock and scan of the new registers
# Each takes the clock leaf of the nearest start register on the same clock
# port that has no clock gate, so that it joins the port registers near
# their mean arrival. The new registers go into that register's chain, in
# front of it, in the order of a walk from the nearest.
proc clock_root {net} {
  # Follows buffers and inverters of the tree back to a port
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CKINV|INV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set candidates {}
set new_names {}
foreach inst $new_registers {
  dict set new_names [$inst getName] 1
}
array set root_of {}
foreach {iterm port} $clock_pins {
  set inst [$iterm getInst]
  set best ""
  foreach other [$block getInsts] {
    if {![string match SDFH* [[$other getMaster] getName]] || [dict exists $new_names [$other getName]]} {
      continue
    }
    set clock_net [[$other findITerm CLK] getNet]
    if {![info exists root_of($clock_net)]} {
      set root_of($clock_net) [clock_root $clock_net]
    }
    if {$root_of($clock_net) ne $port} {
      continue
    }
    if {$best eq "" || [distance $inst $other] < [distance $inst $best]} {
      set best $other
    }
  }
  if {$best eq ""} {
    error "eco: no start register on a leaf of $port near [$inst getName]"
  }
  $iterm connect [[$best findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  lappend touched_nets [[$best findITerm CLK] getNet] [[$best findITerm SE] getNet]
  dict set nearest [$inst getName] $best
}

# Scan of the new registers
# An ECO that adds no register leaves the chains and their report as they are.
if {[llength $new_registers]} {
  set anchor [dict get $nearest [[lindex $new_registers 0] getName]]
  set ordered {}
  set left $new_registers
  set from $anchor
  while {[llength $left]} {
    set best_index 0
    for {set index 1} {$index < [llength $left]} {incr index} {
      if {[distance $from [lindex $left $index]] < [distance $from [lindex $left $best_index]]} {
        set best_index $index
      }
    }
    set from [lindex $left $best_index]
    lappend ordered $from
    set left [lreplace $left $best_index $best_index]
  }
  set ordered [lreverse $ordered]
  set anchor_in [$anchor findITerm SI]
  set chain_net [$anchor_in getNet]
  $anchor_in disconnect
  foreach inst $ordered {
    [$inst findITerm SI] connect $chain_net
    lappend touched_nets $chain_net
    set chain_net [[$inst findITerm QN] getNet]
  }
  $anchor_in connect $chain_net
  lappend touched_nets $chain_net
  puts "eco: [llength $ordered] registers stitched in front of [$anchor getName]"

  # The scan check reads the chain lengths from this report
  set stitch [open $::env(ECO_STITCH_LOG)]
  set lines [split [read $stitch] \n]
  close $stitch
  set first [lsearch -exact -all $lines "scan stitch:"]
  if {![llength $first]} {
    error "eco: no scan stitch report in $::env(ECO_STITCH_LOG)"
  }
  set anchor_clock $root_of([[$anchor findITerm CLK] getNet])
  set report "scan stitch:"
  set grown 0
  foreach line [lrange $lines [expr {[lindex $first end] + 1}] end] {
    if {![regexp {^\s*chain (\d+) \((\w+)\): (\d+) registers, (\d+) blocks\s*$} $line -> chain clock length blocks]} {
      break
    }
    if {$clock eq $anchor_clock && !$grown} {
      incr length [llength $ordered]
      set grown 1
    }
    append report "\n  chain $chain ($clock): $length registers, $blocks blocks"
  }
  if {!$grown} {
    error "eco: the stitch report has no chain on $anchor_clock"
  }
  puts $report
  puts ""
}

# Routes of the edited nets
# Every net whose pins changed loses its wires, and the incremental global
# route routes it again.
set destroyed {}
foreach net $touched_nets {
  if {[catch {$net getName} name] || [dict exists $destroyed $name] || [$net isSpecial]} {
    continue
  }
  dict set destroyed $name 1
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $stage_dir/congestion_edits.rpt -verbose

# Repair
# Only new cells and nets may change: every start cell, and every net that
# the edits left alone, is held by dont_touch, so repair adds buffers on the
# edited nets and sizes new cells.
foreach inst [$block getInsts] {
  if {[info exists start_place([$inst getName])]} {
    $inst setDoNotTouch 1
  }
}
set held_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $destroyed [$net getName]]} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
puts "eco: $held_nets nets held"
estimate_parasitics -global_routing
report_stage_timing $stage_dir/timing_edits.rpt
set locked {}
foreach inst [$block getInsts] {
  if {[info exists start_place([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
eco_repair
detailed_placement
unlock $locked
foreach inst [$block getInsts] {
  if {![info exists start_place([$inst getName])]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $destroyed [$net getName]]} {
        dict set destroyed [$net getName] 1
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
}
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt -verbose
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Start cells against the frozen release
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start_place($name)]} {
    continue
  }
  lassign $start_place($name) location orient master
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend moved $name
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $name
  }
}
puts "eco: [llength $moved] start cells moved, [llength $resized] resized, [dict size $destroyed] nets rerouted"
estimate_parasitics -global_routing
report_stage_timing $stage_dir/timing_repair.rpt

# Detailed route of the rerouted nets
# The router keeps the sound wires of the other nets.
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $stage_dir/antenna.rpt

# Repair on the routed wires
# Options that give eco_routed_repair have the new cells' nets repaired once
# more on the extracted wires. Start cells and the nets that the edits left
# alone are held again meanwhile, and start cells stay where they are.
if {[llength [info procs eco_routed_repair]]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[info exists start_place([$inst getName])]} {
      $inst setDoNotTouch 1
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $destroyed [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  eco_routed_repair $platform_dir/rcx_patterns.rules
  unlock $locked
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
}

# Fill, supplies and the views
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_macros
check_supplies

write_db $stage_dir/tevel_ucm.odb
write_def $stage_dir/tevel_ucm.def
write_verilog -remove_cells {TAPCELL_* FILLER*} $stage_dir/tevel_ucm.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/tevel_ucm.spef
read_spef $stage_dir/tevel_ucm.spef
report_clock_skew > $stage_dir/skew.rpt
report_stage_timing $stage_dir/timing.rpt

if {[llength $moved] || [llength $resized]} {
  error "eco: start cells moved ([lrange $moved 0 9]) or resized ([lrange $resized 0 9])"
}
