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

![tevel_ucm floorplan: bank tiles D0 to D15 and P0 to P3 around the central channel, the top's cells in grey](doc/images/tevel_ucm_tiles.png)

The picture is the final layout of release 1.0, 379 x 239 um, drawn by
`flow/top/pictures.py` (`make floorplan-pictures`). The floorplan note
(`doc/floorplan.rst`) has the floorplan, the crossbar routes and the power
grid.

**Status: release 1.0, commit e99787e (tag `v1.0`), is signed off at both
levels in the frozen outline.** `make signoff` from a clean checkout of that
commit gave SIGNOFF PASS for `ucm_bank` (27 checks) and `tevel_ucm`
(29 checks), with every own script passing (run release-1.0). The
block holds 118,732 cells as placed, down from 148,194 in the earlier
releases (runs size-1 to size-4). The RTL is frozen at commit 2f15ac3, and
the outline with it (core 378.432 x 236.52 um, die 379.296 x 238.68 um). The
size estimate is missed and a few weaknesses stay open; they are listed
below and in `signoff/pending`. Figures in this file come from run
release-1.0 unless another run is named.

## Targets and results

All timing is at SS, 0.63 V, 100 C with 5% OCV, and hold at FF, from the
runs named. Runs are recorded in `runs/` (table `runs/runs.csv`, sign-off
figures `runs/signoff.csv`, written by `signoff run --record`).

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 ns, 30 ps uncertainty | tile +45.1 ps, top +65.5 ps (sign-off, through the tile's views); flat across both levels +57.8 ps | release-1.0 |
| hold at FF | 8 ps uncertainty | tile +9.4 ps, top +8.1 ps (sign-off); flat +8.7 ps | release-1.0 |
| AXI4-Lite and scan clocks | 2.0 ns, 10 ns | both modes at every corner pass (42 of 42 slack items at the top) | release-1.0 |
| request and result budgets | 650/450 ps west, 400/450 ps east, 800 ps AXI4-Lite | constrained from the mean clock arrival at the port registers, which stay within 14.5 ps of it | release-1.0 |
| throughput | at most 4.0 cycles a request, inserts at 1 per 1,000 cycles | 4.00 | bench `workload` |
| domain probe latency | four cycles for every bank | RTL assertion on every requester and bank; equal end-to-end latency into all 16 banks in the bench | bench `banks` |
| outline | about 1.6:1 at 48% starting utilization; die at most 90,531 um2 | 1.600:1 (core), 48.0%; die 90,530 um2 | release-1.0, `scripts/check_outline.py` |
| layers | signals M1 to M7, power M8 and M9 | top signals to M7, tile to M5; supplies to M9 | release-1.0, `scripts/check_floorplan.py` |
| Vt mix | at most 32% SLVT | 10.9% in the final netlists of both levels | release-1.0, `scripts/check_vt_mix.py` |
| static IR drop | 3% a rail, 2% top and 1% tile | tile 0.37%, top 1.71%, both 2.085% | release-1.0, `scripts/check_ir_share.py` |
| power | 3 mW a SRAM at full read rate | 144.2 mW on the workload at TT, 6.227 mW in each tile | release-1.0 |
| size | about 50,000 cells as placed (plan) | 118,732 as placed (top 91,292, tile 1,372 x 20); synthesized top 74,968 by sign-off's count against its bar of 96,000 | size-4, release-1.0 |
| scan | full scan, every flop on a chain | 16 chains of 339 to 1,611 registers through the tiles' chains, in clock-leaf order, all shift | release-1.0, `make check-scan` |
| reset | no control output unknown after reset | 0 unknown, each reset alone and both | release-1.0, `make check-reset` |
| clock tree | slew within 60 ps at TT | 35.8 ps; skew 42 ps, insertion 358 ps at SS | release-1.0 |
| coverage | 90% of lines and branches | top 98.6% and 97.9%, tile 100% | release-1.0 |
| mutants | 26 of 30 and 14 of 20 | top 27 and 18; tile 26 and 18 by the top's testbench alone under the release bars, 30 and 20 with the tile testbench | release-1.0, tile release run of c335344's cases |
| hand-off | GDS, netlists, LEF, Liberty, SPEF, SDC | `make handoff`: both levels' GDS, final and scan-inserted netlists and SPEF, the block's and the tile's LEF and Liberty at three corners, resolved SDC of each mode, each with its sha256 | release-1.0 |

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
- The crossbar's long nets run in the channel. Holding them to M6 and M7,
  which are free over the tile rows, lost 66 and 90 ps of crossbar slack
  and raised the overflow (run trunks-1); route guides over the rows were
  not tried.

## Building and testing

The test command is

    make ci

which `.ci/run` calls after checking the machine. It runs the own checks'
bad cases and the testbench's (`make bench-bad`), the bench, coverage and
mutants of both levels, the layout through global placement
of the top on the tile's routed views, equivalence of the placed top with the
RTL, early sign-off of both levels and the project's own floorplan, Vt and
outline checks. `make gds-top` takes both levels to GDS, `make handoff`
collects the hand-off views in `build/handoff`, and `make checks` runs the
scan shift and reset simulations and flat timing across both levels, each
with its bad case. `make signoff` does all of that from the RTL, signs off
the tile and then the top with `signoff run signoff/NAME.toml --record`, and
runs the floorplan, outline, Vt and drop scripts; it takes about two hours.
`make bench` runs every run of both testbenches and stops at the first that
fails. `make cell-classes` counts each level's cells by class at every
stage, `make crossbar-timing` gives the crossbar slack of every domain tile,
and `make floorplan-pictures` draws the floorplan note's pictures.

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
