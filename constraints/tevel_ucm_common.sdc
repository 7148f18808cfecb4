# tevel_ucm, loads, derates and port budgets of every mode

# Output loads
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set registers [at_mean_arrival axil_clk]

# Request stream, west edge
set request_inputs [get_ports {req_tvalid req_tdata* req_tkeep* req_tlast req_tuser*}]
set_input_delay {*}$core -max 650 $request_inputs
set_input_delay {*}$core -min 0 $request_inputs
set_output_delay {*}$core -max 450 [get_ports req_tready]
set_output_delay {*}$core -min 0 [get_ports req_tready]

# Result stream, east edge
set result_outputs [get_ports {res_tvalid res_tdata*}]
set_output_delay {*}$core -max 400 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs
set_input_delay {*}$core -max 450 [get_ports res_tready]
set_input_delay {*}$core -min 0 [get_ports res_tready]

# AXI4-Lite, north edge
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$registers -max 800 $axil_inputs
set_input_delay {*}$registers -min 0 $axil_inputs
set_output_delay {*}$registers -max 800 $axil_outputs
set_output_delay {*}$registers -min 0 $axil_outputs

# Scan chains, south edge, timed on clk in every mode
set_input_delay {*}$core -max 400 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 400 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Resets
# rst_n and axil_rst_n are asynchronous at their pins and reach only the
# first stages of their ucm_sync synchronizers. The pin-to-synchronizer wire
# is bounded to one core cycle, and hold is not checked on an asynchronous edge.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}]
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
