# Crosstalk ECO on the routed database of one level (tile or top)
#
# XE_PHASE=repair, on the start database: the treated nets of the committed
# list are repaired with new cells under the coupling model, every start
# cell and every other net held; new cells are placed with the start cells
# locked; the nets whose pins changed lose their wires and get global routes.
# XE_PHASE=route, in a scratch session from that DEF: every net but those
# changed is held, its wires made special wires, and only the changed nets
# are routed, with the spacing rule that the list gives them. Their wires are
# then spliced into the repaired DEF (scripts/splice_nets.py).
# XE_PHASE=finish, from the spliced DEF: fill, supplies, checks, database,
# netlist and parasitics.

foreach name {XE_PHASE XE_LEVEL XE_OUT XE_OPTIONS XE_REPAIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco: $name is not set"
  }
}
set phase $::env(XE_PHASE)
set level $::env(XE_LEVEL)
set stage_dir $::env(XE_OUT)
file mkdir $stage_dir
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
source flow/common.tcl
source $::env(XE_OPTIONS)
set design [expr {$level eq "top" ? "tevel_ucm" : "ucm_bank"}]
set top_layer [expr {$level eq "top" ? "M7" : "M5"}]

proc read_views {corners} {
  global level
  read_platform $corners
  if {$level eq "top"} {
    read_lef $::env(XE_TILE_VIEWS)/ucm_bank.lef
    foreach corner $corners {
      set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
      read_liberty {*}$option $::env(XE_TILE_VIEWS)/ucm_bank_$corner.lib
    }
  }
}

# The treated nets: name, rules, reason. Rules, with commas between them:
# buffer (a buffer after the net's driver), repeater (a buffer halfway
# to the net's farthest load, for that load), cells (repair may add cells on
# the net), spacing (the net, or with buffer the part after the buffer, is
# routed with a wider spacing rule) and upper (the same part is routed on
# the level's two upper signal layers, whose wires are wider).
proc read_list {} {
  set treated [dict create]
  set channel [open $::env(XE_NETS)]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] < 3} {
      error "eco: unparsed line in $::env(XE_NETS): $line"
    }
    set rules [split [lindex $fields 1] ,]
    foreach rule $rules {
      if {$rule ni {buffer repeater cells spacing upper}} {
        error "eco: unknown rule $rule in $::env(XE_NETS): $line"
      }
    }
    dict set treated [lindex $fields 0] $rules
  }
  close $channel
  if {![dict size $treated]} {
    error "eco: $::env(XE_NETS) lists no net"
  }
  return $treated
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: net $name is not in the design"
  }
  return $net
}

if {$phase eq "repair"} {
  read_views {SS FF}
  read_db $::env(XE_START)
  read_wire_values
  set ::clock_tree_built 1
  read_constraints $::env(XE_SDC)
  set_propagated_clock [all_clocks]
  set_flow_dont_use
  unset_dont_use {HB*}
  set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
  set block [ord::get_db_block]
  set treated [read_list]

  # Start cells, to hold the ECO to them at the end
  array set start_place {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
      continue
    }
    set start_place([$inst getName]) [list [$inst getLocation] [$inst getOrient] [$master getName]]
  }
  set start_nets [dict create]
  foreach net [$block getNets] {
    dict set start_nets [$net getName] [list [lsort [lmap t [$net getITerms] {list [[$t getInst] getName] [[$t getMTerm] getName]}]]]
  }
  puts "eco: [array size start_place] start cells"

  # Timing on the extraction with its couplings, under the coupling model
  xtalk_extract $platform_dir/rcx_patterns.rules
  xtalk_setting with
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3

  # Everything but the treated nets is held
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 1
  }
  set cell_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $treated $name] || [dict exists $treated [string map {\\ {}} $name]]} {
      set rule [expr {[dict exists $treated $name] ? [dict get $treated $name] : [dict get $treated [string map {\\ {}} $name]]}]
      if {"cells" in $rule || "buffer" in $rule || "repeater" in $rule} {
        lappend cell_nets $net
        continue
      }
    }
    $net setDoNotTouch 1
  }
  foreach name [dict keys $treated] {
    find_net $name
  }
  puts "eco: [llength $cell_nets] nets open to new cells, [llength [lmap {n r} $treated {expr {"spacing" in $r ? $n : [continue]}}]] with a spacing rule"

  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  # A buffer right after the driver of each treated net of rule buffer, so
  # that a weak driver no longer drives the long coupled wire; a repeater
  # halfway between the driver (or that buffer) and the mean place of the
  # loads, for rule repeater. The net keeps its name on the loads' side.
  proc add_buffer {name where} {
    set net [find_net $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq ""} {
      error "eco: net $name has no driving cell"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [$driver getLocation] dx dy
    set options [list -net [$net getName]]
    set place [list $dx $dy]
    if {$where eq "half"} {
      # Halfway to the farthest load, and for that load alone
      set far ""
      set reach -1
      foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] lx ly
        set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
        if {$distance > $reach} {
          set reach $distance
          set far $iterm
          set place [list [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]]
        }
      }
      set options [list -load_pins [get_pins [string map {[ \\[ ] \\]} [[$far getInst] getName]]/[[$far getMTerm] getName]]]
    }
    # The driver and loads are held; the insertion changes only their net
    set held [list $driver]
    foreach iterm $loads {
      lappend held [$iterm getInst]
    }
    foreach inst $held {
      $inst setDoNotTouch 0
    }
    $net setDoNotTouch 0
    set buffer [insert_buffer {*}$options -buffer_cell $::xtalk_buffer_cell \
      -location [list [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]] \
      -buffer_name xtalk_buf -net_name xtalk_net]
    foreach inst $held {
      $inst setDoNotTouch 1
    }
    # Repair keeps the buffer's size: a hold repair would otherwise make it
    # a delay cell, which drives the long wire no better than the driver
    set_dont_touch $buffer
  }
  set buffered 0
  dict for {name rule} $treated {
    if {"buffer" in $rule} {
      add_buffer $name driver
      incr buffered
    }
    if {"repeater" in $rule} {
      add_buffer $name half
      incr buffered
    }
  }
  puts "eco: $buffered buffers after drivers and halfway"
  foreach net [$block getNets] {
    if {![dict exists $start_nets [$net getName]]} {
      $net setDoNotTouch 0
      lappend cell_nets $net
    }
  }
  if {[llength $cell_nets]} {
    xtalk_eco_repair $::env(XE_REPAIR) {*}[expr {[info exists ::env(XE_HOLD_MARGIN)] ? $::env(XE_HOLD_MARGIN) : {}}]
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets whose pins changed, and the treated nets with a spacing rule,
  # lose their wires
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set pins [list [lsort [lmap t [$net getITerms] {list [[$t getInst] getName] [[$t getMTerm] getName]}]]]
    set plain [string map {\\ {}} $name]
    set rules [expr {[dict exists $treated $name] ? [dict get $treated $name] :
                     ([dict exists $treated $plain] ? [dict get $treated $plain] : {})}]
    set spacing [expr {"spacing" in $rules || "upper" in $rules}]
    # Repair drops the wires of every net that it changed, also of one whose
    # pins are as they were
    set unwired [expr {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
    if {$spacing || $unwired || ![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins} {
      lappend changed $name
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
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

  # Start cells against the start
  set moved {}
  set resized {}
  set added {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    if {![info exists start_place($name)]} {
      lappend added $name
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
  set removed 0
  foreach name [array names start_place] {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  set channel [open $stage_dir/changed_nets.txt w]
  puts $channel [join $changed \n]
  close $channel
  set channel [open $stage_dir/added_cells.txt w]
  foreach name $added {
    set inst [$block findInst $name]
    puts $channel "$name [[$inst getMaster] getName] [$inst getLocation]"
  }
  close $channel
  puts "eco: [llength $added] cells added, $removed removed, [llength $moved] start cells moved, [llength $resized] resized, [llength $changed] nets to route"
  if {[llength $moved] || [llength $resized] || $removed} {
    error "eco: start cells moved ([lrange $moved 0 9]), resized ([lrange $resized 0 9]) or removed ($removed)"
  }
  write_db $stage_dir/$design.odb
  write_def $stage_dir/$design.def
  exit
}

if {$phase eq "route"} {
  # A scratch session from the repaired DEF: every net but the changed ones
  # becomes special, its wires special wires that the router keeps as they
  # are, so that only the changed nets are routed
  read_views {SS}
  read_def $::env(XE_DEF)
  read_wire_values
  set block [ord::get_db_block]
  set channel [open $::env(XE_CHANGED)]
  set changed [dict create]
  foreach name [split [string trim [read $channel]] \n] {
    if {$name ne ""} {
      dict set changed $name 1
    }
  }
  close $channel
  set treated [read_list]

  # Signal nets whose wires on M1 to M3 cross a new cell, widened by
  # XE_CLEARANCE um, are routed again with the changed nets, so that the new
  # cells' pins can be reached; clock nets are always held.
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set clearance [expr {round($::env(XE_CLEARANCE) * $dbu)}]
  set bucket [expr {5 * $dbu}]
  set boxes [dict create]
  set channel [open $::env(XE_ADDED)]
  foreach line [split [string trim [read $channel]] \n] {
    set inst [$block findInst [lindex $line 0]]
    if {$inst eq "NULL"} {
      error "eco: new cell [lindex $line 0] is not in the repaired DEF"
    }
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    for {set bx [expr {[lindex $area 0] / $bucket}]} {$bx <= [lindex $area 2] / $bucket} {incr bx} {
      for {set by [expr {[lindex $area 1] / $bucket}]} {$by <= [lindex $area 3] / $bucket} {incr by} {
        dict lappend boxes $bx,$by $area
      }
    }
  }
  close $channel
  proc is_clock_net {net} {
    if {[$net getSigType] eq "CLOCK"} {
      return 1
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin in {CLK GCLK clk} || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        return 1
      }
    }
    return 0
  }
  proc crosses {shape boxes bucket} {
    set layer [$shape getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni {M1 M2 M3 V1 V2}} {
      return 0
    }
    set box [$shape getBox]
    for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
      for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket} {incr by} {
        if {![dict exists $boxes $bx,$by]} continue
        foreach area [dict get $boxes $bx,$by] {
          if {[$box xMin] < [lindex $area 2] && [$box xMax] > [lindex $area 0]
              && [$box yMin] < [lindex $area 3] && [$box yMax] > [lindex $area 1]} {
            return 1
          }
        }
      }
    }
    return 0
  }
  set shape [odb::dbShape]
  set released {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL" || [is_clock_net $net]} {
      continue
    }
    set walk [odb::dbWireShapeItr]
    $walk begin [$net getWire]
    while {[$walk next $shape]} {
      if {![$shape isVia] && [crosses $shape $boxes $bucket]} {
        lappend released [$net getName]
        dict set changed [$net getName] 1
        odb::dbWire_destroy [$net getWire]
        break
      }
    }
  }
  puts "eco: [llength $released] nets over the new cells routed again"
  set channel [open $stage_dir/routed_nets.txt w]
  puts $channel [join [dict keys $changed] \n]
  close $channel

  set held 0
  set shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set swire [odb::dbSWire_create $net ROUTED]
      set walk [odb::dbWireShapeItr]
      $walk begin $wire
      while {[$walk next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          set box [$shape getBox]
          odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr shapes
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  puts "eco: $held nets held as special wires ($shapes shapes), [dict size $changed] to route"

  # Spacing rules of the list
  set ndr_made 0
  dict for {name rule} $treated {
    if {"upper" in $rule} {
      xtalk_eco_upper [[find_net $name] getName]
    }
    if {"spacing" ni $rule} {
      continue
    }
    if {!$ndr_made} {
      xtalk_eco_rule
      set ndr_made 1
    }
    set net [find_net $name]
    assign_ndr -ndr xtalk_spacing -net [$net getName]
  }
  set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
  global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
  # The treated nets that are routed again go first
  set first {}
  dict for {name rule} $treated {
    set net [find_net $name]
    if {[dict exists $changed [$net getName]]} {
      lappend first [$net getName]
    }
  }
  xtalk_eco_route $stage_dir/drc.rpt $top_layer $first
  check_violations $stage_dir/drc.rpt
  write_def $stage_dir/$design.def
  exit
}

if {$phase eq "finish"} {
  read_views {SS FF}
  read_def $::env(XE_DEF)
  read_wire_values
  set ::clock_tree_built 1
  read_constraints $::env(XE_SDC)
  set_propagated_clock [all_clocks]
  # The DEF carries no rules of global connection: those of the floorplan
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement -verbose
  check_supplies
  check_antennas -report_file $stage_dir/antenna.rpt
  write_db $stage_dir/$design.odb
  write_def $stage_dir/$design.def
  write_verilog -remove_cells {TAPCELL_* FILLER*} $stage_dir/$design.v
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $stage_dir/$design.spef
  read_spef $stage_dir/$design.spef
  report_stage_timing $stage_dir/timing.rpt
  exit
}

error "eco: no phase $phase"
