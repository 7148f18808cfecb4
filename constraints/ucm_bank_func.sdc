# ucm_bank, functional mode

# Core clock
create_clock -name clk -period 1000 [get_ports clk]

# Mode
# Scan shift is off in function, which also frees the SRAM enable
set_case_analysis 0 [get_ports scan_en]

# Port drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]

source [file join [file dirname [info script]] ucm_bank_common.sdc]
