# ucm_bank, timing views for the top: functional clock, scan enable free, no port drivers

# Core clock
create_clock -name clk -period 1000 [get_ports clk]

# No port drivers here: the model would count the clock driver into every arc
# and show the top a hold margin that flat timing does not have.

source [file join [file dirname [info script]] ucm_bank_common.sdc]

# Scan enable
# scan_en is left free, as in layout, so that the model keeps the chain's
# arcs from scan_in and to scan_out, which the top times in shift mode.
set_input_delay {*}$outside -max 730 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
