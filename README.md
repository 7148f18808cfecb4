# tevel-ucm

tevel-ucm is the hostname and URL category matcher of a secure web gateway
processor, in ASAP7 at 1.0 GHz. It takes a request's hostname and path on a
256-bit AXI4-Stream, looks every suffix of the hostname up in a cuckoo hash
table of sixteen SRAM banks and the first four path prefixes in four more,
and returns a 16-bit category on a 64-bit result stream, one request every
four cycles. Table updates come over AXI4-Lite. The block is one top level,
`tevel_ucm`, with one hardened bank tile, `ucm_bank`, placed twenty times in
two rows around a central channel that holds the hash lanes and the probe
crossbar.

![tevel_ucm routed, the twenty tiles in blue around the channel](doc/images/tevel_ucm_routed.png)

The picture is the routed top of run top-3 (`make gds-top`, drawn by
`flow/image.tcl`), 379 x 239 um.

**Status: not signed off.** The RTL is frozen at commit 2f15ac3, and the
outline with it (core 378.432 x 236.52 um, die 379.296 x 238.68 um). Both
levels are laid out to GDS. The tile `ucm_bank` is signed off (SIGNOFF PASS,
27 checks, run bank-1 repeated on commit 06260e8's tree). The top's first
whole run (top-signoff-1) passes slack in every mode and corner, the bench,
coverage, gate simulation, equivalence, power and DRC. It fails the static
drop, and one electrical item that the current layout passes. The open items
are listed below and in `signoff/pending`. Figures in this file come from
commits up to c1f0163.

## Targets and results

All timing is at SS, 0.63 V, 100 C with 5% OCV, and hold at FF, from the
runs named. Runs are recorded in `runs/` (table `runs/runs.csv`).

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS | 1.0 ns, 30 ps uncertainty | tile +45.1 ps (sign-off); top +26.8 ps (flat timing), sign-off slack passes | bank-1 60a3eed; flat-1, top-signoff-1 |
| hold at FF | 8 ps uncertainty | tile +9.4 ps (sign-off); top +7.8 ps (flat timing), sign-off slack passes | bank-1 60a3eed; flat-1, top-signoff-1 |
| AXI4-Lite and scan clocks | 2.0 ns, 10 ns | constrained in both modes; early sign-off passes at both levels | CI |
| throughput | at most 4.0 cycles a request, inserts at 1 per 1,000 cycles | 4.00 | bench `workload`, a67c7da and later |
| domain probe latency | four cycles for every bank | RTL assertion on every requester and bank; equal end-to-end latency into all 16 banks in the bench | bench `banks` |
| outline | about 1.6:1 at 48% starting utilization | 1.600:1, 48.0% | synth-2, `scripts/check_outline.py` |
| layers | signals M1 to M7, power M8 and M9 | top to M7, tile to M5; supplies to M9 | top-3, `scripts/check_floorplan.py` |
| Vt mix | at most 32% SLVT | 3.8% (synthesized netlists of both levels) | synth-2, `scripts/check_vt_mix.py` |
| static IR drop | 3% a rail, 2% top and 1% tile | tile 0.37%; top 1.71% after the grid of top-5 (3.77% before) | bank-1; top-5 |
| size | about 50,000 cells as placed (plan) | 93,125 synthesized (top 75,085, tile 902 x 20) | synth-2 |
| scan | every flop on a chain | 16 chains of 339 to 1,611, all shift | checks-1 |
| reset | no control output unknown after reset | 0 unknown, each reset alone and both | checks-1 |
| flat timing across both levels | no negative slack | func and shift at SS and FF met: setup +26.8 ps, hold +7.8 ps, crossbar into and out of the tiles +88 / +110 ps setup | flat-1 |
| mutants | 26 of 30 and 14 of 20 | top 27 and 17, tile 30 and 20 | mutants runs of 6a073cc and 0e99044 |

## Open items

- The grid of top-5 takes the top's drop to 1.71%, and its layout passes sign-off's
  slack, clocks, electrical, routing and drop checks; DRC, LVS and the logic
  checks have not been run on it, so the top has no whole run on its present layout.
- Port buffers at the top: 26 AXI4-Lite inputs had none in the layout of
  top-signoff-1. The placement now buffers every port (bfcfe82), and that
  layout passes sign-off's slack and electrical checks; it has not had a
  whole run.
- The top's routing and clock checks had not finished in top-signoff-1
  (its DRC passed).
- The size target of about 50,000 cells is missed by a factor of two, with
  `LANES` at its lowest accepted value of 6. The cells are in registers
  (16,740 at the top). The design stays under its size limit (96,000 cells
  at the top).
- The Vt mix is measured on the synthesized netlists, not on the final
  layout, whose repair and hold cells it leaves out.

## Building and testing

The test command is

    make ci

which `.ci/run` calls after checking the machine. It runs the bench,
coverage and mutants of both levels, the layout through global placement
of the top on the tile's routed views, equivalence of the placed top with the
RTL, early sign-off of both levels and the project's own floorplan, Vt and
outline checks. `make gds-top` takes both levels to GDS, `make checks` runs
the scan shift and reset simulations, and `signoff run signoff/NAME.toml`
signs a level off.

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
