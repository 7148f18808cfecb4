# tevel-ucm, top level: the specification's targets
kind = "block"
kit = "asap7"
cells = 64000
related_clocks = [["clk", "axil_clk"]]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["axil_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Request stream, west edge
[[timing.port]]
name = ["req_t*"]
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["req_tready"]
modes = ["func"]
output_ns = [0.0, 0.45]

# Result stream, east edge
[[timing.port]]
name = ["res_t*"]
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["res_tready"]
modes = ["func"]
input_ns = [0.0, 0.45]

# AXI4-Lite, north edge, on axil_clk
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.80]
output_ns = [0.0, 0.80]

# Drivers and loads
[[timing.port]]
name = ["clk", "axil_clk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Sustained workload: one request every four cycles
[[goal]]
figure = "bench_cycles_per_request"
max = 4.0

# Outline, frozen with the RTL: die 379.296 x 238.68 um (core 378.432 x 236.52 um, 1.6:1 at 48%)
[[goal]]
figure = "die_area_um2"
max = 90531
