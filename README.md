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
`flow/top/pictures.py` (`make floorplan-pictures`); release 2.0 keeps its
outline, tiles and pins (`make top2-pictures` draws the new top's
crossbar and regions, and `make top22-picture` the cells that release
2.2's ECO added, `doc/images/tevel_ucm_22_eco.png`, run eco3-4). The floorplan note (`doc/floorplan.rst`) has the
floorplan, the crossbar routes and the power grid.

**Status: release 2.2, commit e9b22bc, is signed off at both levels in the
frozen outline and pins (run release-2.2). The block's own crosstalk
target is met in the tile and missed at four engine ends of the top, by up
to 9.56 ps with coupling (open items below).** Release 2.2 is release 2.0's
layout after one ECO (`flow/top22.mk`, `make layout-top22`) that mends two
faults of releases 1.0 to 2.0. The register file now takes a write only at
its handshake and a command only outside `axil_rst_n`, so a COMMAND write
whose handshake `axil_rst_n` cuts off starts no command (patch
`eco/write_handshake/`, applied after release 1.1's). The paths between
`clk` and `axil_clk` are timed with the 30 ps allowed between their pins on
top of each clock's uncertainty, 60 ps for setup and 38 ps for hold
(`constraints/rel22/`), and the ECO buffered the 67 ends from `clk` to
`axil_clk` that then fell below the layout's margin. Release 2.0 (commit
d279716) has release 1.1's function.
Release 1.1 (commit 104186a) added one register to release 1.0 (commit
e99787e): `DEFAULT` at 0x024, a category that software sets and that a
good request whose lookup ends with no hit returns in place of 0
(interface document, section Default category), by an ECO on release
1.0's routed database (the patch in `eco/default_category/`, stage
`flow/eco.mk`).

The block's crosstalk target asks for no setup miss at SS and no hold miss
at FF with coupling, in both modes, as estimated by the router's coupling
model against sign-off's own timing of the same layout (specification,
section Crosstalk). Release 1.2 (commit 7c29bb0) met it in the tile by an
ECO and missed it at the top at 2,809 setup and 5 hold ends. Release 2.0
lays the top out again in release 1.2's outline and pins (`flow/top2/`,
`make layout-top2`; floorplan note, section Release 2.0 layout): the
register file under its pins, the path probe's order and result registers
between the path tiles, the request port's user bits beside their pins,
repeaters at the pitch for coupled M6, and repair with the router's
coupling model at global route and after routing. A flat analysis of both
levels' wires together (`make xtalk-flat`) found one tile end short of the
target in release 1.2, and release 2.0's tile adds one hold cell for it
(`make tile2`).

`make signoff` from a clean checkout of the release commit ran in
59:33, rebuilt releases 1.0 to 2.0 with their recorded final DEFs on
the way, and gave SIGNOFF PASS for `ucm_bank_2` and `tevel_ucm_22`, with
every own script passing and the crosstalk analysis open only on the rows
of `signoff/pending` (run release-2.2). The block holds 123,605 cells as
placed. The outline is frozen (core 378.432 x 236.52 um, die 379.296 x
238.68 um). The size estimate is missed and a few weaknesses stay open;
they are listed below and in `signoff/pending`. Figures in this file come
from run release-2.2, a clean `make signoff` of commit e9b22bc, unless
another run is named; later commits change only documents, run records,
the tool notes and the make target of the ECO's picture.

`make signoff` signs off `signoff/ucm_bank_2.toml` and
`signoff/tevel_ucm_22.toml` (release 2.2). `make signoff-2.0` signs off
release 2.0 (`ucm_bank_2`, `tevel_ucm_2`), `make signoff-1.2` release 1.2
(`ucm_bank_eco2`, `tevel_ucm_eco2`), `make signoff-1.1` release 1.1
(`ucm_bank`, `tevel_ucm_eco1`) and `make signoff-1.0` release 1.0
(`ucm_bank`, `tevel_ucm`), as they were signed off in runs release-2.0,
release-1.2, release-1.1 and release-1.0.

Release 2.1, the power recovery, is in progress and not signed off. Its
tile clocks the SRAM through a gate (patch `eco/sram_clock_gate/`,
`make tile21`, flow in `flow/bank21/`). Run power-1 shows where release
2.0's 145.6 mW goes (SRAM clock pins 53.8 mW, the 3 mW allowance a macro
60 mW, the top's own 20.9 mW). Run tile21-1 gives the new tile 3.752 mW on
the workload with the crosstalk target met at the tile and inside release
2.0's top. Release 2.1's top (`flow/top21.mk`, `make signoff-2.1`) equals
release 2.0's final layout with the new tile's views, and its sign-off
configuration still fails `frozen`, because that check refuses a start
equal to the final layout. No clean `make signoff-2.1` has run. Release
2.1 builds on release 2.0 and carries neither of release 2.2's mends.

## Targets and results

All timing is at SS, 0.63 V, 100 C with 5% OCV, and hold at FF, from the
runs named. Runs are recorded in `runs/` (table `runs/runs.csv`, sign-off
figures `runs/signoff.csv`, written by `signoff run --record`).

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 ns, 30 ps uncertainty; at least release 1.1's +48.3 ps at the top and +40.8 ps flat | tile +25.2 ps, top +56.4 ps (sign-off, through the tile's views); flat across both levels +51.4 ps | release-2.2 |
| hold at FF | 8 ps uncertainty; flat at least release 1.1's +8.68 ps | tile +10.7 ps, top +9.9 ps (sign-off); flat +10.1 ps | release-2.2 |
| paths between `clk` and `axil_clk` | the 30 ps pin offset on top of each clock's uncertainty: 60 ps setup, 38 ps hold, both directions | flat, `clk` to `axil_clk` +181.78 ps setup, +24.29 ps hold; `axil_clk` to `clk` +139.79 ps, +19.15 ps (release 2.0's layout under these constraints: +180.79, +0.28, +145.02, +15.87 ps) | release-2.2, eco3-4 |
| crosstalk (the block's own target) | with coupling, no setup miss at SS and no hold miss at FF, both modes, both levels and across them | missed at the top: 4 setup ends, worst -9.56 ps, from the command registers into the engine; top hold +2.88 ps; tile +0.29 ps, +4.27 ps; flat, tile ends +5.96 ps, +2.39 ps, top ends 2 setup misses, worst -4.93 ps; estimates of the router's model | release-2.2, eco3-4, `scripts/xtalk.py`, `scripts/xtalk_flat.py` |
| AXI4-Lite and scan clocks | 2.0 ns, 10 ns | both modes at every corner pass (42 slack items at the top) | release-2.2 |
| cut-off COMMAND write | no command, STATUS idle, RESULT 0, row unchanged | passes on the patched design; fails without the mend (`make bench-22-unmended`) | release-2.2 |
| request and result budgets | 650/450 ps west, 400/450 ps east, 800 ps AXI4-Lite | constrained from the mean clock arrival at the port registers, which stay within 21 ps of it | release-2.2 |
| throughput | at most 4.0 cycles a request, inserts at 1 per 1,000 cycles | 4.00 | bench `workload`, release-2.2 |
| domain probe latency | four cycles for every bank | RTL assertion on every requester and bank; equal end-to-end latency into all 16 banks in the bench | bench `banks` |
| outline and pins | about 1.6:1 at 48% starting utilization; die at most 90,531 um2; release 1.2's pins kept | 1.600:1 (core), 48.0%; die 90,530 um2; ports, pins, pin order and outline equal release 2.0's and so release 1.2's (sign-off's `frozen`, `make check-top2-pins`) | release-2.2, `scripts/check_outline.py` |
| layers | signals M1 to M7, power M8 and M9 | top signals to M7, tile to M5; supplies to M9 | release-2.2, `scripts/check_floorplan.py` |
| Vt mix | at most 32% SLVT | 16.3% SLVT in the final netlists of both levels | release-2.2, `scripts/check_vt_mix.py` |
| static IR drop | 3% a rail, 2% top and 1% tile | 2.093% over both levels (top 1.714%, tile 0.380%) | release-2.2, `scripts/check_ir_share.py` |
| power | 3 mW a SRAM at full read rate | 145.5 mW on the workload at TT, 6.233 mW in each tile | release-2.2 |
| size | about 50,000 cells as placed (plan) | 123,605 as placed (top 93,225, tile 1,519 x 20); synthesized top 74,688 by sign-off's count against its bar of 96,000 | eco3-4, release-2.2 |
| scan | full scan, every flop on a chain | 16 chains of 355 to 1,611 registers through the tiles' chains, each on one clock, all shift | release-2.2, `make check-scan` |
| reset | no control output unknown after reset | 0 unknown, each reset alone and both | release-2.2, `make check-reset` |
| clock tree | slew within 60 ps at TT | 37.7 ps; skew 45 ps, insertion 350 ps at SS | release-2.2 |
| coverage | 90% of lines and branches | top 98.6% of lines and 97.9% of branches on release 2.2's patched RTL, tile 100% | release-2.2 |
| mutants | 26 of 30 and 14 of 20 | top 27 of 30 and 18 of 20; tile 30 of 30 and 20 of 20 | release-2.2 |
| ECOs and frozen starts | start cells kept; goals from the first recorded ECO run | release 1.1: 521 cells added, 211 removed; release 1.2: tile 146 added, top 13 added; release 2.0's tile: 1 added, 8 nets rerouted, none removed, moved or resized, no clock net rerouted; release 2.0's top: a new layout whose frozen start keeps release 1.2's ports, pins, pin order and outline; release 2.2's top: 449 added, 276 removed, none moved or resized, 1,289 nets rerouted; netlists equivalent to the patched RTL and the tile's RTL | eco1-3, eco2-3, eco2-4, tile2-1, eco3-4, release-2.2 |
| hand-off | GDS, netlists, LEF, Liberty, SPEF, SDC | `make handoff`: both levels' GDS, final and scan-inserted netlists and SPEF, the block's and the tile's LEF and Liberty at three corners, resolved SDC of each mode, each with its sha256, and the constraint files of both levels with release 2.2's own | release-2.2 |

## Open items

- Crosstalk at release 2.2's top: four engine ends (`u_engine.state[0]`,
  `state[1]`, `state[4]` and `outcome[3]`) miss the target with coupling
  at SS by up to 9.56 ps, and two of them by up to 4.93 ps across the
  levels. Their worst paths start at the command registers and cross from
  `axil_clk` to `clk`, which release 2.2 times with 30 ps more setup
  uncertainty than release 2.0. The ECO's routed repair with coupling could
  not close them without resizing or moving release 2.0's cells (runs
  eco3-3 and eco3-4). Sign-off, which times no coupling, passes these paths.
  Listed in `signoff/pending`.
- The patched testbench's cut-off COMMAND case covers one timing: the
  reset 1.3 ns after the edge that raises the readies, with both valids
  shown together. A cut-off write with its address and data shown apart,
  and a cut-off write to another register, are not tested (verification
  document, section Release 2.2).
- Size: the plan estimated about 50,000 cells as placed. Release 2.0 has
  123,432 (top 93,052, tile 1,519 x 20), release 1.2 had 121,975 and
  release 1.0 118,732, down from 148,194 after three recorded attempts
  (runs size-1 to size-4). Release 2.0's repairs after routing added 852
  cells to the top, 248 of them for crosstalk. The synthesized top is
  about 75,000 cells with 16,756 registers at `LANES` = 6, its lowest
  accepted value, so the estimate is out of reach of the layout. Listed in
  `signoff/pending`.
- Crosstalk figures are estimates of the router's coupling model; sign-off
  times no coupling. Glitch height and propagation are not analyzed (the
  analysis only screens nets by their share of capacitance on one
  neighbour), nor the TT corner, and the flat layout has no sign-off
  baseline, since sign-off times each level alone (integration notes,
  section Crosstalk). The top's margin with coupling is small:
  +8.53 ps setup and +5.91 ps hold at its worst ends.
- The crossbar's registers stand where placement puts them, the request
  registers in the west region and the response registers at the
  channel's east end, and the longest request path runs 366 um to D7. Two
  regions that held both directions together overflowed the global route
  (runs layout2-1 and layout2-4). No trunk has a spacing rule and route
  guides over the tile rows were not tried: the channel's west half has no
  tracks to spare for either (floorplan note, section Track budget).
- Release 1.2's top keeps its open crosstalk rows (`xtalk/tevel_ucm_eco2/`
  in `signoff/pending`), which `make signoff-1.2` judges. Its crosstalk
  analysis under the keys by configuration ran again on release 1.2's
  rebuilt layouts and passed on those rows (`XTALK OPEN: 5 passed, 0
  failed, 3 open`, the figures of run xtalk-3), and `make signoff-1.2` as a
  whole, from a fresh clone of release 2.0's commit, passed at both levels
  with those rows and every figure of run release-1.2 (run release-2.0,
  section Release 1.2 kept). `make signoff-2.0` was not run again for
  release 2.2; `make signoff` rebuilds release 2.0's layouts and checks
  their final DEFs.
- The specification's channel track count (2,165) and repeater pitch (50 to
  65 um) do not hold: the floorplan note (sections Track budget and
  Repeater pitch) gives 1,900 tracks at a supply column and 130 to 135 um
  for coupled M6.
- Sign-off's DRC of the top notes 97,982 markers in rules that
  stock ASAP7 blocks also break and that it does not judge (97,518 in
  release 2.0). It ran the deck on 183 of the die's 912 windows, which
  held no violation; no other window was drawn for release 2.2.
- Surviving mutants: the top's and the tile's bars pass, and each survivor
  is shown in the verification document (section Mutants) not to be
  visible at the ports from reset. Release 2.2's run drew the same five
  survivors at the top as release 1.0's.
- Releases 1.0 to 2.0 (and release 2.1's work, which builds on 2.0) carry
  both faults that release 2.2 mends: a COMMAND write cut off by
  `axil_rst_n` is carried out after the reset, and their hold between the
  clocks allows for no pin offset (interface, section Commands;
  specification, section Clocks and resets).
- The SRAM has a typical view only. Every timing and power figure through it
  is an estimate.

## Building and testing

The test command is

    make ci

which `.ci/run` calls after checking the machine. It runs the own checks'
bad cases and the testbench's (`make bench-bad`), applies the ECOs'
patches to copies of the RTL, testbench and model (`make eco-source
r21-source r22-source`), shows release 2.2's reset case failing without its
mend (`make bench-22-unmended`), runs sign-off's lock and design checks on
every configuration in `signoff/`, its bench, coverage and mutants on
release 2.2's patched design (`signoff/tevel_ucm_22.toml`), release 1.0's
bench on its own top (`signoff/tevel_ucm.toml`), the tile's bench and
mutants, the layout through global placement of release 1.0's top and of
release 2.0's top on release 2.0's tile (`make tile2`, `make gplace-top2`),
release 2.1's tile through placement, equivalence of both placed tops and
of release 2.2's synthesized top with their RTL, early sign-off of the
tops (release 2.2's constraints on release 2.0's placed top) and tiles,
and the project's own floorplan, Vt and outline checks. In a fresh clone
of commit e9b22bc with an empty HOME it passed 26 steps in 588 s, beside
the release run.

`make layout-top22` makes release 2.2's top from release 2.0's by its ECO
(build folder `build/tevel_ucm_22`), `make layout-top2` lays release 2.0's
top out (`build/tevel_ucm_2`) and `make tile2` makes release 2.0's tile from
release 1.2's (`build/ucm_bank_2`); `make gds-top` takes release 1.0's two
levels to GDS, `make eco` applies release 1.1's ECO and `make xtalk-eco`
release 1.2's crosstalk ECO. `make handoff` collects release 2.2's
hand-off views in `build/handoff` (`make handoff-2.0`, `make handoff-1.2`,
`make handoff-1.1` and `make handoff-1.0` collect the earlier releases').
`make top22-checks` runs the scan shift and reset simulations and flat
timing across both levels, with release 1.1's flat margins and release
2.2's constraints, on release 2.2's layouts, each with its bad case (`make
top2-checks`, `make checks`, `make eco-checks` and `make xtalk-checks` on
the earlier releases'). `make xtalk` runs the crosstalk analysis on
both levels' final layouts against a sign-off run of the same layouts, and
`make xtalk-flat` the flat analysis of both levels' wires together; `make
xtalk-bad` and `make xtalk-flat-bad` show them failing bad inputs. `make
estimate-top2` reads a stage of release 2.0's top with and without
coupling, for judging a layout idea at global route.

`make signoff` does all of that from the RTL: it rebuilds release 1.0's
layout, release 1.1's and 1.2's ECOs and release 2.0's tile and top,
checks release 1.2's and 2.0's final DEFs against their recorded sha256,
makes release 2.2's top by its ECO, proves the netlists equal to their RTL,
shows the reset case failing without the mend, signs off both levels with
`signoff run signoff/NAME.toml --record`, and runs the own checks and both
crosstalk analyses on the final layouts. `make signoff-2.0`, `make
signoff-1.2`, `make signoff-1.1` and `make signoff-1.0` sign off the
earlier releases as they were released. `make bench` runs every run of
both testbenches and stops at the first that fails. `make cell-classes`
counts each level's cells by class at every stage, `make crossbar-timing`
gives the crossbar slack of every domain tile, `make floorplan-pictures`
and `make top2-pictures` draw the floorplan note's pictures, and `make
track-budget`, `make repeater-pitch` and `make xtalk-causes` give the
floorplan note's budget, pitch and causes by class.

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
| `eco/` | the patches of releases 1.1 and 2.2 (and of release 2.1's tile, in progress), release 1.1's ECO settings, and the lists of treated nets of release 1.2's and 2.0's tile ECOs |
| `doc/` | specification, interface, modules, floorplan, design review, integration, verification |
| `runs/` | run table and records |
| `tools/` | everything that names the tools |
