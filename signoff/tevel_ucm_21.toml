# tevel_ucm release 2.1: release 2.0's top (make layout-top21) with release
# 2.1's tile (signoff/ucm_bank_21.toml)
include = "signoff/tevel_ucm.limits.toml"
design = "build/eco_sram_clock_gate/src/design.json"

# The tile's views; a probe can point at a copy taken while the tile is
# laid out again
[vars]
tile_views = "build/ucm_bank_21/views"

[files]
synth = "build/eco_default_category/synth/tevel_ucm.v"
def = "build/tevel_ucm_21/final/tevel_ucm.def"
gds = "build/tevel_ucm_21/final/tevel_ucm.gds"

# Release 2.0's final top is the start; only the tile's views change
[frozen]
start = "build/tevel_ucm_2/final/tevel_ucm.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Release 2.0's setup margin, and the power that the tile's clock gate is for
[[goal]]
figure = "setup_slack_ns"
min = 0.0483

[[goal]]
figure = "power_mw"
max = 110

# The ECO's own targets, from its first run: no end was below the margins,
# so it added nothing and changed no net
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/tevel_ucm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tevel_ucm_shift.sdc"]

# Port budgets beyond the locked ones
# Scan ports are timed on clk in both modes, with the budget that the
# constraints give them. In shift the functional ports keep their budgets.
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["req_t*"]
modes = ["shift"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["req_tready"]
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["res_t*"]
modes = ["shift"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["res_tready"]
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["s_axil_*"]
modes = ["shift"]
input_ns = [0.0, 0.80]
output_ns = [0.0, 0.80]

# Memories and the hardened tile
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "ucm_bank"
lef = "$tile_views/ucm_bank.lef"
gds = "$tile_views/ucm_bank.gds"
lib = { slow = "$tile_views/ucm_bank_SS.lib", typical = "$tile_views/ucm_bank_TT.lib", fast = "$tile_views/ucm_bank_FF.lib" }
report = "build/signoff/ucm_bank_21/report.json"

# Scan
[[inserted]]
hold = { scan_en = 0, "u_bank_*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after global placement, so the RTL ties scan_out and the tiles' chain inputs low; a tile reads its chain input only while scan_en is 1, which the tile's own equivalence run proves"

# Structure
[[allow]]
what = "constant_output"
names = ["res_tdata[61]", "res_tdata[62]", "res_tdata[63]"]
reason = "result bits 63 to 61 are zero in the result format"

[[allow]]
what = "unread_input"
names = ["s_axil_arprot", "s_axil_awprot"]
reason = "the AXI4-Lite protection bits are ignored, as the port table of the interface states"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at their pins, and each passes through a two-stage ucm_sync into each clock domain"
