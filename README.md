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

**Status: release 1.2, commit 7c29bb0, is signed off at both levels
in the frozen outline; the block's own crosstalk target is met in the tile
and open at the top.** Release 1.2 has release 1.1's function. Release 1.1
(commit 104186a) added one register to release 1.0 (commit e99787e):
`DEFAULT` at 0x024, a category that software sets and that a good request
whose lookup ends with no hit returns in place of 0 (interface document,
section Default category), by an ECO on release 1.0's routed database (the
patch in `eco/default_category/`, stage `flow/eco.mk`; floorplan note,
section ECO of release 1.1).

Release 1.2 adds the block's own target for crosstalk: with coupling, in
both modes, no setup miss at SS and no hold miss at FF, at both levels, as
estimated by the router's coupling model against sign-off's own timing of
the same layout (specification, section Crosstalk). Release 1.1 missed it
at both levels (run xtalk-1). An ECO on release 1.1's routed tile, then on
its top with the tile's new views (`flow/xtalk.mk`, lists of treated nets
in `eco/crosstalk/`; floorplan note, section Crosstalk ECO), keeps every
start cell's size and place, reroutes no clock net and routes the treated
nets with every other net held. The tile now meets the target; the top's
hold misses fell from 14 ends to 5 (worst -3.8 ps) and its setup misses in
function stay at 2,809 ends (worst -403.8 ps), both in `signoff/pending`.

`make signoff` from a clean checkout of the release commit rebuilt release
1.0's layout and release 1.1's ECO exactly, applied the crosstalk ECO at
both levels and gave SIGNOFF PASS for `ucm_bank_eco2` and `tevel_ucm_eco2`,
with every own script passing and the crosstalk analysis open only on its
listed items (run release-1.2). The block holds 121,975 cells as placed.
The outline is frozen (core 378.432 x 236.52 um, die 379.296 x 238.68 um).
The size estimate is missed and a few weaknesses stay open; they are listed
below and in `signoff/pending`. Figures in this file come from run
release-1.2 unless another run is named.

`make signoff` signs off `signoff/ucm_bank_eco2.toml` and
`signoff/tevel_ucm_eco2.toml` (release 1.2). `make signoff-1.1` signs off
`signoff/ucm_bank.toml` and `signoff/tevel_ucm_eco1.toml` (release 1.1),
and `make signoff-1.0` `signoff/ucm_bank.toml` and
`signoff/tevel_ucm.toml`, release 1.0's top, as they were signed off in
runs release-1.1 and release-1.0.

## Targets and results

All timing is at SS, 0.63 V, 100 C with 5% OCV, and hold at FF, from the
runs named. Runs are recorded in `runs/` (table `runs/runs.csv`, sign-off
figures `runs/signoff.csv`, written by `signoff run --record`).

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 ns, 30 ps uncertainty | tile +25.2 ps, top +12.8 ps (sign-off, through the tile's views); flat across both levels +8.0 ps | release-1.2 |
| hold at FF | 8 ps uncertainty | tile +10.8 ps, top +8.1 ps (sign-off); flat +8.7 ps | release-1.2 |
| crosstalk (the block's own target) | with coupling, no setup miss at SS and no hold miss at FF, both modes, both levels | tile met (worst ends +0.43 ps setup, +4.27 ps hold); top open: 2,809 setup ends in function from -403.8 ps and 5 hold ends from -3.8 ps; estimates of the router's model | release-1.2, `scripts/xtalk.py` |
| AXI4-Lite and scan clocks | 2.0 ns, 10 ns | both modes at every corner pass (42 of 42 slack items at the top) | release-1.2 |
| request and result budgets | 650/450 ps west, 400/450 ps east, 800 ps AXI4-Lite | constrained from the mean clock arrival at the port registers, which stay within 14.6 ps of it | release-1.2 |
| throughput | at most 4.0 cycles a request, inserts at 1 per 1,000 cycles | 4.00 | bench `workload`, release-1.2 |
| domain probe latency | four cycles for every bank | RTL assertion on every requester and bank; equal end-to-end latency into all 16 banks in the bench | bench `banks` |
| outline | about 1.6:1 at 48% starting utilization; die at most 90,531 um2 | 1.600:1 (core), 48.0%; die 90,530 um2 | release-1.2, `scripts/check_outline.py` |
| layers | signals M1 to M7, power M8 and M9 | top signals to M7, tile to M5; supplies to M9 | release-1.2, `scripts/check_floorplan.py` |
| Vt mix | at most 32% SLVT | 10.8% in the final netlists of both levels | release-1.2, `scripts/check_vt_mix.py` |
| static IR drop | 3% a rail, 2% top and 1% tile | tile 0.38%, top 1.71%, both 2.093% | release-1.2, `scripts/check_ir_share.py` |
| power | 3 mW a SRAM at full read rate | 144.4 mW on the workload at TT, 6.234 mW in each tile | release-1.2 |
| size | about 50,000 cells as placed (plan) | 121,975 as placed (top 91,615, tile 1,518 x 20); synthesized top 74,922 by sign-off's count against its bar of 96,000 | size-4, eco2-3, eco2-4, release-1.2 |
| scan | full scan, every flop on a chain | 16 chains of 355 to 1,611 registers through the tiles' chains, each on one clock, all shift; the sixteen `DEFAULT` flops in chain 0, the `axil_clk` chain | release-1.2, `make check-scan` |
| reset | no control output unknown after reset | 0 unknown, each reset alone and both | release-1.2, `make check-reset` |
| clock tree | slew within 60 ps at TT | 36.8 ps; skew 43 ps, insertion 362 ps at SS | release-1.2 |
| coverage | 90% of lines and branches | top 98.6% and 97.9% on the patched RTL, tile 100% | release-1.2 |
| mutants | 26 of 30 and 14 of 20 | top 27 and 18 on the patched RTL; tile 30 and 20 with the tile testbench | release-1.2 |
| ECOs | start cells kept; goals from the first recorded ECO run | release 1.1: 521 cells added, 211 removed, 0 moved, 0 resized, 1,939 nets rerouted; release 1.2: tile 146 added, 607 nets rerouted, top 13 added, 124 nets rerouted, none removed, moved or resized, no clock net rerouted (sign-off's `frozen` check; `scripts/def_net_diff.py --clocks-held`); netlists equivalent to the patched RTL and the tile's RTL | eco1-3, eco2-3, eco2-4, release-1.2 |
| hand-off | GDS, netlists, LEF, Liberty, SPEF, SDC | `make handoff`: both levels' GDS, final and scan-inserted netlists and SPEF, the block's and the tile's LEF and Liberty at three corners, resolved SDC of each mode, each with its sha256 | release-1.2 |

## Open items

- Size: the plan estimated about 50,000 cells as placed. The layout has
  121,975 (top 91,615, tile 1,518 x 20); release 1.0 had 118,732, down
  from 148,194 after three recorded attempts (runs size-1 to size-4),
  release 1.1's ECO added 521 cells and removed 211, and release 1.2's
  crosstalk ECO added 13 to the top and 146 to each tile. The synthesized
  top is about 75,000 cells with 16,756 registers at `LANES` = 6, its
  lowest accepted value, so the estimate is out of reach of the layout.
  Listed in `signoff/pending`.
- Crosstalk at the top: with coupling, 2,809 ends miss setup at SS in
  function, from -403.8 ps, on the AXI4-Lite register paths, the crossbar's
  requests and responses, the result register and the ports' paths, whose
  long M6 and M7 nets couple 70 to 85% of their capacitance; and five
  `req_tuser` ends miss hold at FF by up to 3.8 ps (run xtalk-3). Closing
  the setup misses needs repeaters along the buses and new routes, a new
  layout rather than an ECO; the hold cells of release 1.2's ECO took nine
  of 14 hold ends out and cost that port group's setup. Both in
  `signoff/pending`, as estimates of the router's model; sign-off times no
  coupling.
- Crosstalk not analyzed: glitches (the analysis screens nets by their
  share of capacitance on one neighbour, no more), and coupling between the
  top's wires over the tile rows (4,457 nets on M6 and M7) and the tiles'
  own wires, which neither level's extraction sees (integration notes,
  section Crosstalk).
- The crossbar's long nets run in the channel. Holding them to M6 and M7,
  which are free over the tile rows, lost 66 and 90 ps of crossbar slack
  and raised the overflow (run trunks-1); route guides for the trunks over
  the tile rows were not tried.
- Sign-off's DRC of the top notes 96,251 markers in 17 rules that stock
  ASAP7 blocks also break and that it does not judge (95,739 in release
  1.1, whose count by rule the integration notes give). It ran the deck on
  183 of the die's 912 windows, which held no violation.
- Five of the top's 50 mutants and six of the tile's (by the top's
  testbench alone) survive, each shown in the verification document
  (section Mutants) not to be visible at the ports from reset. The bars
  pass at both levels.
- The SRAM has a typical view only. Every timing and power figure through it
  is an estimate.
- Release 1.1's ECO took the worst setup path, from the order queue's
  read through the result's bypass arm into `res_tdata`, to +40.8 ps in
  flat timing, from release 1.0's +57.8 ps (runs eco1-3 and release-1.1).
  Release 1.2's hold cells on the `req_tuser` paths took the top's setup
  slack at sign-off from +48.3 to +12.8 ps (run eco2-4).

## Building and testing

The test command is

    make ci

which `.ci/run` calls after checking the machine. It runs the own checks'
bad cases and the testbench's (`make bench-bad`), applies release 1.1's
patch to a copy of the RTL, testbench and model (`make eco-source`), runs
sign-off's lock and design checks on release 1.2's configurations
(`signoff/ucm_bank_eco2.toml`, `signoff/tevel_ucm_eco2.toml`), its bench,
coverage and mutants on the patched design (`signoff/tevel_ucm_eco1.toml`),
release 1.0's bench on its own top (`signoff/tevel_ucm.toml`, whose frozen
RTL gets no new coverage or mutant run), the tile's bench and mutants, the
layout through global placement of the top on the tile's routed views,
equivalence of the placed top with the RTL, early sign-off of both levels
and the project's own floorplan, Vt and outline checks.

`make gds-top` takes release 1.0's two levels to GDS, `make eco` applies
the ECO of release 1.1 to release 1.0's routed database (build folder
`build/eco_default_category`) and proves its netlist equal to the patched
RTL, and `make xtalk-eco` applies release 1.2's crosstalk ECO to release
1.1's tile and top (`build/ucm_bank_xtalk`, `build/tevel_ucm_xtalk`).
`make handoff` collects release 1.2's hand-off views in `build/handoff`
(`make handoff-1.1` and `make handoff-1.0` collect the earlier releases').
`make checks` runs the scan shift and reset simulations and flat timing
across both levels on release 1.0's layout, each with its bad case;
`make eco-checks` and `make xtalk-checks` run them on release 1.1's and
release 1.2's layouts. `make xtalk` runs the crosstalk analysis on both
levels' final layouts against a sign-off run of the same layouts
(`make xtalk-analysis` runs sign-off's parasitics and slack checks for it
first), and `make xtalk-bad` shows it failing a faster clock and couplings
read back as ground.

`make signoff` does all of that from the RTL: it rebuilds release 1.0's
layout, applies release 1.1's ECO and release 1.2's crosstalk ECO, signs
off the tile and the block after them with
`signoff run signoff/NAME.toml --record`, runs the floorplan, outline, Vt
and drop scripts, the net diff against release 1.1 with the clock nets held
(`scripts/def_net_diff.py --clocks-held`) and the crosstalk analysis, on
the final layouts. `make signoff-1.1` and `make signoff-1.0` sign off the
earlier releases as they were released. `make bench` runs every run of both
testbenches and stops at the first that fails. `make cell-classes` counts
each level's cells by class at every stage, `make crossbar-timing` gives
the crossbar slack of every domain tile, `make floorplan-pictures` draws
the floorplan note's pictures, and `make eco-picture` and
`make xtalk-pictures` the pictures of the ECOs' cells.

The project needs the installed `signoff` command, which is its sign-off,
the ASAP7 platform under `$FLOW_HOME`, OpenROAD, KLayout, Verilator,
`patch` and the SMT solver Z3 (`z3`, for release 1.1's ECO), and the synthesis, layout, simulation and equivalence tools that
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
| `eco/` | the ECO of release 1.1 (patch and settings) and release 1.2's lists of treated nets |
| `doc/` | specification, interface, modules, floorplan, design review, integration, verification |
| `runs/` | run table and records |
| `tools/` | everything that names the tools |
