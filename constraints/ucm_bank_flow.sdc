# ucm_bank, layout: functional clock with the scan enable left free

# Core clock
create_clock -name clk -period 1000 [get_ports clk]

# Port drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]

source [file join [file dirname [info script]] ucm_bank_common.sdc]

# Scan enable
# Layout times scan_en as a port on clk, so that the shift paths get hold repair and the enable gets its buffer tree
set_input_delay {*}$outside -max 730 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
