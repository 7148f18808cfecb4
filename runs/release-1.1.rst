release-1.1: release 1.1, the ECO of DEFAULT on release 1.0, signed off
========================================================================

Release 1.1 is commit 104186a. It adds the register ``DEFAULT`` by the ECO
of ``eco/default_category`` on release 1.0's routed database, with the
stage and goals of run eco1-3 and the naming fix of run eco1-4.
``make signoff`` ran in a fresh clone of that commit with an empty build
folder, beside the lock, from 14:38 to 16:50, and ended with exit 0 after
7,930 s.

It rebuilt release 1.0 first: the tile's layout and views, and the top's
final DEF with sha256 ``44e5f7ae9e8e``, equal to release 1.0's. The ECO
stage then gave a final DEF with sha256 ``1c11e80651b5``, equal to run
eco1-4's but for the sixteen register names, with the same netlist and
parasitics. The ECO's log:

::

    eco: 373 cells added, 16 of them registers
    eco: 211 gates swept
    eco: 16 registers stitched in front of u_control.u_regs.s_axil_rdata\[0\]$_DFFE_PP_
    eco: 0 start cells moved, 0 resized, 1063 nets rerouted
    timing: setup worst slack 40.8 ps (register to register 296.69 ps), total negative slack 0.0 ps, hold worst slack 8.7 ps

The equivalence checker proved the ECO's netlist equal to the patched RTL
with ``scan_en`` held at 0 (``Verdict: EQUIVALENT (exit 0)``).

The layout is that of run eco1-3 but for the names, so its picture stands
(``make eco-picture``):

.. image:: ../doc/images/tevel_ucm_eco.png
   :alt: cells that the ECO added, in red, and the sixteen DEFAULT registers, in blue, over release 1.0's cells

Sign-off
--------

::

    SIGNOFF PASS ucm_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS tevel_ucm_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 1001 s
            note: placement: frozen.except allows 211 changes
            note: clock_tree: frozen.except allows 16 changes
    PASS  parasitics   3 of 3 items passed, 2221 s
    PASS  slack        42 of 42 items passed, 2230 s
    PASS  power        4 of 4 items passed, 2074 s
            note: each ucm_bank counts with the 6.227 mW of its own run
    PASS  ir           2 of 2 items passed, 2716 s
    PASS  mutants      2 of 2 items passed, 3287 s
    PASS  drc          3 of 3 items passed, 4275 s
            note: the deck ran on 183 of the die's 912 windows; --seed draws others
            note: 95739 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  clocks       16 of 16 items passed, 4553 s
    PASS  routing      6 of 6 items passed, 5481 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: bench_cycles_per_request=4 synth_cells=75030 die_area_um2=90530 core_area_um2=89507
      cell_area_um2=14354 wire_length_um=1.3456e+06 power_mw=144.24 period_ns=1
      setup_slack_ns=0.048343 hold_slack_ns=0.008106 timed_endpoints=73578

The goals, all met at their bounds: cells added 521 (at most 521), removed
211 (211), moved 0 (0), resized 0 (0), nets rerouted 1,939 (1,939), die
area 90,530 um2 (90,531) and 4 cycles a request (4). The frozen check found
no change to ports, pins, pin order, outline, placement or clock tree
beyond the cells listed under ``except``, and no listed name that matches
no change.

Figures
-------

==================================  ==============  ==============
figure                              release-1.0     release-1.1
==================================  ==============  ==============
top cells as placed                 91,292          91,602
cells as placed, both levels        118,732         119,042
cells added, removed (sign-off)     -               521, 211
cells moved, resized (sign-off)     -               0, 0
nets rerouted (sign-off)            -               1,939
top cell area (um2)                 14,314          14,354
setup slack at SS, top (ps)         +65.5           +48.3
hold slack at FF, top (ps)          +8.1            +8.1
setup and hold, tile (ps)           +45.1, +9.4     +45.1, +9.4
flat timing, setup and hold (ps)    +57.8, +8.7     +40.8, +8.7
power on the workload (mW)          144.2           144.2
drop, top (VSS)                     1.71%           1.71%
drop, both levels                   2.085%          2.085%
port registers from their mean      14.5 ps         14.5 ps
clock slew at TT, skew, insertion   35.8, 42, 358   36.8, 41, 362
SLVT share, final netlists          10.9%           11.1%
coverage, lines and branches        98.6%, 97.9%    98.6%, 97.9%
mutants, top                        27/30, 18/20    27/30, 18/20
DRC stock markers, 183 windows      94,882          95,739
die area (um2)                      90,530          90,530
==================================  ==============  ==============

Coverage and mutants of release 1.1 are those of the patched RTL and
testbench; release 1.0's are of its own.

Own scripts
-----------

Every own script ran in the same ``make signoff`` and passed, each with
its bad case caught where it has one:

- scan shift of 16 chains through the tiles' chains on the ECO's netlist,
  chain 0 at 355 on ``axil_clk`` (``check-scan: PASS, 16 chains``; the
  broken chain was caught);
- the reset check on the patched RTL, 0 unknown outputs over each reset
  alone and both (``check-reset: PASS, 3 phases``; the unreset flop was
  caught);
- flat timing of both levels in both modes at SS and FF on the ECO's
  netlist and parasitics: setup +40.82 ps, hold +8.68 ps (the tighter
  clock, the partial tile SPEF and the missing SPEF were each caught);
- the floorplan of each level on the ECO's DEF (``CHECK_FLOORPLAN PASS``,
  chain 0 at 355 flops on ``axil_clk`` and every other chain on ``clk``);
- the outline (1.600:1 at 48.0%);
- the Vt mix: 11.1% SLVT over the top and twenty tiles (top 12.3%, tile
  7.1%);
- the drop of both levels (``PASS  both levels: 2.085% of the supply, at
  most 3.0% a rail``).

Hand-off
--------

``make handoff`` collected 18 views and 10 constraint files. The
manifest's lines are those that the integration notes list; against
release 1.0's, the block's GDS, netlists, parasitics, timing views and
resolved constraints changed, and its abstract and every file of the tile
did not.

CI
--

``.ci/run`` in a fresh clone of the release commit, with an empty HOME,
ended with ``14 passed, 0 failed`` after 1,124 s, beside the sign-off's
last checks. Commits after the release commit change only documents, run
records and one measuring script (``scripts/def_net_diff.py``).

Notes
-----

The worst setup path at the top is the ECO's, from
``u_path_probe.order_read[0]`` through the bypass arm's default select into
the result register, where release 1.0's worst path kept +57.8 ps. The
SRAM has a typical view only, so every timing and power figure through it
is an estimate. DRC ran on 183 of the 912 windows that the deck draws.
