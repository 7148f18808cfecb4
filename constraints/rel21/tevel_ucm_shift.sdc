# tevel_ucm in release 2.1, scan shift, with the tiles read flat
source [file join [file dirname [info script]] .. tevel_ucm_shift.sdc]

# SRAM clocks
# As in the tile's own shift constraints, for the flat analysis of both
# levels together. The top's own timing reads the tiles' views and keeps
# the constraints one folder up.
set_case_analysis 0 [get_pins u_bank_*.u_sram_gate.u_gate/GCLK]
