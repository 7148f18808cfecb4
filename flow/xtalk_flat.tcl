# Crosstalk analysis of the flat layout of both levels (scripts/xtalk_flat.py)
# XF_PHASE=extract writes the SPEF with every coupling; XF_PHASE=time
# extracts once and times plain, without and with coupling.

foreach name {XF_PHASE XF_DEF XF_CORNER XF_OUT XF_OPTIONS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "xtalk_flat: $name is not set"
  }
}
set phase $::env(XF_PHASE)
set corner $::env(XF_CORNER)
set out_dir $::env(XF_OUT)
file mkdir $out_dir
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
source flow/common.tcl
source $::env(XF_OPTIONS)

proc say {args} {
  puts "xtalk_flat: [join $args]"
}

# Cell and SRAM views of one corner, and no view of the tile
read_platform $corner
if {![file readable $::env(XF_DEF)]} {
  error "xtalk_flat: flat DEF $::env(XF_DEF) is missing"
}
read_def $::env(XF_DEF)
read_wire_values
set tiles [lsort -unique [lmap cell [get_cells -quiet u_bank_*.u_sram.u_memory] {lindex [split [get_full_name $cell] .] 0}]]
say tiles [llength $tiles]
if {[llength $tiles] != 20} {
  error "xtalk_flat: expected the SRAMs of 20 tiles, found [llength $tiles]"
}

# Extraction with every coupling, written for the lists of pairs
if {$phase eq "extract"} {
  xtalk_extract_spef $platform_dir/rcx_patterns.rules $::env(XF_SPEF)
  say done
  exit
}

foreach name {XF_MODE XF_SDC XF_SIDE XF_JOINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "xtalk_flat: $name is not set"
  }
}
set mode $::env(XF_MODE)
set side $::env(XF_SIDE)
set ::clock_tree_built 1
read_constraints $::env(XF_SDC)
set_propagated_clock [all_clocks]

# The top's constraints see no SRAM, so the derate of its typical-only view
# is given here as the tile's constraints give it
set sram [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram
set_timing_derate -early 1.10 -cell_check $sram
set_timing_derate -late 1.10 -cell_check $sram

xtalk_extract $platform_dir/rcx_patterns.rules

# Every driver with loads carries parasitics
set annotation ""
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
  error "xtalk_flat: no count of unannotated drivers"
}
set loaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name] || ![string match */* $name]} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {![llength $pin] || [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]]} {
    incr loaded
  }
}
say unannotated $unannotated loaded $loaded

set sums [xtalk_coupling_sums]
if {![regexp {Wires have ([0-9.]+) fF, coupled ([0-9.]+)} $sums -> wire_ff coupled_ff]} {
  error "xtalk_flat: no coupling sums in the report:\n$sums"
}
say sums wire_ff $wire_ff coupled_ff $coupled_ff

# Joins of the tile pins: the tile instance and joined net give the pin
set joins [dict create]
set channel [open $::env(XF_JOINS)]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match #* $line]} continue
  lassign [split $line \t] instance pin direction net
  dict set joins "$instance $net" $pin
}
close $channel
say joins [dict size $joins]

# Owner of a pin: the tile instance, or top
proc owner {name} {
  if {[regexp {^(u_bank_[dp][0-9]+)\.} $name -> tile]} {
    return $tile
  }
  return top
}

# Every end's worst path in one setting: end, slack, start, the tile pins
# that it enters and leaves, and with nets its nets in path order
proc dump_paths {setting side with_nets} {
  global out_dir joins
  set paths [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
  set channel [open $out_dir/paths_${setting}_$side.tsv w]
  puts $channel "# end\tslack ps\tstart\tentered\tleft\tnets"
  set count 0
  set crossing 0
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set slack [format %.3f [get_property $path slack]]
    set entered {}
    set left {}
    set nets {}
    set last_owner ""
    set last_net ""
    if {$with_nets || [owner $start] ne [owner $end]} {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        set here [owner $name]
        # A pin with no net (an adder's unused output) reads as NULL
        set net [get_nets -quiet -of_objects $pin]
        set net_name [expr {[llength $net] && $net ne "NULL" ? [get_full_name $net] : ""}]
        if {$last_owner ne "" && $here ne $last_owner && $net_name ne ""} {
          if {$here ne "top" && [dict exists $joins "$here $net_name"]} {
            lappend entered "$here/[dict get $joins "$here $net_name"]"
          }
          if {$last_owner ne "top" && [dict exists $joins "$last_owner $net_name"]} {
            lappend left "$last_owner/[dict get $joins "$last_owner $net_name"]"
          }
        }
        if {$with_nets && $net_name ne "" && $net_name ne $last_net} {
          lappend nets $net_name
        }
        set last_owner $here
        set last_net $net_name
      }
    }
    if {[llength $entered] || [llength $left]} {
      incr crossing
    }
    puts $channel "$end\t$slack\t$start\t[join $entered ,]\t[join $left ,]\t[join $nets ,]"
    incr count
  }
  close $channel
  say paths $setting $side $count crossing $crossing
  say worst $setting $side [format %.3f [expr {[sta::worst_slack_cmd $side] * 1e12}]]
}

foreach setting {plain without with} {
  xtalk_setting $setting
  set start [clock milliseconds]
  dump_paths $setting $side [expr {$setting eq "with"}]
  say seconds $setting [expr {([clock milliseconds] - $start) / 1000.0}]
}
say done
