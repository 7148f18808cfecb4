# Crosstalk analysis of one level in one mode and corner (scripts/xtalk.py
# runs it). The routed database is extracted once with the couplings kept,
# and timed on that extraction in four settings (tools/xtalk.tcl): plain,
# without coupling, with coupling, and the router's sign-off aim with all
# its defaults. Each setting writes every end's setup and hold slack, the
# worst slack of each path class, and the slack of the worst path through
# each net of the probe list (the nets with the largest couplings). Then,
# with coupling, the ends whose slack moves most get their paths and the
# couplings of each net on them.
#
# XT_PHASE=extract only extracts and writes the SPEF with the couplings.

foreach name {XT_PHASE XT_LEVEL XT_DB XT_CORNER XT_OUT XT_OPTIONS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "xtalk: $name is not set"
  }
}
set phase $::env(XT_PHASE)
set level $::env(XT_LEVEL)
set corner $::env(XT_CORNER)
set out_dir $::env(XT_OUT)
file mkdir $out_dir
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
source flow/common.tcl
source $::env(XT_OPTIONS)

proc say {args} {
  puts "xtalk: [join $args]"
}

# Views of one corner; the top reads the tile's views of that corner
read_platform $corner
if {$level eq "top"} {
  foreach name {XT_TILE_LEF XT_TILE_LIB} {
    if {![file readable $::env($name)]} {
      error "xtalk: $name $::env($name) is missing"
    }
  }
  read_lef $::env(XT_TILE_LEF)
  read_liberty $::env(XT_TILE_LIB)
}
if {![file readable $::env(XT_DB)]} {
  error "xtalk: database $::env(XT_DB) is missing"
}
read_db $::env(XT_DB)
read_wire_values

# Extraction, once, with the couplings by pairs of nets
if {$phase eq "extract"} {
  xtalk_extract_spef $platform_dir/rcx_patterns.rules $::env(XT_SPEF)
  say done
  exit
}

set mode $::env(XT_MODE)
set ::clock_tree_built 1
read_constraints $::env(XT_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(XT_READ_BACK)] && $::env(XT_READ_BACK) ne ""} {
  xtalk_extract_read_back $platform_dir/rcx_patterns.rules $out_dir/read_back.spef
} else {
  xtalk_extract $platform_dir/rcx_patterns.rules
}

# Every driver with loads carries parasitics
set annotation ""
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
  error "xtalk: no count of unannotated drivers"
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

# Sums of the couplings over the design
set sums [xtalk_coupling_sums]
if {![regexp {Wires have ([0-9.]+) fF, coupled ([0-9.]+)} $sums -> wire_ff coupled_ff]} {
  error "xtalk: no coupling sums in the report:\n$sums"
}
say sums wire_ff $wire_ff coupled_ff $coupled_ff

source flow/xtalk_classes.tcl

proc worst_of {side options} {
  set paths [find_timing_paths -path_delay $side {*}$options -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Probe nets: the nets with the largest couplings, from the extraction's
# SPEF (scripts/xtalk.py writes the list)
set probes {}
if {[info exists ::env(XT_PROBES)] && $::env(XT_PROBES) ne ""} {
  set channel [open $::env(XT_PROBES)]
  foreach line [split [read $channel] \n] {
    set name [string trim $line]
    if {$name eq ""} continue
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $net]} {
      set net [get_nets -quiet $name]
    }
    if {![llength $net]} {
      error "xtalk: probe net $name is not in the design"
    }
    lappend probes [list $name $net]
  }
  close $channel
}

# Ends of one setting and side, from the end report
proc dump_ends {setting side} {
  global out_dir
  set text ""
  with_output_to_variable text {
    report_checks -path_delay $side -format end -group_path_count 100000000 -endpoint_path_count 1 -digits 3
  }
  set channel [open $out_dir/ends_${setting}_$side.txt w]
  puts $channel $text
  close $channel
  set ends [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)(?: \([^)]*\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $line -> name - - slack]} {
      if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
        dict set ends $name $slack
      }
    }
  }
  return $ends
}

set settings {plain without with aim}
foreach setting $settings {
  xtalk_setting $setting
  foreach side {max min} {
    set ends($setting,$side) [dict create]
    set ends($setting,$side) [dump_ends $setting $side]
    say ends $setting $side [dict size $ends($setting,$side)]
    say worst $setting $side [format %.3f [expr {[sta::worst_slack_cmd $side] * 1e12}]]
    say tns $setting $side [format %.3f [expr {[sta::total_negative_slack_cmd $side] * 1e12}]]
    foreach class $classes {
      set worst [worst_of $side [lrange $class 1 end]]
      say class $setting $side [expr {$worst eq "" ? "none" : [format %.3f $worst]}] [lindex $class 0]
    }
    foreach probe $probes {
      set worst [worst_of $side [list -through [lindex $probe 1]]]
      say probe $setting $side [expr {$worst eq "" ? "none" : [format %.3f $worst]}] [lindex $probe 0]
    }
  }
}

# Paths of the ends that coupling moves most, with the couplings of each
# net on them, timed with coupling
xtalk_setting with
set channel [open $out_dir/victims.txt w]
foreach side {max min} {
  set moved {}
  dict for {name slack} $ends(with,$side) {
    if {[dict exists $ends(without,$side) $name]} {
      lappend moved [list [expr {[dict get $ends(without,$side) $name] - $slack}] $name]
    }
  }
  set moved [lrange [lsort -real -decreasing -index 0 $moved] 0 29]
  foreach item $moved {
    set name [lindex $item 1]
    set object [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $object]} {
      set object [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {![llength $object]} {
      error "xtalk: end $name is neither a pin nor a port"
    }
    set report ""
    with_output_to_variable report {
      report_checks -path_delay $side -to $object -format full_clock_expanded -fields {net cap} -digits 3
    }
    puts $channel "=== end $side $name delta [format %.3f [lindex $item 0]]"
    puts $channel $report
    # The victim is looked for on the data path: the nets of its points
    set nets [dict create]
    foreach path [find_timing_paths -path_delay $side -to $object -group_path_count 1 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {[llength $net]} {
          dict set nets [get_full_name $net] $net
        }
      }
    }
    dict for {net object} $nets {
      puts $channel "=== couplings $net"
      puts $channel [xtalk_net_couplings $object]
    }
  }
}
close $channel

# Data-path nets of every end that has less than XT_PATH_SLACK ps with
# coupling (default 40), with each net's capacitance and its coupled part:
# the input of the ECO's list of treated nets
set limit [expr {[info exists ::env(XT_PATH_SLACK)] ? $::env(XT_PATH_SLACK) : 40.0}]
set channel [open $out_dir/paths.txt w]
set listed 0
foreach side {max min} {
  dict for {name slack} $ends(with,$side) {
    if {$slack >= $limit} {
      continue
    }
    incr listed
    if {$listed > 50000} {
      error "xtalk: over 50000 ends below $limit ps with coupling"
    }
    set object [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $object]} {
      set object [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
    }
    set without [expr {[dict exists $ends(without,$side) $name] ? [dict get $ends(without,$side) $name] : "none"}]
    puts $channel "=== $side $name $slack $without"
    foreach path [find_timing_paths -path_delay $side -to $object -group_path_count 1 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        set text [xtalk_net_couplings $net]
        if {[regexp {Net \S+: ([0-9.]+) fF, coupled ([0-9.]+)} $text -> total coupled]} {
          puts $channel "[get_full_name $pin] [get_full_name $net] $total $coupled"
        }
      }
    }
  }
}
close $channel
say paths $listed
say done
