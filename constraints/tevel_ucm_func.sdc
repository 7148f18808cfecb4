# tevel_ucm, functional mode

# Core clock
create_clock -name clk -period 1000 [get_ports clk]

# Register clock
# axil_clk is divided from the source of clk outside the block, with each
# rising edge on a rising edge of clk. Both clocks start at time 0 and no
# clock group parts them, so every path between them is timed.
create_clock -name axil_clk -period 2000 [get_ports axil_clk]

# Mode
# Scan shift is off in function, which frees the SRAM enables in the tiles
set_case_analysis 0 [get_ports scan_en]

# Port drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk axil_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]

source [file join [file dirname [info script]] tevel_ucm_common.sdc]
