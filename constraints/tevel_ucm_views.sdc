# tevel_ucm, timing views for the chip: functional clocks, scan enable free, no port drivers

# Core clock
create_clock -name clk -period 1000 [get_ports clk]

# Register clock
# axil_clk is divided from the source of clk outside the block, with each
# rising edge on a rising edge of clk, and timed with it as in function.
create_clock -name axil_clk -period 2000 [get_ports axil_clk]

# No port drivers here: the model would count the clock driver into every arc.

source [file join [file dirname [info script]] tevel_ucm_common.sdc]

# Scan enable
# scan_en is left free so that the model keeps the arcs of the chains.
set_input_delay {*}$core -max 400 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
