# tevel_ucm release 2.2: release 2.0's routed top after one ECO (make
# layout-top22) that mends the register file's write handshake and times the
# paths between clk and axil_clk with the offset between their pins, with
# release 2.0's tile (signoff/ucm_bank_2.toml)
include = "signoff/tevel_ucm.limits.toml"
design = "build/eco_write_handshake/src/design.json"

[files]
synth = "build/eco_write_handshake/synth/tevel_ucm.v"
def = "build/tevel_ucm_22/final/tevel_ucm.def"
gds = "build/tevel_ucm_22/final/tevel_ucm.gds"

# Release 2.0's final layout is the start. The ECO adds hold buffers on
# paths between the clocks and the register file's new cones, and removes
# the gates of the old cones that no longer drive anything: the 276 gates
# that the ECO's sweep reported (swept.txt of its final stage).
[frozen]
start = "build/tevel_ucm_2/final/tevel_ucm.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_083545_", "_083551_", "_083553_", "_083554_", "_083555_", "_083556_", "_083557_", "_083558_",
  "_091330_", "_097212_", "_098833_", "_114413_", "_114414_", "_114415_", "_114418_", "_114419_",
  "_114420_", "_114421_", "_114422_", "_114423_", "_114424_", "_114425_", "_114426_", "_114427_",
  "_114429_", "_114430_", "_114431_", "_114432_", "_114433_", "_114434_", "_114435_", "_114436_",
  "_114437_", "_114438_", "_114439_", "_114440_", "_114441_", "_114442_", "_114443_", "_114444_",
  "_114445_", "_114446_", "_114447_", "_114448_", "_114449_", "_114450_", "_114451_", "_114452_",
  "_114453_", "_114454_", "_114455_", "_114473_", "_114590_", "_114591_", "_114592_", "_114593_",
  "_114594_", "_114595_", "_114596_", "_114597_", "_114598_", "_114599_", "_114600_", "_114601_",
  "_114602_", "_114603_", "_114604_", "_114605_", "_114606_", "_114607_", "_114608_", "_114609_",
  "_114610_", "_114611_", "_114612_", "_114613_", "_114614_", "_114615_", "_114616_", "_114617_",
  "_114618_", "_120657_", "_120658_", "_120659_", "_120660_", "_120661_", "_120662_", "_120663_",
  "_120664_", "_120665_", "_120666_", "_120667_", "_120668_", "_120669_", "_120670_", "_120671_",
  "_120672_", "_120673_", "_120674_", "_120675_", "_120676_", "_120682_", "_120683_", "_120684_",
  "_120685_", "_120686_", "_120687_", "_120688_", "_120689_", "_120690_", "_120691_", "_120692_",
  "_120693_", "_120694_", "_120695_", "_120696_", "_120697_", "_120698_", "_120699_", "_120700_",
  "_120701_", "_120702_", "_120703_", "_120704_", "_120890_", "_120891_", "_120892_", "_120893_",
  "_120894_", "_120895_", "_120896_", "_120897_", "_120901_", "_120906_", "_120907_", "_120908_",
  "_120909_", "_120910_", "_120911_", "_120912_", "_120913_", "_120914_", "_120915_", "_120916_",
  "_120917_", "_120918_", "_120919_", "_120920_", "_120921_", "_120922_", "_120923_", "_120924_",
  "_121042_", "_121043_", "_121044_", "_121045_", "_121046_", "_121047_", "_121048_", "_121049_",
  "_121050_", "_121051_", "_121052_", "_121053_", "_121054_", "_121055_", "_121056_", "_121057_",
  "_121058_", "_121184_", "_121185_", "_121186_", "_121187_", "_121188_", "_121189_", "_121190_",
  "_121191_", "_121192_", "_121193_", "_121332_", "_121333_", "_125285_", "_125286_", "_125287_",
  "_125288_", "_125355_", "_125356_", "_125357_", "_125358_", "_125359_", "_125360_", "_125361_",
  "_125362_", "_125363_", "_125364_", "hold102853", "hold103500", "hold103576", "hold103589",
  "hold103598", "hold103600", "hold103610", "hold103612", "hold103620", "hold103631", "hold103684",
  "hold103686", "hold104884", "hold104895", "hold104904", "hold104915", "hold104954", "hold104959",
  "input77605", "input77607", "input77611", "input77613", "input77614", "input77626", "input77632",
  "input77633", "input77635", "load_slew81583", "load_slew82113", "load_slew83517",
  "load_slew83518", "load_slew83527", "load_slew83528", "load_slew83563", "rebuffer105346",
  "rebuffer84577", "rebuffer84580", "rebuffer84581", "rebuffer84582", "rebuffer84583",
  "rebuffer85489", "rebuffer86291", "rebuffer86292", "rebuffer86419", "rebuffer87010",
  "rebuffer87128", "rebuffer87137", "rebuffer87199", "rebuffer87223", "rebuffer87229",
  "rebuffer87246", "rebuffer87984", "rebuffer88723", "rebuffer88751", "rebuffer88752",
  "rebuffer88766", "rebuffer88767", "rebuffer88800", "rebuffer88801", "rebuffer92641",
  "rebuffer94614", "rebuffer94615", "rebuffer94616", "rebuffer94617", "rebuffer94618",
  "rebuffer94620", "rebuffer94621", "remap94902", "remap94903", "remap94953", "remap94954",
  "remap96278", "remap96279", "remap96280", "remap97088", "remap97089", "remap97090", "remap97247",
  "remap97248", "remap97249", "remap97250"
]
reason = "the swept gates are the old cones of the register file's write decode, which the patched netlist replaces"

# Sign-off's setup slack at SS keeps at least release 1.1's +48.3 ps
[[goal]]
figure = "setup_slack_ns"
min = 0.0483

# Targets of the ECO, set from run eco3-4, the first recorded run of the
# stage as it stands. Cells added are the timing stage's 168 hold cells
# between the clocks, the edit table's 242 gates and the repair's buffers;
# cells removed are the 276 swept gates. Nets rerouted counts, beside the
# nets whose pins changed, the neighbours that the router moved.
[[goal]]
figure = "cells_added"
max = 449

[[goal]]
figure = "cells_removed"
max = 276

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1289

[[mode]]
name = "func"
sdc = ["constraints/rel22/tevel_ucm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rel22/tevel_ucm_shift.sdc"]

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
report = "build/signoff/ucm_bank_2/report.json"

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
