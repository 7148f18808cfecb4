# ucm_bank in release 2.0: an ECO on release 1.2's routed tile (make tile2;
# the treated nets are listed in eco/crosstalk/ucm_bank_2.nets) for the hold
# margin that the flat crosstalk analysis sizes for the top's wires over the
# tile
include = "signoff/ucm_bank.limits.toml"
design = "designs/ucm_bank.json"

[files]
synth = "build/ucm_bank/synth/ucm_bank.v"
def = "build/ucm_bank_2/final/ucm_bank.def"
gds = "build/ucm_bank_2/final/ucm_bank.gds"

# Release 1.2's final tile is the start. The ECO adds a delay cell on the
# scan input's net, and moves, resizes and removes no cell; it changes no
# clock net.
[frozen]
start = "build/ucm_bank_xtalk/final/ucm_bank.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Targets of the ECO, set from run tile2-1, its first recorded run: one
# delay cell; nets rerouted counts the changed nets and the neighbours
# routed again over the new cell.
[[goal]]
figure = "cells_added"
max = 1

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
max = 8

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ucm_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ucm_bank_shift.sdc"]

# Port budgets
# The tile's own, from the specification's probe cycles: 730 ps of each cycle
# outside the tile and 270 ps inside it, against the mean clock arrival at the
# port registers. Drivers and loads are those of the top's ports.
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.73]
output_ns = [0.0, 0.73]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Memory
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after global placement, so the RTL ties scan_out low"

# Tile testbench
# The top's testbench reaches one tile only through the crossbar, which takes
# a response only from the bank it selected, so it cannot see a tile answer
# out of turn. This testbench checks every output of the tile in every cycle.
[[extra_bench]]
top = "ucm_bank_tb"
files = ["tb/ucm_bank_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]
