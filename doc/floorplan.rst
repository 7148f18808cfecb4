tevel-ucm floorplan
===================

tevel-ucm is laid out along its data flow, west to east, around twenty bank
tiles. The tiles stand in two rows of ten with their ports facing a central
channel. Requests enter on the west edge into the west region, which holds
the capture flops, the normalizer, the lanes and the requesters' queues.
The channel holds the crossbar's gates and repeaters, the insert engine, the
path probe and, at its east end, the result logic. Results leave on the
east edge within the channel's height.

This note describes the release layout (run size-4). Its pictures and its
placement and crossbar figures come from that layout's final DEF (sha256
``44e5f7ae9e8e``), drawn and printed by ``flow/top/pictures.py``
(``make floorplan-pictures``). Other figures name their source.

.. figure:: images/tevel_ucm_floorplan.png
   :width: 100%

   Outline, tiles with their port bands (red) and the pin groups of each
   edge, drawn by ``flow/top/pictures.py`` from the final DEF.

Outline
-------

The core holds the standard cells of both levels and the twenty SRAMs at a
starting utilization of 48%, with a side ratio of 1.6:1. ``flow/outline.py``
takes the cell areas that synthesis reports for the netlists of run synth-2,
before scan, taps and repair, and writes the sizes to
``flow/top/outline.tcl``, which the floorplan reads.

============================================ ===========
item                                         area (um2)
============================================ ===========
cells of the top                             11,512.7
cells of the tiles, 20 x 167.8               3,356.0
SRAMs, 20 x 16.72 x 84.0 um                  28,089.6
total                                        42,958.3
core, total / 0.48                           89,497
============================================ ===========

At 1.6:1 that core is 378.4 x 236.5 um. The height is two tile rows and the
channel, so the channel takes 236.5 - 2 x 88.56 = 59.4 um, and the width is
the west region and ten tiles, so the west region takes 378.4 - 10 x 28.08
= 97.6 um. The channel is rounded to whole rows (59.40 um) and the west
region to 0.432 um, a multiple of the site (0.054 um) and of the M5 pitch
(0.048 um), so that every tile starts on an M5 track (97.632 um). The core
is then 378.432 x 236.52 um (89,507 um2, 48.0%, 1.600:1). The die adds
0.432 um at the sides and four rows (1.08 um) at the top and bottom for the
pins, 379.296 x 238.68 um.

Bank tile
---------

The tile is 28.08 x 88.56 um (``flow/bank/floorplan.tcl``). Its SRAM
(16.72 x 84.0 um) blocks M1 to M4 over its whole area and has all its pins
on its west edge, on M4. The SRAM stands at the east edge at (11.136,
4.272) um, with its read data pins next to the ports and its pins on the M4
tracks. The logic takes a strip of rows along the SRAM's pin edge and a band
of 12 rows under it. The width is a 0.216 um margin, the 9.84 um strip, a
1.08 um gap kept free of cells for the pin wires, the SRAM and 0.224 um,
and the height 84.0 + 4.272 + 0.288 um. The tile's 217 ports are on M5
along the south edge, which faces the channel, and its supply pins are M5
straps over the whole tile. It draws nothing above M5, so the top has M6
and M7 over it.

.. figure:: images/ucm_bank_routed.png
   :width: 120px

   The routed tile of run bank-1, rebuilt unchanged in release-1, with the
   SRAM's outline at the east and the logic strip at the west.

Bank placement
--------------

The tiles are placed by name. Domain tiles take the west eight places of
each row and path tiles the east two. Tile ``i`` of a row starts at
x = 98.064 + 28.08 i um. The south row is mirrored about the x axis, so that
the ports of both rows face the channel.

=========== =========================== ============ ===========
row         tiles, west to east         y (um)       orientation
=========== =========================== ============ ===========
north       D0 to D7, P0, P1            149.04       R0
south       D8 to D15, P2, P3           1.08         MX
=========== =========================== ============ ===========

The tiles abut each other and the core's north and south edges, so standard
cells can only stand in the west region and the channel. The rows stop
0.54 um from the tiles' sides and 1.62 um (six rows) from their port edges,
which leaves the wires into the ports their own tracks.

Pins
----

Horizontal pins are on M4 and vertical pins on M5, at least two tracks
apart. The counts are those of the final DEF.

======= ========================================================== ================ =====
edge    ports                                                      where            pins
======= ========================================================== ================ =====
west    ``req_t*``, ``req_tready``                                 whole edge, M4   307
east    ``res_t*``                                                 channel, M4      66
north   ``s_axil_*``, ``axil_clk``, ``axil_rst_n``                 west region, M5  114
south   ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out`` west region, M5  35
======= ========================================================== ================ =====

Placement of the logic
----------------------

No region is fenced. The register names carry their module, and the final
DEF places the registers as follows (x at the 10th percentile, the median
and the 90th percentile):

========================================== ======= ================ ======================
registers                                  count   x (um)           region
========================================== ======= ================ ======================
``u_req_in``                               1,790   2, 12, 30        west
``u_normalizer``                           3,217   5, 24, 45        west
``u_lanes``                                1,828   35, 51, 77       west
crossbar, start of the request paths       887     66, 87, 144      west, channel's end
``u_resolve``                              3,405   61, 90, 332      mostly west
``u_control``, register file and engine    1,273   209, 258, 335    channel
crossbar, end of the response paths        252     308, 315, 330    channel, by D7 and D15
``u_path_probe``                           1,280   83, 245, 362     channel
``u_result``                               566     364, 371, 377    channel, east end
========================================== ======= ================ ======================

Crossbar routing
----------------

The probe crossbar joins the twelve requesters (two for each of the six
lanes) and the insert engine to the sixteen domain tiles. A tile's request
is an AND-OR of the request registers that select it, and a requester's
result an AND-OR of the tiles' responses, so each direction is one cycle
from register to register. Placement has pulled the two directions apart.
The registers that start the requests sit in the west region beside the
lanes, and those that end the responses at the east end of the domain
field, so each direction crosses the whole field in its cycle.

``flow/top/pictures.py`` traces each domain tile's ``req_*`` pins back
through their buffers to the gates that drive them, its ``resp_*`` pins
forward to the gates that take them, and each pin's paths on to their
registers. The farthest tile is the one whose longest such path is
longest. That is D7: a request from ``req_sig[33]`` of requester 7, at
(89, 9) um in the south-east corner of the west region, runs 361 um (x plus
y) to D7's port. The nearest is D11, with no path longer than 204 um. The
two directions have opposite far ends. Requests reach farthest at the east
end of the field (D7 and D15), responses at its west end (282 um from D0's
port). The specification (section Sizes and margins) planned at most about
260 um, with the requesters at the channel's west end.

.. figure:: images/tevel_ucm_crossbar.png
   :width: 100%

   Request (above) and response (below) nets of D7 and D11 coloured by
   layer, with their repeaters, the other gates on them and the register at
   the far end of each tile's longest path, drawn by
   ``flow/top/pictures.py`` from the final DEF.

=========================== ====== ==== ==== ==== ==== ==== ==== ========= =========
nets                        wire   M2   M3   M4   M5   M6   M7   over the  repeaters
                            (um)   (%)  (%)  (%)  (%)  (%)  (%)  rows (%)
=========================== ====== ==== ==== ==== ==== ==== ==== ========= =========
D7 request, at the pins     6,173  18   4    30   5    31   12   1         35
D7 request, longest path    424    9    9    20   20   24   18   0         4
D7 response, at the pins    1,263  6    29   8    38   4    15   2         8
D11 request, at the pins    1,388  6    15   16   15   29   19   27        0
D11 response, at the pins   3,956  10   11   17   14   35   12   20        48
=========================== ====== ==== ==== ==== ==== ==== ==== ========= =========

Along the channel both directions run on the horizontal layers M4 and M6,
with M2 for short runs, and they turn into the ports and cross the channel
on M3, M5 and M7. D7's response nets mostly cross the channel, since the
registers that take them stand in the channel under D7. D7's nets keep to
the channel, while D11's reach their port partly on M6 over the south tile
row, where the tiles leave M6 and M7 free. Only the far tiles' request nets
carry repeaters at the pins (D7 35, D15 31, D6 7), while the response
nets of every tile carry some, most where they run far west of the
response registers (D0 74, D9 69). A repeater is a buffer or an inverter
that repair added, inverters coming in pairs. Every repeater on D7's and
D11's nets stands in the channel, except two on D7's and one on D11's
longest request path, which stand in the west region. The global route of this layout (run size-4) ends 2,669
tracks over its 25% derated capacity, 1,396 of them on M4 and 795 on M6,
with every gcell edge still within its real tracks (the global route
stage's log). The detailed route closes with no violation (the router's
DRC report).

The crossbar paths are timed by the layout tool's timer on the final
database and its SPEF, with the tiles' timing views and the functional
constraints, setup at SS and hold at FF, each tile's paths to its ``req_*``
pins and through its ``resp_*`` pins (``make crossbar-timing``, script
``flow/top/crossbar_timing.tcl``):

=============================== =========== =========== =========== ===========
tiles                           request     response    request     response
                                setup (ps)  setup (ps)  hold (ps)   hold (ps)
=============================== =========== =========== =========== ===========
D7, farthest                    +105.2      +440.5      +158.0      +95.9
D11, nearest                    +140.9      +232.3      +137.1      +166.3
worst of the sixteen            +105.2 (D7) +125.8 (D8) +78.4 (D8)  +95.9 (D7)
=============================== =========== =========== =========== ===========

Response setup grows toward the response registers, from +125.8 ps at D8
to +469.6 ps at D15. Flat timing of both levels (``make flat-timing``, on
the netlists and SPEF of both levels) gives +101.7 ps of setup at SS from
the top into the tiles and +132.5 ps from the tiles to the top. The block's
worst setup path lies outside the crossbar, at +57.8 ps in flat timing,
and its worst hold is +8.7 ps at FF. Sign-off's own figures are in the run
record release-1.0.

Clock tree
----------

``clk`` enters at the south edge in the west region and drives 16,397
registers, the clock gates and the twenty tiles' clock pins. The tree is
built with clock wires priced as M5, buffers of ``BUFx4`` to ``BUFx12f`` and
its skew bounded to 25 ps. Each tile's clock pin counts with the insertion
delay of its timing view (about 97 ps at SS), so the tree reaches the tiles'
pins that much earlier than the top's registers. Paths between the two
clocks are timed in one cycle of ``clk``, so ``BUFx4`` buffers at the root
of the far smaller ``axil_clk`` tree bring its registers to within 15 ps of
the mean of ``clk``'s. In this layout that tree came 138.6 ps early and took
five buffers, which left it 9.2 ps early (the clock tree stage's log).
``make clock-report-top`` gives, on the final layout's extracted wires:

=================================== =============== =============== ===============
figure (ps)                         SS              TT              FF
=================================== =============== =============== ===============
top registers, mean and spread      370, 45         274, 34         219, 30
tile registers against the top      +9.5            +9.3            +8.8
axil_clk against clk, mean          +6.4            +9.3            +9.1
port registers from their mean      -8.1 to +16.0   -6.6 to +12.9   -6.0 to +11.5
largest clock slew at a sink        51              37              29
=================================== =============== =============== ===============

The port registers stay inside the 30 ps that sign-off allows around the
mean, and the clock slew at TT under its 60 ps.

Power grid
----------

=========== ==================== ====================================================
layer       where                straps
=========== ==================== ====================================================
M1, M2      rows                 rails, 0.018 um
M5          standard cells       0.12 um pairs, 5.4 um pitch, stopped 1.08 um short
                                 of the tile rows in the channel
M5          tiles                the tiles' own straps, 0.12 um pairs, 5.4 um pitch
M6          west region          0.288 um pairs, 12.33 um pitch
M8          whole block          0.8 um pairs, 12.33 um pitch
M9          whole block          0.8 um pairs, 10.8 um pitch, the block's supply pins
=========== ==================== ====================================================

M5 joins M8 through via stacks of eight cuts, at the cells' M5 straps and at
every crossing of an M8 strap with a tile's M5 strap, 2,604 stacks in all.
Over the tile rows and the channel, M6 and M7 carry only the stacks' pads,
which leaves their tracks to the crossbar. The M6 straps end at the west
region, since in the channel the global route overfilled M6 with them in
place (run top-2). The channel's M5 straps stop short of the tile rows,
since run up to the rows they covered the M5 tracks above the ports (run
top-3).

Sign-off feeds each tile's power (6.2 mW) into the middle of its M5 straps, so the drop is mostly along the
strap to the nearest stack, in the stack and along M8 to the nearest M9 strap. The two
tile rows' middles are 147.96 um apart, twelve times the M8 pitch of
12.33 um, so an M8 pair crosses the middle of every tile, each strap 0.65 um
from where the current enters. The M6 pairs follow the same pitch, midway
between the M8 pairs, where the stacks clear them. The same grid gave
1.51% and 1.71% (12.0 mV) of drop on the layout of release-1, against the
top's share of 2%, and the run record release-1.0 gives the drop of this
layout. Run top-5 gives the grids tried before this one.

.. figure:: images/tevel_ucm_power.png
   :width: 100%

   Supply straps on M5 and M6 (above) and the M8 and M9 mesh with its via
   stacks to M5 (below), drawn by ``flow/top/pictures.py`` from the final
   DEF.

Layout flow
-----------

The layout runs with make, one script per stage in ``flow/bank`` and
``flow/top`` (targets ``floorplan-top`` to ``final-top``, ``gds-top``,
``clock-report-top`` and ``views-top``), and a stage runs again only when
the sha256 of its inputs and its command changes. Scan flops are swapped in
after the floorplan and stitched by location after global placement. Once
the clock tree is built, its stage reorders every chain so that registers
on one clock leaf follow each other, before it repairs hold, which cut the
hops between leaves from 11,234 to 2,172 (run size-4). Hold is repaired with
5 ps in hand, in the clock tree stage as at global route. Timed global
placement keeps none of the repeaters it adds while the cells are still
heaped, and the router's repair does not buffer against crosstalk (runs
size-2 and size-3). Every stage stops on a constraint that matches nothing,
an endpoint without a constraint, a misplaced block and a supply pin that no
supply net reaches (run checks-1). The run records give each stage's
figures and time, and release-1.0 the sign-off of this layout.

ECO of release 1.1
------------------

Release 1.1 keeps release 1.0's layout and adds ``DEFAULT`` with an ECO
stage (``make eco``, script ``flow/top/eco.tcl``). It places each new cell
at the mean place of the cells it connects to and legalizes it with every
start cell locked, hangs the sixteen new registers on the clock leaves of
their nearest ungated ``axil_clk`` registers and stitches them into chain 0,
repairs with new buffers and new cells only, and routes the changed nets
again with the rest of the wiring kept. The new registers (blue) sit at
the north edge of the channel beside the register file. Most of the new
gates and buffers (red) lie along the channel's north edge and at its east
end beside the result registers, and a column of them at the west end of
the north tile row (picture from run eco1-3, ``make eco-picture``):

.. image:: images/tevel_ucm_eco.png
   :alt: the ECO's added cells in red and the sixteen DEFAULT registers in blue, over release 1.0's cells in grey

No start cell moved or changed size, the router left no violation, and the
ECO's 521 cells took the worst setup path to +40.8 ps, through the new
select, from release 1.0's +57.8 ps (run eco1-3).

Crosstalk ECO
-------------

Release 1.2 keeps release 1.1's placement at both levels and adds cells
and routes for the block's crosstalk target (specification, section
Crosstalk) with an ECO stage (``make xtalk-eco``, script
``flow/xtalk_eco.tcl``, make file ``flow/xtalk.mk``), first on the tile
and then, with the tile's new views, on the top. Each level's treated nets
stand in a committed list (``eco/crosstalk/``), written by
``scripts/xtalk_nets.py`` from an analysis run, with a reason for each net
and each rule given by hand. The stage has three phases:

1. Repair, on the start database, timed with coupling: every start cell
   and every untreated net is held, a ``BUFx4`` goes after the driver of
   each net with the rule ``buffer`` (and is held itself, so that the hold
   repair cannot turn it into a delay cell), and the repair adds hold cells
   on the treated nets. New cells are legalized with every start cell
   locked. Nets whose pins changed, and nets that the repair touched, lose
   their wires.
2. Route, in a scratch session read from the repaired DEF: every net but
   the changed ones, and but the signal nets whose wires on M1 to M3 cross
   a new cell (widened by 0.2 um, so that its pins can be reached), becomes
   a special net with its wires as special wiring, which the router keeps
   as it is. Clock nets are never released. The treated nets are routed
   first, with the spacing rule (three times each layer's spacing) where
   the list gives one.
3. Finish, from the repaired DEF with the routed nets spliced in
   (``scripts/splice_nets.py``): fill, supply connection, checks, and the
   database, netlist and parasitics.

``scripts/def_net_diff.py --clocks-held``, which ``make signoff`` runs on
each level's final DEF against release 1.1's, fails when a clock net's
wiring changed. In the tile the ECO added 70 buffers and 76 hold cells,
with 146 new nets, and changed the wiring of 461 of the tile's nets, none
of its 20 clock nets (sign-off counts 607 nets rerouted; run eco2-3). In
the top it added 13 hold cells and nets and changed the wiring of 111
nets, none of its 1,615 clock nets, 16 of them among the 6,517 that reach
the crossbar's registers (sign-off counts 124; run eco2-4). No start cell moved or changed size,
and sign-off's frozen check of both levels passed with no exception.
