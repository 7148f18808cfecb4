# tevel_ucm release 2.0: the top laid out again from release 1.1's function
# (make layout-top2), in release 1.2's outline and pins, with release 2.0's
# tile (signoff/ucm_bank_2.toml)
include = "signoff/tevel_ucm.limits.toml"
design = "build/eco_default_category/src/design.json"

[files]
synth = "build/eco_default_category/synth/tevel_ucm.v"
def = "build/tevel_ucm_2/final/tevel_ucm.def"
gds = "build/tevel_ucm_2/final/tevel_ucm.gds"

# The chip's integration holds the block's abstract: release 1.2's final
# top is the start, and its ports, pins, pin order and outline stay.
# Placement, the clock tree and routing are new.
[frozen]
start = "build/tevel_ucm_xtalk/final/tevel_ucm.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Sign-off's setup slack at SS keeps at least release 1.1's +48.3 ps
[[goal]]
figure = "setup_slack_ns"
min = 0.0483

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
lef = "build/ucm_bank_2/views/ucm_bank.lef"
gds = "build/ucm_bank_2/views/ucm_bank.gds"
lib = { slow = "build/ucm_bank_2/views/ucm_bank_SS.lib", typical = "build/ucm_bank_2/views/ucm_bank_TT.lib", fast = "build/ucm_bank_2/views/ucm_bank_FF.lib" }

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
