# Options of laypnr's own for the crosstalk analysis (flow/xtalk.tcl)
#
# Extraction keeps the couplings by pairs of nets (-pairs) and hands them to
# the timer directly (-for_timing). A SPEF read back with read_spef is timed
# with its couplings as ground, so every setting below would read alike.
proc xtalk_extract {rules} {
  extract_parasitics -ext_model_file $rules -for_timing -pairs
}

# The same extraction, written and read back: the couplings are then timed
# as ground. Only the analysis's bad case uses it, which must fail.
proc xtalk_extract_read_back {rules spef} {
  extract_parasitics -ext_model_file $rules -pairs
  write_spef $spef
  read_spef $spef
}

# For the list of couplings by net: every coupling kept, however small, and
# written as SPEF (the timer does not read it back)
proc xtalk_extract_spef {rules spef} {
  extract_parasitics -ext_model_file $rules -pairs -coupling_threshold 0
  write_spef $spef
}

# Timing settings. laypnr's sign-off aim (set_signoff_aim) has a coupling
# model and fitted terms (a share on late data, early and stack factors,
# floors, weights by arc, and the loss of credit between unlike clock
# edges). Its parts switch these apart (set_signoff_parts):
#   plain    no aim: the timer alone on the extraction
#   without  the aim with its fitted terms and its crosstalk terms off
#   with     the aim with its fitted terms off and its crosstalk terms on
#   aim      the aim with all its defaults
# 'with' less 'without' is coupling alone. The aim's coupling factor at 1
# is not used for the run without coupling, because it also changes clock
# reconvergence pessimism and the charge of slow edges at output ports.
# The analysis shows at every end that 'without' equals 'plain'.
proc xtalk_setting {name} {
  switch -- $name {
    plain {
      set_signoff_aim -off
      set_signoff_parts -reset
    }
    without {
      set_signoff_parts -reset
      set_signoff_aim
      set_signoff_parts -fitted_terms 0 -crosstalk_terms 0
    }
    with {
      set_signoff_parts -reset
      set_signoff_aim
      set_signoff_parts -fitted_terms 0
    }
    aim {
      set_signoff_parts -reset
      set_signoff_aim
    }
    default {
      error "xtalk: no timing setting $name"
    }
  }
}

# Couplings of the design (sums) or of one net, as the report prints them
proc xtalk_coupling_sums {} {
  set text ""
  with_output_to_variable text { report_net_couplings -digits 4 }
  return $text
}

proc xtalk_net_couplings {net} {
  set text ""
  with_output_to_variable text { report_net_couplings -digits 4 $net }
  return $text
}

# Crosstalk ECO (flow/xtalk_eco.tcl)
# Repair under the coupling model may only add cells on the treated nets:
# the stage holds every start cell and every other net with dont_touch, and
# these options also keep the repair from moving cells, swapping pins,
# cloning gates, removing buffers, sizing down, swapping thresholds and
# retuning the clock tree, and from padding ends that meet the hold margin.
proc xtalk_eco_repair {sides {hold_margin 10}} {
  set_opt_config -area_per_period 30
  if {"setup" in $sides} {
    repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
      -skip_last_gasp -skip_cell_moves -skip_size_down -skip_vt_swap
  }
  if {"hold" in $sides} {
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_size_down
  }
}

# The buffer that the ECO puts after the driver of a treated net of rule
# buffer
set xtalk_buffer_cell BUFx4_ASAP7_75t_R

# The upper signal layers of the level for a treated net of rule upper
proc xtalk_eco_upper {net} {
  global top_layer
  set upper [expr {$top_layer eq "M7" ? "M6-M7" : "M4-M5"}]
  set_net_routing -layers $upper [get_nets $net]
}

# Detailed route of the changed nets, the treated ones first: without
# timing loaded, laypnr's router keeps those to their guides' layers and
# leads them away from their neighbours
proc xtalk_eco_route {report top_layer first} {
  detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1 \
    -first_nets $first
}

# The spacing rule of treated victims: three times each layer's spacing
proc xtalk_eco_rule {} {
  create_ndr -name xtalk_spacing -spacing *3
}
