# tevel_ucm, scan shift mode

# Shift clocks, both at 100 MHz from the same source
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axil_clk -period 10000 [get_ports axil_clk]

# Mode
# Scan shift holds every SRAM disabled and every clock gate open
set_case_analysis 1 [get_ports scan_en]

# Port drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk axil_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]

source [file join [file dirname [info script]] tevel_ucm_common.sdc]
