top-5: supply drop at the tiles
================================

A whole sign-off run on the routed top of top-3 failed the static drop:

::

    FAIL  ir           0 of 2 items passed, 3261 s
            fail drop/VDD: 3.7684 % (at most 2), 26.4 mV at u_bank_d1 (138.552, 193.32)
            fail drop/VSS: 3.5174 % (at most 2), 24.6 mV at u_bank_d4 (222.6, 193.315)

The block drew 145.6 mW on the workload, 124.5 mW of it in the twenty tiles
(6.23 mW each). The flow's own estimate of the same grid had read 1.35%.

Cause
-----

Sign-off feeds a tile's power into the middle of each of its M5 supply
straps, which are 0.12 um wide (3.9 ohm a micron). The M8 pairs ran every
10.8 um, so the nearest via stack could be 4.5 um away along the strap, and
each stack had four cuts (about 7 ohm from M5 to M8). The M8 runs to the
M9 straps, 21.6 um apart, added the rest. A private copy of sign-off's drop
step, with only the tiles' power, gave the same 3.77% on that database and
was used to judge the grid changes on the floorplan alone. That copy is not
part of the project and has been deleted: the figures that count are
sign-off's own ir check (``--only power,ir`` below).

Fix
---

=============================================================== ==========
grid                                                            VDD drop
=============================================================== ==========
M8 pairs every 10.8 um, M9 every 21.6 um, stacks of four cuts   3.77%
M8 pairs every 12.33 um across each tile's middle, eight cuts   1.93%
and M9 pairs every 10.8 um                                      1.51%
=============================================================== ==========

The two tile rows' middles are 147.96 um apart, twelve times 12.33 um, so
one pitch puts an M8 pair across the middle of every tile, its straps
0.65 um from where the current enters. The M6 straps of the west region
follow the same pitch, midway between the M8 pairs. M8 and M9 carry only
supply, so the signal routes lose nothing: the global route ended 3,178
tracks over its derated capacity (3,167 in top-3) and the detailed route
had no violation.

With the whole design's power from that sign-off run, the private copy gave
1.51% on VDD and 1.71% on VSS for the routed top of top-5 (the 1.93% and
1.51% above are its figures too).

========================== ========== ==========
figure, final              top-4      top-5
========================== ========== ==========
setup WNS, flow (ps)       +30        +45
hold WNS, flow (ps)        +10        +9
overflow, tracks           2,685      3,178
router violations          0          0
drop VDD, VSS              3.8, 3.5%  1.5, 1.7%
sign-off setup, hold (ps)  +37, +8    +51, +9
========================== ========== ==========

The drop of top-4 is that of top-3's grid, which it shares. Sign-off's own
power and drop checks on top-5 (``--only power,ir``) gave 146.3 mW on the
workload and a worst drop of 1.71% (12.0 mV), within the top's 2%:

::

    PASS  power        4 of 4 items passed, 1109 s
            note: each ucm_bank counts with the 6.227 mW of its own run
    figures: power_mw=146.35 ... ir_drop_pct=1.712 ir_drop_mv=11.983

The same layout passed sign-off's placement, grid, macros, routing,
parasitics, corners, slack, electrical and clock checks, with +51 ps of
setup slack (``func``, SS) and +9 ps of hold slack (``func``, FF):

::

    PASS  clocks       16 of 16 items passed, 4973 s
    clock_skew_ns=0.047 port_skew_ns=0.0197 clock_slew_ps=31.5 clock_latency_ns=0.351

Not run on this layout: DRC and LVS (a whole run passed both on top-3), and
the logic checks, which do not depend on the grid.

Figures by stage
----------------

Timing is at SS and FF with the 5% derates and 30 ps of setup and 8 ps of
hold uncertainty of the layout's constraints, with ideal clocks before the
tree. The layout's constraints also time ``scan_en`` as an input on ``clk``.
The top is timed by the tiles' views, so paths inside a tile are not in
these figures. The tile's views are those of the routed tile.

=========================== ========== ========== ========== ========== ==========
figure                      placement  clock tree global     detailed   final,
                                                  route      route      extracted
=========================== ========== ========== ========== ========== ==========
setup worst slack (ps)      -17        +24        +37                   +45
total negative slack (ps)   -38        0          0                     0
hold worst slack (ps)       +17        +15        +9                    +9
hold buffers added                     3,623      1,408
overflow, tracks (derated)                        3,178
router violations                                            0          0
cell area (um2)             14,797     14,913     17,132                17,132
=========================== ========== ========== ========== ========== ==========

Cell areas include the 6,000 taps. The final top has 120,754 standard
cells besides taps and fillers, 45,020 of them buffers, with 18% SLVT cells.
Every port that switches has a ``BUFx3`` of its own (339 inputs and 120
outputs). Cells, taps and tiles fill 75% of the core. The global route's
wire is 1.61 m, and 0.3% of the die is above what the detailed router can
fill before repair, 1.9% after repair adds its hold buffers. The router found no antenna violation (the kit has no antenna
rules). The SRAM's figures rest on its typical-only view and are estimates.

The stages of this layout took the times below, on 8 threads. They vary
with the machine's load.

============================ ================================================= ==========
target                       stage                                             time (s)
============================ ================================================= ==========
``floorplan-top``            outline, tiles, scan swap, rows, taps, grid, pins 5
``gplace-top``               global placement, scan chains                     23
``place-top``                port buffers, repair, legal placement             17
``cts-top``                  clock tree, ``axil_clk`` balance, setup repair at 49
                             SS, hold at FF
``groute-top``               global route, repair on its wires, routes again   44
``route-top``                detailed route, antenna check                     36
``final-top``                fill, final database, netlist, extraction, SPEF   15
``gds-top``                  KLayout merge with the kit's and the tile's GDS   about 270
``clock-report-top``         clock report of the tree and of the final layout  20
============================ ================================================= ==========
