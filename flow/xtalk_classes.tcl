# Path classes of each level for the crosstalk analysis: name, then find_timing_paths options

proc pins_of {pattern pins} {
  set cells [get_cells -quiet $pattern]
  if {![llength $cells]} {
    return {}
  }
  set found {}
  foreach pin $pins {
    foreach p [get_pins -quiet -of_objects $cells -filter "name == $pin"] {
      lappend found $p
    }
  }
  return $found
}
proc register_pins {pattern} {
  set registers [all_registers -edge_triggered -cells]
  set cells {}
  foreach cell $registers {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  if {![llength $cells]} {
    return {}
  }
  return [get_pins -of_objects $cells -filter "direction == input"]
}

set classes {}
if {$level eq "top"} {
  set domain_in {}
  set path_in {}
  set tile_out {}
  foreach tile [get_cells -filter "ref_name == ucm_bank" *] {
    set name [get_full_name $tile]
    set inputs [get_pins -of_objects $tile -filter "direction == input"]
    set inputs [lsearch -all -inline -not -regexp [lmap p $inputs {get_full_name $p}] {/(clk|scan_en)$}]
    set outputs [lmap p [get_pins -of_objects $tile -filter "direction == output"] {get_full_name $p}]
    set outputs [lsearch -all -inline -not -regexp $outputs {/scan_out$}]
    if {[string match u_bank_d* $name]} {
      lappend domain_in {*}$inputs
    } else {
      lappend path_in {*}$inputs
    }
    lappend tile_out {*}$outputs
    lappend classes [list "request into $name" -to [get_pins $inputs]]
    lappend classes [list "response out of $name" -from [get_pins $outputs]]
  }
  set result_d {}
  foreach cell [all_registers -edge_triggered -cells] {
    if {[regexp {^u_result\.res_t(data|valid)} [get_full_name $cell]]} {
      lappend result_d {*}[get_pins -of_objects $cell -filter "name == D"]
    }
  }
  set probe_q [get_pins -quiet -of_objects [get_cells -quiet u_path_probe.*] -filter "direction == output"]
  set buffer_q [get_pins -quiet -of_objects [get_cells -quiet u_result.buffer*] -filter "direction == output"]
  set default_q [get_pins -quiet -of_objects [get_cells -quiet u_control.u_regs.default_category*] -filter "direction == output"]
  lappend classes [list "crossbar request into the domain tiles" -to [get_pins $domain_in]]
  lappend classes [list "crossbar request into the path tiles" -to [get_pins $path_in]]
  lappend classes [list "crossbar response out of the tiles" -from [get_pins $tile_out]]
  lappend classes [list "request port" -from [get_ports -filter "direction == input" req_t*]]
  lappend classes [list "result register D" -to $result_d]
  lappend classes [list "result register D from u_path_probe" -from $probe_q -to $result_d]
  lappend classes [list "result register D from the result buffer" -from $buffer_q -to $result_d]
  lappend classes [list "result register D from DEFAULT" -from $default_q -to $result_d]
  lappend classes [list "result port" -to [get_ports -filter "direction == output" res_t*]]
  lappend classes [list "AXI4-Lite ports" -through [get_ports s_axil_*]]
  lappend classes [list "register file" -to [register_pins u_control.u_regs.*]]
  set west {}
  foreach module {u_req_in u_normalizer u_lanes u_resolve} {
    lappend west {*}[register_pins $module.*]
  }
  lappend classes [list "west region registers" -to $west]
  lappend classes [list "scan shift" -through [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "name == SI"]]
  lappend classes [list "scan ports" -through [get_ports scan_*]]
} else {
  lappend classes [list "request ports" -from [get_ports -filter "direction == input" {req_* wr_entry*}]]
  lappend classes [list "response ports" -to [get_ports -filter "direction == output" {resp_* rb_*}]]
  lappend classes [list "SRAM pins" -to [get_pins -of_objects [get_cells u_sram.u_memory] -filter "direction == input"]]
  lappend classes [list "reset" -from [get_ports rst_n]]
  lappend classes [list "scan shift" -through [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "name == SI"]]
  lappend classes [list "scan ports" -through [get_ports scan_*]]
}
