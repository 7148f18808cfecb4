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

Crosstalk of release 1.2 by path class
--------------------------------------

Release 1.2 misses the block's crosstalk target (specification, section
Crosstalk) at 2,809 ends in function at SS, down to -403.8 ps (run
xtalk-3). ``scripts/xtalk_causes.py`` (``make xtalk-causes``) sorts the
missing ends of that analysis into classes, each end in the first class of the
table that fits, and measures the nets of 5 fF or more on each end's worst
path. It then times the three worst setup paths of each class at SS with
and without coupling, on the same extraction and with the router's coupling
model, and lists the couplings of every net on them. Every figure is an
estimate of that model.

======================================= ==== ====== ============ ======= =======
class                                   ends worst  nets of 5 fF coupled weak
                                             (ps)   or more      share   drivers
======================================= ==== ====== ============ ======= =======
crossbar request into the domain tiles  714  -219.0 4.7          71%     66%
crossbar request into the path tiles    171  -247.2 5.0          73%     63%
crossbar response out of the tiles      301  -264.8 4.4          74%     70%
register file and AXI4-Lite ports       147  -403.8 9.4          76%     60%
request port                            12   -130.5 2.0          66%     62%
result register D                       16   -64.1  2.0          69%     47%
scan ports                              4    -117.9 4.0          68%     69%
west region registers                   375  -179.5 5.6          73%     47%
``u_control`` (engine)                  453  -180.7 3.4          72%     51%
``u_probe_xbar`` (requesters, arbiters) 309  -214.3 6.9          71%     35%
``u_path_probe``                        236  -202.2 3.3          69%     56%
clock gate enables                      71   -100.0 6.2          71%     30%
======================================= ==== ====== ============ ======= =======

The nets column is the mean count per path, and a weak driver is a cell of
drive x2 or less. The ports' driving cell (``BUFx2``) counts as weak, and so
do the tile's outputs, since every one of the tile's 93 output ports is
driven by a ``BUFx2`` (66) or an ``HB1xp67`` (27) in the tile's final DEF.

The worst path of each class, its delay from the start pin without
coupling, and what coupling adds, split between cell arcs and wire arcs:

===================================== ============================== ========= ========= ============
class                                 worst end                      path (ps) delta     delta in
                                                                     cells +   (ps)      cells
                                                                     wires
===================================== ============================== ========= ========= ============
crossbar request, domain tiles        ``u_bank_d9/req_op[0]``        634 + 58  338       97%
crossbar request, path tiles          ``u_bank_p1/req_sig[37]``      555 + 59  418       97%
crossbar response out of the tiles    ``tile_rb_used[1]`` register   826 + 60  353       94%
register file and AXI4-Lite ports     ``s_axil_rdata[25]`` register  807 + 120 556       88%
west region registers                 ``u_resolve.held_category``    704 + 70  292       93%
request port                          ``u_req_in.pin_user[9]``       207 + 32  139       91%
result register D                     ``u_result.res_tdata[17]``     845 + 39  105       88%
scan ports                            ``scan_out[0]``                348 + 39  256       99%
===================================== ============================== ========= ========= ============

On each of these paths the net that coupling slows most:

========================= ================ ========== ======================== ======= ===============================
class                     driver           delta (ps) wire (um)                coupled largest aggressors (fF, layer)
========================= ================ ========== ======================== ======= ===============================
request, domain tiles     ``INVx1``        108        41 (M4 17, M6 23)        87%     2.48 M6, 2.45 M6, 0.73 M4
request, path tiles       ``INVx2``        89         96 (M6 48, M7 23, M5 16) 64%     1.10 M6, 1.00 M6, 0.61 M6
response out of the tiles tile's ``BUFx2`` 105        63 (M6 24, M4 20, M2 12) 79%     1.25 M6, 1.25 M6, 0.79 M4
register file, read       ``INVx1``        58         40 (M4 22, M2 16)        82%     1.24 M4, 0.59 M4, 0.53 M4
register file, write      ``BUFx3``        72         135 (M6 77, M7 41)       79%     1.24 M6, 0.93 M6, 0.85 M6
west region registers     ``BUFx2``        90         74 (M2 46, M4 12, M3 10) 68%     1.21 M2, 0.94 M2, 0.60 M2
request port              ``BUFx2``        104        111 (M4 61, M6 41)       75%     1.62 M4, 1.11 M4, 0.73 M6
result register D         ``OA332x2``      33         82 (M6 69, M7 10)        64%     1.00 M6, 0.95 crossing, 0.68 M6
scan ports                ``INVx1``        71         60 (M5 44, M3 12)        79%     1.56 M5, 1.15 M5, 0.66 M5
========================= ================ ========== ======================== ======= ===============================

The write row is the register file's worst write path (``data[6]``,
-305.2 ps), through ``net76119``. Its ends have the largest coupling delta
in the block, 624 ps at the ``data`` registers in the same analysis.

The cause is the same in every class. The wires themselves take 4 to 13%
of each path, and 88 to 99% of the coupling delta lands in the cell arcs,
because the model loads each driver with the coupled capacitance counted
twice. The drivers are small. The crossbar's requests run through chains
of ``INVx1`` and ``INVx2`` pairs that the timing repair added. On the worst
domain path an ``INVx1``, ``INVx2``, ``INVx1``, ``INVx2`` and ``INVx4``
follow each other, each driving 11 to 29 fF. The responses and the
read-back start on the tile's ``BUFx2`` and ``HB1xp67`` outputs, whose
delay to the port grows from 266 to 369 ps, and the request port's wire
hangs on a ``BUFx2`` for 111 um. Each victim shares its coupled
capacitance among 30 to 175 neighbours, and the largest takes only 5 to
28% of it, so spacing one neighbour away cuts little, as run eco2-2 found
in the tile. The result register's paths are long instead (17 cells, 885
ps), and coupling adds about 6 ps to each stage. Stronger drivers with
repeaters along the buses, and room in the channel for them, are what the
misses ask for. The next two sections size both.

Track budget
------------

West-east trunks run on M4 and M6 in the channel and on M6 alone over a
tile row, while M7 serves crossings. The tracks below come from the
technology LEF's pitches and the final DEF of release 1.2
(``scripts/track_budget.py``, ``make track-budget``). A track is free at a
supply column when no supply shape lies within its spacing there. The
cells' M5 straps in the channel come down to the rails through via pads on
M4 at every rail of their own supply (0.54 um apart), which take 208 M4
tracks at each strap. The via stacks from M5 to M8 put a 0.6 um pad on M6
under every M8 strap they meet, which takes 55 M6 tracks at a channel
column and 75 to 77 over a row. VDD and VSS columns block different tracks,
so fewer tracks are free along the whole length than at any one column.

============ ===== ====== ====== ================= ================
region       layer pitch  tracks free at a supply  free along the
                   (um)          column            whole length
============ ===== ====== ====== ================= ================
channel      M4    0.048  1,237  1,027             844
channel      M6    0.064  928    873               818
channel      both                1,900             1,662
north row    M6    0.064  1,384  1,309             1,235
south row    M6    0.064  1,384  1,307             1,230
============ ===== ====== ====== ================= ================

The specification (section Sizes and margins) counts 2,165 tracks across
the channel and 1,383 over each row. The channel has 1,900 at a supply
column, since the rail pads and two tracks beside the tiles' M4
obstruction take 210 of M4's, and the stacks take 55 of M6's. A row has
1,384 tracks, of which 1,307 to 1,309 are free at a stack column.

The wires that cross a vertical cut in each region, by class, on M4 and M6
and, in parentheses, on M2. A class holds the nets in the combinational
cone of its tile ports, and the remaining nets are sorted by the registers
that start them:

============================= ============ ============ ============ ============
class                         x = 150 um   x = 200 um   x = 250 um   x = 300 um
============================= ============ ============ ============ ============
requests, domain tiles        682 (384)    380 (134)    201 (51)     45 (12)
path probe keys               98 (36)      165 (40)     136 (85)     174 (33)
engine write data             73 (30)      66 (31)      83 (38)      57 (37)
responses                     34 (18)      56 (36)      136 (64)     261 (247)
engine read-back              126 (23)     177 (53)     182 (96)     125 (18)
register file                 37 (23)      93 (38)      135 (101)    50 (17)
``u_resolve``                 259 (66)     285 (128)    62 (5)       100 (7)
``u_probe_xbar``              91 (29)      75 (32)      70 (37)      217 (107)
all other nets                222 (105)    216 (151)    288 (149)    297 (54)
channel, all                  1,622 (714)  1,513 (643)  1,293 (626)  1,326 (532)
north row, all (M6)           298          176          112          68
south row, all (M6)           107          104          107          47
============================= ============ ============ ============ ============

The nominal bus widths (16 domain tiles of 56 request and 23 response bits,
133 engine bits at each of the 20 tiles) overstate what crosses a cut.
Requests fan out to their tiles along the way, the engine's write data is
shared, and the read-back is selected on its way to the engine, so the
engine's two buses take 180 to 270 tracks of M4 and M6 at a cut instead of
2,660. The requests fill the west end and the responses the east end,
where their registers stand.

The global route derates every layer by 25%, which leaves 1,425 of the
channel's 1,900 tracks and 980 of each row's. In the channel's west half
the trunks on M4 and M6 alone exceed that, by 197 tracks at x = 150 um and
88 at x = 200 um, and another 643 to 714 wires run on M2 among the cells'
pins. The global route of release 1.0 ended 2,447 of its 2,669 tracks of
overflow on horizontal edges in the channel, 2,409 of them between
x = 100 and 250 um (the global route stage's congestion report).

A spacing rule that keeps the next track free takes two tracks for each
wire. The share of each class that could take it within the derated
capacity, if the spare tracks at the cut went to that class alone:

============================= ======== ======== ======== ======== ==========
class                         x = 150  x = 200  x = 250  x = 300  over a row
============================= ======== ======== ======== ======== ==========
spare tracks, channel         -197     -88      132      99
requests, domain tiles        0        0        66%      100%     100%
path probe keys               0        0        97%      57%      100%
engine write data             0        0        100%     100%     100%
responses                     0        0        97%      38%      100%
engine read-back              0        0        73%      79%      100%
register file                 0        0        98%      100%     100%
============================= ======== ======== ======== ======== ==========

In the channel's west half no class can take the rule until trunks move
out of it. The rows carry 47 to 298 wires each against 980 derated tracks,
so they have 683 to 933 spare tracks apiece. Together they could take 780
to 920 ruled trunks at each cut, more than any one class runs on M4 and M6
in the channel, but only as far as a trunk may run without a repeater
(next section).

Repeater pitch
--------------

The specification (section Sizes and margins) places a ``BUFx8`` every 50
to 65 um of M6, at 37 to 42 ps a stage. ``scripts/repeater_pitch.py``
(``make repeater-pitch``) times a long chain of equal stages: a ``BUFx8``
(LVT, SS) from the kit's tables driving M6 at the platform's 11.86 ohm and
0.176 fF per um into the next buffer, with the wire's Elmore delay, the
slew that each stage hands to the next and the 5% derate. The buffer sees
the wire's whole capacitance, which makes it 2 to 3 ps slower than the
specification's figure (39.4 to 44.4 ps a stage).

A coupled share k of the capacitance, with the neighbours switching the
other way (a factor of 2 on the coupled part), gives an effective
capacitance of c (1 + k). The long buses couple 70 to 85%:

============= ========= ============= ============ ============= ========= ===========
coupled share fF per um stage at 50 / ps per um at fastest pitch ps per um 50 to 65 um
                        65 um (ps)    50 / 65 um   and within 5% there     scaled by
                                                   (um)                    sqrt(c/c')
============= ========= ============= ============ ============= ========= ===========
0             0.176     39.4 / 44.4   0.79 / 0.68  175 (105-250) 0.55      50 to 65
70%           0.299     48.0 / 56.2   0.96 / 0.87  135 (85-204)  0.76      38 to 50
85%           0.326     49.9 / 58.6   1.00 / 0.90  130 (82-198)  0.81      37 to 48
============= ========= ============= ============ ============= ========= ===========

The optimal pitch scales with 1/sqrt(1 + k), from 175 um to 130 to 135 um.
The specification's 50 to 65 um lies well below the ``BUFx8``'s optimum,
where the buffer's own 30 ps dominates each stage, so scaling it down to
37 to 50 um makes a route slower (42 to 49 ps a stage, 0.96 to 1.16 ps per
um). With coupling, the specification's 260 um route takes 225 to 259 ps at
its pitch and about 200 to 210 ps at the fastest pitch, against the 190 ps
it planned. The failing paths of the first section drive the same lengths
from ``INVx1`` to ``BUFx3`` cells, at 120 to 210 ps a stage with coupling.

No cell can stand over a tile row, so a trunk there is one stage from where
it leaves the channel or the west region to where it comes back, including
its M7 legs. The longest such runs in release 1.2 are two-pin nets of
release 1.1's ECO over the north row, 180 to 206 um each. One of them,
``net81498``, runs 158 um of M6 and 43 um of M7 from a ``BUFx12f`` in the
channel at x = 255 um to an ``OR3x2`` in the west region. A ``BUFx8``
drives 200 um at 70 to 85% coupling in 131 to 140 ps, with a 182 to 198 ps
slew at the far end. A trunk along a whole row, 280.8 um from the west
region to the east edge before its M7 legs, takes 201 to 216 ps and
reaches 335 to 364 ps of slew, over the library's 320 ps. A trunk over a
row should therefore stay within about 200 um between repeater sites, M7
legs included, so its run along the row can be 200 um less twice its depth
into the row. These figures are estimates of a first-order model.

Release 2.0 layout
------------------

Release 2.0 lays the top out again from release 1.1's function, in release
1.2's outline, tiles, supply grid and pins (``make layout-top2``, scripts
in ``flow/top2/``). The pins are placed from ``flow/top2/pins.tcl``, which
``scripts/pin_places.py`` writes from release 1.2's final top, and
``make check-top2-pins`` shows that the two agree. The tiles keep their
places. The release keeps every design rule of the track budget and the
repeater pitch above, and mends the small drivers that the first section
of this part blames.

**Regions.** Three units have a placement region, each holding their
registers (``flow/top2/regions.tcl``):

================= ================================================ =========================== =========
region            registers                                        place (um)                  registers
================= ================================================ =========================== =========
register file     ``u_control.u_regs`` and its reset synchronizer  x 62.1-98.1, y 203.6-237.6  357
path probe        order and result registers of ``u_path_probe``   x 312.7-378.9, y 93.6-145.0 802
request port      ``u_req_in.pin_user``                            x 0.4-12.4, y 84.6-96.6     16
================= ================================================ =========================== =========

The register file stands under the AXI4-Lite pins (x = 80.4 to 97.9 um on
the north edge), so its read path no longer crosses the channel: in
release 1.2 it stood at x = 240 to 277 um and its read data ran 68 to
181 um of M6 to the pins. The path probe's order and result registers
stand between the path tiles. Its key registers stay beside the hash that
feeds them, since ending the hash's carry chain 250 um further east cost
that path 105 ps with coupling (run layout2-2). The request port's user
bits are captured beside their pins, so the hold padding there drives no
long wire, and the port holds +19.6 ps with coupling at FF, where release
1.2 missed by 3.8 ps at five of them (run xtalk-5).

**Crossbar.** Placement splits each requester's registers by direction:
the request registers load from the queues beside the lanes in the west
region, and the response registers feed the engine and the resolver at the
channel's east end. The longest request path runs 366 um to D7 and the
longest response path 222 um from D8 (``make top2-pictures``). Two regions
that keep both directions together were tried. In the middle of the
domain field, where the farthest tile is nearest, the global route ended
77,608 tracks over its capacity (run layout2-1); at the channel's west
end, as the specification plans, 18,916 tracks and -170.0 ps with
coupling (run layout2-4). Either region pulls the requesters' other buses
through the channel's west half, which the track budget shows full. The
crossbar's registers are therefore left to placement, and the repairs
below close the crossbar with coupling: +21.8 ps into the domain tiles,
+68.1 ps into the path tiles and +37.1 ps out of the tiles (run xtalk-5).

.. figure:: images/tevel_ucm_2_crossbar.png
   :width: 100%

   Request (above) and response (below) nets of D7 and D10 by layer, with
   their repeaters, drawn by ``flow/top/pictures.py`` from release 2.0's
   final DEF.

.. figure:: images/tevel_ucm_2_units.png
   :width: 100%

   The requesters' queues, request and response registers, and the
   registers of the three regions, over the other cells in grey.

**Wiring.** No class of trunk takes a spacing rule. In the channel's west
half the derated tracks are already short (track budget above), and a
victim shares its coupling among 30 to 175 neighbours, so spacing one
neighbour cuts little. Long nets keep the router's layers, and the global
route's repair may give a late long net a rule that keeps the next tracks
free where tracks are left. In this layout it gave the rule to no net.
Route guides over the tile rows were not used.

**Repeaters.** ``repair_design`` limits every net to 130 um between
repeaters, the fastest ``BUFx8`` pitch on coupled M6. Slew repair already
splits most long nets more often, and the limit added 3 repeaters.

**Repair with coupling.** The crosstalk target is met by mending drivers
and adding repeaters where coupling makes an end miss, under the router's
coupling model:

- at global route, setup and hold repair with the coupling estimate, then
  hold without it (run layout2-2);
- after detailed routing, three repair stages on the extracted layout,
  each routing its own changes: with coupling at SS alone, as in function,
  keeping 5 ps in hand; without coupling at SS and FF, for sign-off's
  setup margin of 50 ps and a hold margin of 10 ps; and with coupling
  again (runs layout2-3 and layout2-6).

Release 1.0's flow turned the router's crosstalk cures off after run
size-2, where they buffered every net into and over a tile at global
route, about 24,900 buffers, for no limit that the block has. The cures
stay off. The repairs here only time with the coupling model, so they
change only the paths that miss the target with it. The passes with
coupling run with the SS views alone, since with SS and FF loaded together
the ports' virtual clock takes a latency between the corners and output
ports read 16 ps better than sign-off reads them (run layout2-6). The
repairs after routing added 852 cells, 248 of them with coupling (run
layout2-7).
