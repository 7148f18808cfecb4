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
`flow/top/pictures.py` (`make floorplan-pictures`); release 1.1 keeps it
and adds 521 cells (`make eco-picture`, floorplan note). The floorplan note
(`doc/floorplan.rst`) has the floorplan, the crossbar routes and the power
grid.

**Status: release 1.1, commit 104186a, is signed off at both levels in
the frozen outline.** It adds one register to release 1.0 (commit e99787e):
`DEFAULT` at 0x024, a category that software sets and that a good request
whose lookup ends with no hit returns in place of 0 (interface document,
section Default category). With `DEFAULT` at 0 every result is release
1.0's, bit for bit. The change was made as an ECO on release 1.0's routed
database: the RTL, testbench and model changes are a patch in
`eco/default_category/` that make applies to a copy, and the ECO stage
(`flow/eco.mk`) copies the new and changed registers' fan-in cones from the
patched netlist into the routed block, sweeps the dead gates, places only
the new cells and repairs with new cells only (floorplan note, section ECO
of release 1.1). `make signoff` from a clean checkout of the release commit
rebuilt release 1.0's layout exactly (final DEF sha256 `44e5f7ae9e8e`),
applied the ECO and gave SIGNOFF PASS for `ucm_bank` (27 checks) and
`tevel_ucm_eco1`, the block after the ECO (30 checks, with its ECO
goals), with every own script passing (run release-1.1). A first clean run of the ECO (run eco1-4)
had failed sign-off's parasitics, power and drop checks, since the ECO
script had named the new registers with bare brackets; the script now
names them as the database names every other cell, and the layout is the
same. The block holds 119,042 cells as placed.
The outline is frozen (core 378.432 x 236.52 um, die 379.296 x 238.68 um).
The size estimate is missed and a few weaknesses stay open; they are listed
below and in `signoff/pending`. Figures in this file come from run
release-1.1 unless another run is named.

`make signoff` signs off `signoff/ucm_bank.toml` and
`signoff/tevel_ucm_eco1.toml` (release 1.1). `make signoff-1.0` signs off
`signoff/ucm_bank.toml` and `signoff/tevel_ucm.toml`, release 1.0's top,
as it was signed off in run release-1.0.

## Targets and results

All timing is at SS, 0.63 V, 100 C with 5% OCV, and hold at FF, from the
runs named. Runs are recorded in `runs/` (table `runs/runs.csv`, sign-off
figures `runs/signoff.csv`, written by `signoff run --record`).

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 ns, 30 ps uncertainty | tile +45.1 ps, top +48.3 ps (sign-off, through the tile's views); flat across both levels +40.8 ps | release-1.1 |
| hold at FF | 8 ps uncertainty | tile +9.4 ps, top +8.1 ps (sign-off); flat +8.7 ps | release-1.1 |
| AXI4-Lite and scan clocks | 2.0 ns, 10 ns | both modes at every corner pass (42 of 42 slack items at the top) | release-1.1 |
| request and result budgets | 650/450 ps west, 400/450 ps east, 800 ps AXI4-Lite | constrained from the mean clock arrival at the port registers, which stay within 14.5 ps of it | release-1.1 |
| throughput | at most 4.0 cycles a request, inserts at 1 per 1,000 cycles | 4.00 | bench `workload`, release-1.1 |
| domain probe latency | four cycles for every bank | RTL assertion on every requester and bank; equal end-to-end latency into all 16 banks in the bench | bench `banks` |
| outline | about 1.6:1 at 48% starting utilization; die at most 90,531 um2 | 1.600:1 (core), 48.0%; die 90,530 um2 | release-1.1, `scripts/check_outline.py` |
| layers | signals M1 to M7, power M8 and M9 | top signals to M7, tile to M5; supplies to M9 | release-1.1, `scripts/check_floorplan.py` |
| Vt mix | at most 32% SLVT | 11.1% in the final netlists of both levels | release-1.1, `scripts/check_vt_mix.py` |
| static IR drop | 3% a rail, 2% top and 1% tile | tile 0.37%, top 1.71%, both 2.085% | release-1.1, `scripts/check_ir_share.py` |
| power | 3 mW a SRAM at full read rate | 144.2 mW on the workload at TT, 6.227 mW in each tile | release-1.1 |
| size | about 50,000 cells as placed (plan) | 119,042 as placed (top 91,602, tile 1,372 x 20); synthesized top 74,922 by sign-off's count against its bar of 96,000 | size-4, eco1-3, release-1.1 |
| scan | full scan, every flop on a chain | 16 chains of 355 to 1,611 registers through the tiles' chains, each on one clock, all shift; the sixteen `DEFAULT` flops in chain 0, the `axil_clk` chain | release-1.1, `make check-scan` |
| reset | no control output unknown after reset | 0 unknown, each reset alone and both | release-1.1, `make check-reset` |
| clock tree | slew within 60 ps at TT | 36.8 ps; skew 41 ps, insertion 362 ps at SS | release-1.1 |
| coverage | 90% of lines and branches | top 98.6% and 97.9% on the patched RTL, tile 100% | release-1.1 |
| mutants | 26 of 30 and 14 of 20 | top 27 and 18 on the patched RTL; tile 26 and 18 by the top's testbench alone under the release bars, 30 and 20 with the tile testbench | release-1.1, tile release run of c335344's cases |
| ECO | start cells kept; goals from the first recorded ECO run | 521 cells added, 211 removed, 0 moved, 0 resized, 1,939 nets rerouted (sign-off's `frozen` check); netlist equivalent to the patched RTL | eco1-3, release-1.1 |
| hand-off | GDS, netlists, LEF, Liberty, SPEF, SDC | `make handoff`: both levels' GDS, final and scan-inserted netlists and SPEF, the block's and the tile's LEF and Liberty at three corners, resolved SDC of each mode, each with its sha256 | release-1.1 |

## Open items

- Size: the plan estimated about 50,000 cells as placed. The layout has
  119,042 (top 91,602, tile 1,372 x 20); release 1.0 had 118,732, down
  from 148,194 after three recorded attempts (runs size-1 to size-4), and
  the ECO added 521 cells and removed 211. The synthesized top is about
  75,000 cells with 16,756 registers at `LANES` = 6, its lowest accepted
  value, so the estimate is out of reach of the layout. Listed in
  `signoff/pending`.
- Crosstalk was not analyzed. The router's crosstalk repair is off (run
  size-2), and neither the flow nor sign-off computes crosstalk delay or
  noise. The crossbar's long buses run in parallel on M4 and M6 along the
  central channel, whose global route ends 2,669 tracks over its derated
  capacity (run size-4). The ECO of release 1.1 changed the wiring of 6
  of the 6,517 nets that reach the crossbar's registers. The integration
  notes (section DRC and crosstalk) give the figures and the slack left for
  coupling.
- The crossbar's long nets run in the channel. Holding them to M6 and M7,
  which are free over the tile rows, lost 66 and 90 ps of crossbar slack
  and raised the overflow (run trunks-1); route guides for the trunks over
  the tile rows were not tried.
- Sign-off's DRC of the top notes 95,739 markers in 17 rules that
  stock ASAP7 blocks also break and that it does not judge; the
  integration notes list them by rule. It ran the deck on 183 of the die's
  912 windows, which held no violation.
- Five of the top's 50 mutants and six of the tile's (by the top's
  testbench alone) survive, each shown in the verification document
  (section Mutants) not to be visible at the ports from reset. The bars
  pass at both levels.
- The SRAM has a typical view only. Every timing and power figure through it
  is an estimate.
- The ECO's worst setup path, from the order queue's read through the
  result's bypass arm into `res_tdata[21]`, keeps +40.8 ps in flat timing,
  against release 1.0's +57.8 ps (runs eco1-3 and release-1.1).

## Building and testing

The test command is

    make ci

which `.ci/run` calls after checking the machine. It runs the own checks'
bad cases and the testbench's (`make bench-bad`), applies the ECO's patch
to a copy of the RTL, testbench and model (`make eco-source`), runs
sign-off's bench, coverage and mutants on that patched design
(`signoff/tevel_ucm_eco1.toml`), release 1.0's bench on its own top
(`signoff/tevel_ucm.toml`, whose frozen RTL gets no new coverage or mutant
run), the tile's bench and mutants, the layout through global placement of
the top on the tile's routed views, equivalence of the placed top with the
RTL, early sign-off of both levels and the project's own floorplan, Vt and
outline checks.

`make gds-top` takes release 1.0's two levels to GDS, `make eco` applies
the ECO of release 1.1 to release 1.0's routed database (build folder
`build/eco_default_category`) and proves its netlist equal to the patched
RTL, and `make handoff` collects release 1.1's hand-off views in
`build/handoff` (`make handoff-1.0` collects release 1.0's). `make checks`
runs the scan shift and reset simulations and flat timing across both
levels on release 1.0's layout, each with its bad case, and
`make eco-checks` runs them on the ECO's layout and the patched RTL.

`make signoff` does all of that from the RTL: it rebuilds release 1.0's
layout, applies the ECO, signs off the tile and the block after the ECO
with `signoff run signoff/NAME.toml --record`, and runs the floorplan,
outline, Vt and drop scripts on the ECO's layout; it takes about two hours.
`make signoff-1.0` signs off release 1.0's top as it was released.
`make bench` runs every run of both testbenches and stops at the first that
fails. `make cell-classes` counts each level's cells by class at every
stage, `make crossbar-timing` gives the crossbar slack of every domain tile,
`make floorplan-pictures` draws the floorplan note's pictures, and
`make eco-picture` the picture of the ECO's cells.
`scripts/def_net_diff.py` counts the nets whose wiring differs between two
final DEFs.

The project needs the installed `signoff` command, which is its sign-off,
the ASAP7 platform under `$FLOW_HOME`, OpenROAD, KLayout, Verilator and
`patch`, and the synthesis, layout, simulation and equivalence tools that
`tools/` names. `tools/README.rst` gives their versions and which tool runs
each step.

## Contents

| folder | what |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbenches, generated cases (`model/gen_cases.py`), own checks' inputs |
| `model/` | reference model in Python |
| `constraints/` | SDC of each level, by mode |
| `flow/`, `scripts/` | floorplan to GDS, scan, own checks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `eco/` | the ECO of release 1.1: patch and settings |
| `doc/` | specification, interface, modules, floorplan, design review, integration, verification |
| `runs/` | run table and records |
| `tools/` | everything that names the tools |
