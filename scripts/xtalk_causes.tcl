# Worst setup paths of the top's path classes at SS, with and without coupling
# (scripts/xtalk_causes.py runs it and reads causes.txt)

foreach name {XT_DB XT_OUT XT_OPTIONS XT_SDC XT_TILE_LEF XT_TILE_LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "causes: $name is not set"
  }
}
set level top
set out_dir $::env(XT_OUT)
file mkdir $out_dir
source flow/common.tcl
source $::env(XT_OPTIONS)

read_platform SS
read_lef $::env(XT_TILE_LEF)
read_liberty $::env(XT_TILE_LIB)
read_db $::env(XT_DB)
read_wire_values
set ::clock_tree_built 1
read_constraints $::env(XT_SDC)
set_propagated_clock [all_clocks]
xtalk_extract $platform_dir/rcx_patterns.rules

source flow/xtalk_classes.tcl

set wanted {
  "crossbar request into the domain tiles"
  "crossbar request into the path tiles"
  "crossbar response out of the tiles"
  "register file"
  "AXI4-Lite ports"
  "west region registers"
  "request port"
  "result register D"
  "scan ports"
}
set count [expr {[info exists ::env(XT_PATHS)] ? $::env(XT_PATHS) : 3}]

proc report_path_between {start end} {
  set text ""
  with_output_to_variable text {
    report_checks -path_delay max -from $start -to $end -format full_clock_expanded \
      -fields {input_pin net cap slew} -digits 3
  }
  return $text
}

set channel [open $out_dir/causes.txt w]
foreach class $classes {
  set name [lindex $class 0]
  if {[lsearch -exact $wanted $name] < 0} {
    continue
  }
  xtalk_setting with
  set paths [find_timing_paths -path_delay max {*}[lrange $class 1 end] -group_path_count $count -endpoint_path_count 1]
  if {![llength $paths]} {
    error "causes: no path in class $name"
  }
  set rank 0
  foreach path $paths {
    incr rank
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    puts $channel "=== class $rank $name"
    puts $channel "=== with [get_full_name $start] [get_full_name $end] [get_property $path slack]"
    puts $channel [report_path_between $start $end]
    set nets [dict create]
    foreach point [get_property $path points] {
      set net [get_nets -quiet -of_objects [get_property $point pin]]
      if {[llength $net]} {
        dict set nets [get_full_name $net] $net
      }
    }
    dict for {net object} $nets {
      puts $channel "=== couplings $net"
      puts $channel [xtalk_net_couplings $object]
    }
    xtalk_setting without
    puts $channel "=== without"
    puts $channel [report_path_between $start $end]
    xtalk_setting with
  }
}
puts $channel "=== done"
close $channel
puts "causes: done"
