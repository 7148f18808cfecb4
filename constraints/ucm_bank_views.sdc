# ucm_bank, timing views for the top: functional mode without port drivers

# Core clock
create_clock -name clk -period 1000 [get_ports clk]

# Mode
# Scan shift is off in function, which also frees the SRAM enable
set_case_analysis 0 [get_ports scan_en]

# No port drivers here: the model would count the clock driver into every arc
# and show the top a hold margin that flat timing does not have.

source [file join [file dirname [info script]] ucm_bank_common.sdc]
