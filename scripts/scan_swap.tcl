# Swap every register but the synchronizers' for its scan twin, and open
# every clock gate in shift
#
# DFFHQNxN becomes SDFHxN of the same Vt and keeps its name, D, CLK and QN
# nets. SE goes to scan_en, and SI is left for the stitch after placement.
# Registers whose names match scan_exclude (a list of glob patterns) stay.

set block [ord::get_db_block]
set db [ord::get_db]
if {![info exists scan_exclude]} {
  set scan_exclude {}
}
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL|R)$} $master_name -> drive vt]} {
    error "scan swap: register $name is a $master_name, which has no scan twin"
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan_inst setLocation [lindex $location 0] [lindex $location 1]
    $scan_inst setOrient $orient
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

puts "scan swap: $swapped registers swapped, [llength $kept] kept by name"
foreach name $kept {
  puts "  kept $name"
}

# Clock gates
# Synthesis ties the test enable of the gates that it infers low, so their
# registers would hold still in shift. Every gate's SE goes to scan_en, and a
# tie cell that then drives nothing is removed with its net.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set opened 0
set freed_nets {}
foreach cell $gates {
  set test_enable [[sta::sta_to_db_inst $cell] findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net ne "NULL"} {
    $test_enable disconnect
    lappend freed_nets $net
  }
  $test_enable connect $scan_enable
  incr opened
}

set removed_ties 0
foreach net [lsort -unique $freed_nets] {
  set drivers {}
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength $drivers] == 1 &&
      [string match TIE* [[[lindex $drivers 0] getMaster] getName]]} {
    odb::dbInst_destroy [lindex $drivers 0]
    odb::dbNet_destroy $net
    incr removed_ties
  }
}
puts "scan swap: [llength $gates] clock gates on scan_en, $opened of them moved there, $removed_ties tie cells removed"
