# tevel-ucm

tevel-ucm is the hostname and URL category matcher of a secure web gateway
processor, in ASAP7 at 1.0 GHz. It takes a request's hostname and path on a
256-bit AXI4-Stream, looks every suffix of the hostname up in a cuckoo hash
table of sixteen SRAM banks and the first four path prefixes in four more,
and returns a 16-bit category on a 64-bit result stream, one request every
four cycles. Table updates come over AXI4-Lite. The block is one top level,
`tevel_ucm`, with one hardened bank tile, `ucm_bank`, placed twenty times in
two rows around a central channel that holds the requesters and the probe
crossbar. The capture flops, normalizer and hash lanes sit in the west region
beside the request pins.

![tevel_ucm routed, the twenty tiles in blue around the channel](doc/images/tevel_ucm_routed.png)

The picture is the routed top of runs top-5 and release-1 (`make gds-top`,
drawn by `flow/image.tcl`), 379 x 239 um.

**Status: release 1.0 is being signed off.** The layout of run size-4
cut the placed size from 148,194 to 118,732 cells, and its own checks,
flat timing (setup +57.8 ps, hold +8.7 ps) and the routed database pass.
The figures below are those of the earlier layout, signed off in runs
release-1 and release-2 (commits 1326b5f and a09c599). The RTL is frozen at
commit 2f15ac3, and the outline with it (core 378.432 x 236.52 um, die
379.296 x 238.68 um).

## Targets and results

All timing is at SS, 0.63 V, 100 C with 5% OCV, and hold at FF, from the
runs named. Runs are recorded in `runs/` (table `runs/runs.csv`, sign-off
figures `runs/signoff.csv`, written by `signoff run --record`).

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 ns, 30 ps uncertainty | tile +45.1 ps, top +50.9 ps (sign-off, through the tile's views); flat across both levels +49.0 ps | release-1 |
| hold at FF | 8 ps uncertainty | tile +9.4 ps, top +9.1 ps (sign-off); flat +9.1 ps | release-1 |
| AXI4-Lite and scan clocks | 2.0 ns, 10 ns | both modes at every corner pass (42 of 42 slack items at the top) | release-1 |
| request and result budgets | 650/450 ps west, 400/450 ps east, 800 ps AXI4-Lite | constrained from the mean clock arrival at the port registers, which stay within 19.7 ps of it | release-1 |
| throughput | at most 4.0 cycles a request, inserts at 1 per 1,000 cycles | 4.00 | bench `workload` |
| domain probe latency | four cycles for every bank | RTL assertion on every requester and bank; equal end-to-end latency into all 16 banks in the bench | bench `banks` |
| outline | about 1.6:1 at 48% starting utilization | 1.600:1 (core), 48.0% | synth-2, `scripts/check_outline.py` |
| layers | signals M1 to M7, power M8 and M9 | top signals to M7, tile to M5; supplies to M9 | release-1, `scripts/check_floorplan.py` |
| Vt mix | at most 32% SLVT | 15.9% in the final netlists of both levels, 3.8% synthesized | release-1, `scripts/check_vt_mix.py` |
| static IR drop | 3% a rail, 2% top and 1% tile | tile 0.37%, top 1.71%, both 2.09% | release-1, `scripts/check_ir_share.py` |
| power | 3 mW a SRAM at full read rate | 146.3 mW on the workload at TT, 124.5 mW in the SRAMs | release-1 |
| size | about 50,000 cells as placed (plan) | 148,194 as placed (top 120,754, tile 1,372 x 20); 93,125 synthesized, top 74,968 against its limit of 96,000 | release-1 |
| scan | full scan, every flop on a chain | 16 chains of 339 to 1,611 registers through the tiles' chains, all shift | release-1, `make check-scan` |
| reset | no control output unknown after reset | 0 unknown, each reset alone and both | release-1, `make check-reset` |
| clock tree | slew within 60 ps at TT | 31.5 ps; skew 47 ps, insertion 351 ps at SS | release-1 |
| coverage | 90% of lines and branches | top 98.6% and 97.9%, tile 100% | release-2 (1ca77ec) |
| mutants | 26 of 30 and 14 of 20 | top 27 and 18, tile 26 and 18 by the top's testbench alone (release bars), 30 and 20 with the tile testbench | release-2 (1ca77ec) |
| hand-off | GDS, netlists, LEF, Liberty, SPEF, SDC | `make handoff`: both levels' GDS, netlists and SPEF, the block's and the tile's LEF and Liberty at three corners, resolved SDC of each mode | release-2 |

## Open items

- Size: the plan estimated about 50,000 cells as placed. The layout of run
  size-4 has 118,732 (top 91,292, tile 1,372 x 20), down from 148,194 after
  three recorded attempts (runs size-1 to size-4). The synthesized top is
  75,085 cells with 16,740 registers at `LANES` = 6, its lowest accepted
  value, so the estimate is out of reach of the layout. Listed in
  `signoff/pending`.
- Five of the top's 50 mutants and six of the tile's (by the top's
  testbench alone) survive, each shown in the verification document
  (section Mutants) not to be visible at the ports from reset. The bars
  pass at both levels.
- The SRAM has a typical view only. Every timing and power figure through it
  is an estimate.

## Building and testing

The test command is

    make ci

which `.ci/run` calls after checking the machine. It runs the bench,
coverage and mutants of both levels, the layout through global placement
of the top on the tile's routed views, equivalence of the placed top with the
RTL, early sign-off of both levels and the project's own floorplan, Vt and
outline checks. `make gds-top` takes both levels to GDS, `make handoff`
collects the hand-off views in `build/handoff`, and `make checks` runs the
scan shift and reset simulations and flat timing across both levels, each
with its bad case. `make signoff` does all of that from the RTL, signs off
the tile and then the top with `signoff run signoff/NAME.toml --record`, and
runs the floorplan, outline, Vt and drop scripts; it takes about two hours.

The project needs the installed `signoff` command, which is its sign-off,
the ASAP7 platform under `$FLOW_HOME`, OpenROAD, KLayout and Verilator, and
the synthesis, layout, simulation and equivalence tools that `tools/`
names. `tools/README.rst` gives their versions and which tool runs each
step.

## Contents

| folder | what |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbenches, generated cases (`model/gen_cases.py`), own checks' inputs |
| `model/` | reference model in Python |
| `constraints/` | SDC of each level, by mode |
| `flow/`, `scripts/` | floorplan to GDS, scan, own checks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, modules, floorplan, design review, integration, verification |
| `runs/` | run table and records |
| `tools/` | everything that names the tools |
