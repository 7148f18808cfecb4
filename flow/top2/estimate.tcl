# Quick look at a stage of release 2.0's top with and without coupling: the
# router's estimate on the global routes, or its extraction once routed.
# Judges an idea before the full analysis (scripts/xtalk.py) runs.

source flow/common.tcl
source $::env(XT_OPTIONS)
set corner $::env(EST_CORNER)
set side [expr {$corner eq "FF" ? "min" : "max"}]

read_platform $corner
read_lef $::env(BANK_BUILD)/views/ucm_bank.lef
read_liberty $::env(BANK_BUILD)/views/ucm_bank_$corner.lib
read_db $::env(EST_DB)
read_wire_values
set ::clock_tree_built 1
read_constraints $::env(EST_SDC)
set_propagated_clock [all_clocks]
if {$::env(EST_STAGE) eq "groute"} {
  estimate_parasitics -global_routing
} else {
  xtalk_extract $platform_dir/rcx_patterns.rules
}

set level top
source flow/xtalk_classes.tcl

proc worst_of {side options} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side {*}$options -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

foreach setting {without with} {
  xtalk_setting $setting
  set misses [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  set worst [worst_of $side {}]
  puts [format "estimate: %-7s %s %s worst %8.2f ps, %d ends below 0" $setting $corner \
    [expr {$side eq "max" ? "setup" : "hold"}] $worst [llength $misses]]
  foreach class $classes {
    set options [lassign $class name]
    if {![llength [lindex $options 1]] || [string match "request into *" $name] || [string match "response out of *" $name]} {
      continue
    }
    set worst [worst_of $side $options]
    if {$worst ne ""} {
      puts [format "estimate: %-7s   %-45s %8.2f" $setting $name $worst]
    }
  }
  if {$setting eq "with"} {
    report_checks -path_delay $side -group_path_count 3 -fields {slew cap fanout} -digits 1 > $::env(EST_OUT)_paths.rpt
  }
}
