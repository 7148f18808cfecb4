# ucm_bank in release 2.1: the SRAM clocked through a gate (the patch in
# eco/sram_clock_gate/ on release 1.1's copy), laid out again (make tile21)
# in release 2.0's tile outline and pins. Power comes from the busiest tile
# copy on the top's workload (run power-1), which the copy's ucm_bank.json
# names. [vars] let run power-1 measure release 2.0's tile on the same bench.
include = "signoff/ucm_bank.limits.toml"
design = "$design"

[vars]
tile = "build/ucm_bank_21"
design = "build/eco_sram_clock_gate/src/ucm_bank.json"
synth = "build/ucm_bank_21/synth/ucm_bank.v"

[files]
synth = "$synth"
def = "$tile/final/ucm_bank.def"
gds = "$tile/final/ucm_bank.gds"

# Release 2.0's final tile is the start: the top's wires end at its pins
# and cross its outline
[frozen]
start = "build/ucm_bank_2/final/ucm_bank.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Power on the top's workload, from the SRAM's typical view: an estimate
[[goal]]
figure = "power_mw"
max = 4.3

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rel21/ucm_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rel21/ucm_bank_shift.sdc"]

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
