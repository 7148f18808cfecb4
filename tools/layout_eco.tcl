# Options of laypnr's own for the ECO stage of the top, sourced by flow/top/eco.tcl

# ECO repair
# Repair after a functional ECO may only add buffers and size new cells. The
# ECO script holds every start cell and net with dont_touch; these options
# also keep laypnr's repair from moving cells, swapping pins, cloning gates,
# removing buffers and retuning the clock tree, which it does unasked, and
# from padding hold at ends that already meet the margin.
proc eco_repair {} {
  repair_design
  repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -skip_last_gasp -skip_cell_moves
  repair_timing -hold -hold_margin 5 -hold_missed_only
}
