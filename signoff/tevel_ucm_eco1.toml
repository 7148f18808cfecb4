# tevel_ucm release 1.1: the DEFAULT register, added by an ECO on the routed
# top of release 1.0 (make eco; the patched design is made by make eco-source)
include = "signoff/tevel_ucm.limits.toml"
design = "build/eco_default_category/src/design.json"

[files]
synth = "build/eco_default_category/synth/tevel_ucm.v"
def = "build/eco_default_category/final/tevel_ucm.def"
gds = "build/eco_default_category/final/tevel_ucm.gds"

# Release 1.0's final layout is the start. The ECO adds the sixteen DEFAULT
# registers, on leaves of the axil_clk tree, and removes the gates of the old
# cones that no longer drive anything; the names below are those of the
# registers in the patched netlist and of the 211 gates that the ECO's sweep
# reported in run eco1-3 (swept.txt of its stage).
[frozen]
start = "build/tevel_ucm/final/tevel_ucm.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_control.u_regs.default_category*", "_084683_", "_084684_", "_084692_", "_089506_", "_097624_",
  "_097625_", "_097626_", "_097627_", "_097628_", "_097629_", "_097630_", "_097631_", "_098462_",
  "_098533_", "_098534_", "_098535_", "_098536_", "_098573_", "_098574_", "_098575_", "_098576_",
  "_098577_", "_098578_", "_098579_", "_098580_", "_098581_", "_098582_", "_098583_", "_099381_",
  "_099382_", "_099383_", "_099384_", "_099568_", "_099569_", "_099570_", "_099571_", "_099572_",
  "_099573_", "_099574_", "_099575_", "_099578_", "_099579_", "_099580_", "_099581_", "_099582_",
  "_099583_", "_099584_", "_099586_", "_099587_", "_099588_", "_099589_", "_099590_", "_099591_",
  "_099592_", "_099593_", "_099594_", "_099595_", "_099596_", "_099597_", "_099598_", "_099599_",
  "_099600_", "_099601_", "_099602_", "_099603_", "_099604_", "_099699_", "_099700_", "_099701_",
  "_099702_", "_099704_", "_099706_", "_099707_", "_099708_", "_099709_", "_099710_", "_099711_",
  "_110687_", "_110688_", "_110857_", "_110858_", "_110866_", "_110867_", "_110868_", "_110869_",
  "_110870_", "_110871_", "_111748_", "_111749_", "_111761_", "_111762_", "_111763_", "_111764_",
  "_111765_", "_111766_", "_111767_", "_111914_", "_111915_", "_111916_", "_111917_", "_111918_",
  "_111919_", "_111920_", "_111921_", "_111923_", "_111924_", "_112580_", "_112636_", "_112835_",
  "_112836_", "_112839_", "_112840_", "_112845_", "_112846_", "_112847_", "_112860_", "_112861_",
  "_112862_", "_112863_", "_112864_", "_112865_", "_112866_", "_112868_", "_112869_", "_112870_",
  "_112871_", "_112872_", "_112873_", "_119051_", "_119052_", "_119058_", "_119059_", "_119074_",
  "_119075_", "_119081_", "_119087_", "_119093_", "_119094_", "_119100_", "_119116_", "_119117_",
  "_119118_", "_119227_", "_123551_", "_125991_", "_125992_", "_126098_", "_126099_", "_126102_",
  "_126103_", "_126104_", "_126105_", "load_slew61911", "load_slew62644", "load_slew62662",
  "load_slew62663", "load_slew79915", "load_slew81373", "rebuffer63747", "rebuffer63748",
  "rebuffer63763", "rebuffer63796", "rebuffer68614", "rebuffer68621", "rebuffer68658",
  "rebuffer68660", "rebuffer68704", "rebuffer69791", "rebuffer73826", "rebuffer73849",
  "rebuffer74932", "rebuffer74933", "rebuffer75508", "rebuffer75523", "rebuffer75535",
  "rebuffer75575", "rebuffer77313", "rebuffer77314", "remap72913", "remap72926", "remap72980",
  "remap73010", "remap73011", "remap73043", "remap73085", "remap73100", "remap75960", "remap76024",
  "remap76025", "remap76026", "remap76027", "remap76028", "remap76029", "remap76030", "remap76052",
  "remap76053", "remap76084", "remap76085", "remap76090", "remap76091", "remap76132", "remap76140",
  "remap76171", "remap76172", "remap76173", "remap76174", "remap76264", "remap76265", "remap76266",
  "remap76267", "remap76268"
]
reason = "the DEFAULT registers are new sinks of the axil_clk tree, and the swept gates are the old read-data, response and result-category cones that the patched netlist replaces"

# Targets of the ECO, set from run eco1-3, the first recorded run of the
# stage as it stands. Cells added are the edit table's 357 gates and 16
# registers and the repair's 148 buffers; cells removed are the 211 swept
# gates. Nets rerouted counts, beside the 1,063 nets whose pins changed,
# the neighbours that the router moved.
[[goal]]
figure = "cells_added"
max = 521

[[goal]]
figure = "cells_removed"
max = 211

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1939

# Modes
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
lef = "build/ucm_bank/views/ucm_bank.lef"
gds = "build/ucm_bank/views/ucm_bank.gds"
lib = { slow = "build/ucm_bank/views/ucm_bank_SS.lib", typical = "build/ucm_bank/views/ucm_bank_TT.lib", fast = "build/ucm_bank/views/ucm_bank_FF.lib" }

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
