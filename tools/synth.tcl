# Synthesis of one level with gatesyn
#   gatesyn tools/synth.tcl -top NAME -sdc FILE -out DIR [-threads N]
#       [-blackbox MODULE].. [-macro LIB LEF].. -- RTL..

# Arguments
set threads 4
set blackboxes {}
set macros {}
set rtl {}
set words $argv
while {[llength $words]} {
    set words [lassign $words word]
    switch -- $word {
        -top      { set words [lassign $words top] }
        -sdc      { set words [lassign $words sdc] }
        -out      { set words [lassign $words out] }
        -threads  { set words [lassign $words threads] }
        -blackbox { set words [lassign $words name]; lappend blackboxes $name }
        -macro    { set words [lassign $words lib lef]; lappend macros $lib $lef }
        --        { set rtl $words; set words {} }
        default   { error "synth.tcl: unknown word $word" }
    }
}
foreach name {top sdc out} {
    if {![info exists $name]} { error "synth.tcl: -$name is missing" }
}
file mkdir $out
set_thread_count $threads

# Libraries: slow corner, LVT first for the units, RVT and SLVT beside it
set platform $env(FLOW_HOME)/platforms/asap7
set libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib} {
        lappend libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
foreach {lib lef} $macros { lappend libs $lib }
read_liberty {*}$libs

# The equivalence check reads the same libraries
set listing [open $out/libraries.txt w]
puts $listing [join $libs \n]
close $listing

# Cells the flow must not meet
# Every flop must be DFFHQN, whose scan twin SDFH the layout swaps in. The
# weak xp cells are barred as in the kit's own flow, and every clock gate,
# inferred or from the RTL's ucm_clock_gate, is an ICGx1 until layout sizes it.
set_dont_use {
    DFFHQx4_* DFFLQx4_* DFFLQN* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
    *x1p*_ASAP7* *xp*_ASAP7*
}

# Wires
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} { lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach {lib lef} $macros { if {$lef ne ""} { lappend lefs $lef } }
read_lef {*}$lefs
flow_source $platform/setRC.tcl

# Registers as written, each holding the RTL's value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Port budgets count from the clock at the registers, so the tree adds nothing
set_layout_estimate -figures {latency 0}

# Design and constraints
set options [list -top $top]
foreach name $blackboxes { lappend options -blackbox $name }
read_rtl {*}$options {*}$rtl
read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates stay, even where an enable is constant
set gates {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell liberty_cell]
    if {$master ne "" && [string match ICG* [get_name $master]]} { lappend gates $cell }
}
puts "synth.tcl: [llength $gates] clock gates held"
if {[llength $gates]} { set_dont_touch $gates }

# Inferred clock gates
# Words of 16 bits or more that share a load enable get an ICGx1 for every
# 16 bits or fewer, in place of a multiplexer on each bit. Their SE pins are
# tied low here, and the layout must connect them to scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 16

synthesize -stages $out/stages
write_hints $out/hints

# Reports and netlist
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage > $out/cells.txt
report_check_types > $out/electrical.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v

# Summary for the run table
set count 0
set flops 0
set clock_gates 0
set area 0.0
array set by_vt {L 0 R 0 SL 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} continue
    incr count
    incr by_vt($vt)
    set area [expr {$area + [get_property $cell area]}]
    if {[string match DFF* $master] || [string match SDF* $master]} { incr flops }
    if {[string match ICG* $master]} { incr clock_gates }
}
set summary [open $out/summary.tsv w]
puts $summary "top\t$top"
puts $summary "cells\t$count"
puts $summary "flops\t$flops"
puts $summary "clock_gates\t$clock_gates"
puts $summary [format "area_um2\t%.1f" $area]
puts $summary "lvt\t$by_vt(L)"
puts $summary "rvt\t$by_vt(R)"
puts $summary "slvt\t$by_vt(SL)"
# The estimate counts the buffers that layout will add; the netlist's own
# timing drives high fan-outs unbuffered, so it reads far worse.
set estimate [open $out/estimate.txt]
regexp {slack (-?[0-9.]+)} [read $estimate] -> estimate_slack
close $estimate
puts $summary [format "estimate_slack_ps\t%.1f" $estimate_slack]
puts $summary [format "netlist_slack_ps\t%.1f" [worst_slack -max]]
puts $summary [format "netlist_tns_ps\t%.1f" [total_negative_slack -max]]
close $summary
