# tevel_ucm release 2.1: release 2.0's routed top timed and mended with the new tile's views

source flow/common.tcl
source $::env(LAYOUT_OPTIONS)
foreach name {ECO_PHASE ECO_START SETUP_MARGIN HOLD_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco: $name is not set"
  }
}
set phase $::env(ECO_PHASE)
set stage_dir $::env(TOP_BUILD)/eco
file mkdir $stage_dir
set bank_views $::env(BANK_BUILD)/views
set setup_margin $::env(SETUP_MARGIN)
set hold_margin $::env(HOLD_MARGIN)
set spef $stage_dir/start.spef
set ends_file $stage_dir/ends.tsv

read_platform {SS FF}
read_lef $bank_views/ucm_bank.lef
read_liberty -corner SS $bank_views/ucm_bank_SS.lib
read_liberty -corner FF $bank_views/ucm_bank_FF.lib
read_db $::env(ECO_START)
read_wire_values
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc db_net_name {pin} {
  return [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
}

# Plain timing on extracted wires. Extraction drops the router's patches,
# so a database that is still to be written is never extracted.
proc time_extracted {spef report} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  report_stage_timing $report
}

# Ends below the margins. Setup is judged with scan_en held at 0, as
# sign-off times it in both modes. The flow times scan_en at speed only to
# build its tree and repair shift hold, so those ends are reported apart
# and not repaired.
proc setup_ends {margin} {
  set_case_analysis 0 [get_ports scan_en]
  set path_ends [find_timing_paths -path_delay max -corner SS -slack_max $margin \
    -group_path_count 100000 -endpoint_path_count 1]
  unset_case_analysis [get_ports scan_en]
  return $path_ends
}

proc hold_ends {margin} {
  return [find_timing_paths -path_delay min -corner FF -slack_max $margin \
    -group_path_count 100000 -endpoint_path_count 1]
}

proc worst {path_ends} {
  if {![llength $path_ends]} {
    return "none"
  }
  return [format "worst %.2f ps" [tcl::mathfunc::min {*}[lmap path_end $path_ends {get_property $path_end slack}]]]
}

proc ends_summary {setup_ends hold_ends} {
  global setup_margin hold_margin
  return [format "%d setup ends below %s ps at SS (%s), %d hold ends below %s ps at FF (%s)" \
    [llength $setup_ends] $setup_margin [worst $setup_ends] [llength $hold_ends] $hold_margin [worst $hold_ends]]
}

if {$phase eq "time"} {
  time_extracted $spef $stage_dir/timing.rpt

  # Ends and the nets open to new cells
  # Each line: side, slack in ps, end pin, then the nets. A hold end opens
  # its own net, a setup end every net of its worst path.
  set setup_ends [setup_ends $setup_margin]
  set hold_ends [hold_ends $hold_margin]
  set channel [open $ends_file w]
  foreach path_end $setup_ends {
    set nets {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_register_clock]} {
        continue
      }
      set name [db_net_name $pin]
      if {$name ni $nets} {
        lappend nets $name
      }
    }
    puts $channel [join [list setup [format %.2f [get_property $path_end slack]] \
      [get_full_name [get_property $path_end endpoint]] {*}$nets] \t]
  }
  foreach path_end $hold_ends {
    set pin [get_property $path_end endpoint]
    puts $channel [join [list hold [format %.2f [get_property $path_end slack]] [get_full_name $pin] [db_net_name $pin]] \t]
  }
  close $channel

  # Scan enable at speed, reported only
  set scan_ends [find_timing_paths -path_delay max -corner SS -from [get_ports scan_en] \
    -slack_max $setup_margin -group_path_count 100000 -endpoint_path_count 1]
  set channel [open $stage_dir/scan_en.rpt w]
  foreach path_end $scan_ends {
    puts $channel [format "%-40s %8.2f" [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
  }
  close $channel

  set summary "eco: [ends_summary $setup_ends $hold_ends]; scan_en at speed, not repaired:\
    [llength $scan_ends] ends below $setup_margin ps at SS ([worst $scan_ends])"
  puts $summary
  set channel [open $stage_dir/summary.txt w]
  puts $channel $summary
  close $channel
  exit
}

if {$phase ne "repair"} {
  error "eco: no phase $phase"
}

# Ends from the timing phase
set channel [open $ends_file]
set ends [split [string trimright [read $channel] \n] \n]
close $channel
set opened [dict create]
foreach line $ends {
  set fields [split $line \t]
  if {[llength $fields] < 4 || [lindex $fields 0] ni {setup hold}} {
    error "eco: unparsed line in $ends_file: $line"
  }
  foreach name [lrange $fields 3 end] {
    if {[$block findNet $name] eq "NULL"} {
      error "eco: net $name of $ends_file is not in the design"
    }
    dict set opened $name 1
  }
}

if {![llength $ends]} {
  write_db $stage_dir/tevel_ucm.odb
  puts "eco: no end below the margins, the database is written as read"
  exit
}

set_repair_options
set_flow_dont_use
set_routing_layers -signal M2-M7 -clock M2-M7
read_spef $spef

# Start cells and nets, to hold the ECO to them at the end
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

array set start_place {}
foreach inst [$block getInsts] {
  set start_place([$inst getName]) [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] [net_pins $net]
}
puts "eco: [array size start_place] start cells, [llength $ends] ends, [dict size $opened] nets open to new cells"

# Everything but the ends' nets is held
set locked {}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $opened [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Repair
# Only buffering is left to setup repair, since every start cell is held.
global_route -start_incremental
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -skip_last_gasp -skip_size_down -skip_vt_swap
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -skip_size_down
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Routes of the changed nets
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    lappend changed $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt -verbose
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_violations $stage_dir/drc.rpt
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Start cells against the start
set added {}
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start_place($name)]} {
    lappend added "$name [[$inst getMaster] getName] [$inst getLocation]"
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
set channel [open $stage_dir/added_cells.txt w]
puts $channel [join $added \n]
close $channel
set channel [open $stage_dir/changed_nets.txt w]
puts $channel [join $changed \n]
close $channel
puts "eco: [llength $added] cells added, $removed removed, [llength $moved] start cells moved, [llength $resized] resized, [llength $changed] nets routed again"
if {[llength $moved] || [llength $resized] || $removed} {
  error "eco: start cells moved ([lrange $moved 0 9]), resized ([lrange $resized 0 9]) or removed ($removed)"
}

check_placement -verbose
check_macros
check_supplies 0
write_db $stage_dir/tevel_ucm.odb

# Timing after the ECO
time_extracted $stage_dir/eco.spef $stage_dir/timing_eco.rpt
puts "eco: after the ECO, [ends_summary [setup_ends $setup_margin] [hold_ends $hold_margin]]"
