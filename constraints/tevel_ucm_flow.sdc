# tevel_ucm, layout: functional clocks with the scan enable left free

# Core clock
create_clock -name clk -period 1000 [get_ports clk]

# Register clock
# axil_clk is divided from the source of clk outside the block, with each
# rising edge on a rising edge of clk, and timed with it as in function.
create_clock -name axil_clk -period 2000 [get_ports axil_clk]

# Port drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk axil_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]

source [file join [file dirname [info script]] tevel_ucm_common.sdc]

# Scan enable
# Layout times scan_en as a port on clk, so that the shift paths get hold
# repair and the enable gets its buffer tree.
set_input_delay {*}$core -max 400 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
