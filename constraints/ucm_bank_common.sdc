# ucm_bank, loads, derates and port budgets of every mode

# Output loads
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its arcs carry a 10% derate and its
# setup and hold checks are lengthened by 10% on both sides.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Port budgets
# The tile registers every input at its ports and drives every output from a
# flop, so the crossbar in the top owns nearly all of probe cycles 1 and 4.
# We keep 270 ps of the 1000 ps cycle inside the tile on each side and give
# the top the other 730 ps. Figures are synthesis estimates at SS with 5%
# derate, counted from the mean clock arrival at the port registers.
#
#   input:  BUFx2 driver at the pin      35    output: clock to QN         90
#           port buffer                  25            inverter behind QN  20
#           reset gate                   30            port buffer, 5 fF   50
#           two hold buffers, 0 ps min   40            uncertainty         30
#           flop setup                   25
#           uncertainty                  30
#           total                       185            total              190
#
# That leaves about 80 ps on each side for wire along the logic strip, the
# skew among port registers and growth in layout.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Request from the crossbar, the engine's entry and the core reset
set crossbar_inputs [get_ports {rst_n req_* wr_entry* scan_in}]
set_input_delay {*}$outside -max 730 $crossbar_inputs
set_input_delay {*}$outside -min 0 $crossbar_inputs

# Response and read-back to the crossbar
set crossbar_outputs [get_ports {resp_* rb_* scan_out}]
set_output_delay {*}$outside -max 730 $crossbar_outputs
set_output_delay {*}$outside -min 0 $crossbar_outputs
