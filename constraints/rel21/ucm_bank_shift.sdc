# ucm_bank in release 2.1, scan shift
source [file join [file dirname [info script]] .. ucm_bank_shift.sdc]

# SRAM clock
# The SRAM's gate stays closed in shift, since scan_en holds its enable low
# and its test enable is tied low. Not every timer follows a constant
# through the gate's latch, so it is stated here.
set_case_analysis 0 [get_pins u_sram_gate.u_gate/GCLK]
