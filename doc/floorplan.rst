tevel-ucm floorplan
===================

tevel-ucm is laid out along its data flow, west to east, around its twenty
bank tiles. The tiles stand in two rows of ten with their ports facing a
central channel. Requests enter at the west edge into the west region, where
the capture flops, the normalizer and the lanes sit. The requesters, the
crossbar and the result logic fill the channel, and results leave at the
east end of the channel. The outline below is frozen. ``flow/outline.py``
computed it from the synthesized areas of synth-2 and wrote its sizes to
``flow/top/outline.tcl``, which the floorplan reads.

::

                north: s_axil_*, axil_clk, axil_rst_n (x < 98.1)
     +-----------+----------------------------------------+-------------+
     |           | D0   D1   D2   D3   D4   D5   D6   D7  | P0    P1    |  y 149.04
     |  west     |  (R0, ports on the south edge)         |             |  to 237.60
     |  region   +----------------------------------------+-------------+
 req |  req_in,  |            central channel             |  result,    | res
 --> |  normal-  |  requesters, arbiters, resolve, engine |  path probe | -->
     |  izer,    |                                        |             |  y 89.64
     |  lanes    +----------------------------------------+-------------+  to 149.04
     |           | D8   D9   D10  D11  D12  D13  D14  D15 | P2    P3    |
     |           |  (MX, ports on the north edge)         |             |  y 1.08
     +-----------+----------------------------------------+-------------+  to 89.64
       x 0.43      x 98.06                     x 322.70         x 378.86
                south: clk, rst_n, scan_en, scan_in, scan_out (x < 98.1)

Outline
-------

The core holds the standard cells of both levels and the twenty SRAMs at a
starting utilization of 48%, with a side ratio of 1.6:1. The cell areas are
those that synthesis reports for the netlists of synth-2, before scan, taps
and repair.

============================================ ===========
item                                         area (um2)
============================================ ===========
cells of the top                             11,512.7
cells of the tiles, 20 x 167.8               3,356.0
SRAMs, 20 x 16.72 x 84.0 um                  28,089.6
total                                        42,958.3
core, total / 0.48                           89,497
============================================ ===========

A core of 89,497 um2 at 1.6:1 is 378.4 um wide and 236.5 um high. The
height is two tile rows and the channel, and the width is the west region
and ten tiles, so the channel takes 236.5 - 2 x 88.56 = 59.4 um and the west
region 378.4 - 10 x 28.08 = 97.6 um. The channel is rounded to the row pitch
(59.40 um, 220 rows) and the west region to 0.432 um, which is on both the
site width (0.054 um) and the M5 pitch (0.048 um), so that every tile starts
on an M5 track (97.632 um). The die adds 0.432 um at the sides and 1.08 um at
the top and bottom for the pins.

=========== ======================= ===========
outline     size (um)               area (um2)
=========== ======================= ===========
core        378.432 x 236.52        89,507 (48.0%, 1.600:1)
die         379.296 x 238.68        90,530
=========== ======================= ===========

The first estimate of 6,500 um2 of cells gave 340 x 212 um. With
six lanes and clock gating the top has 75,085 cells and 16,740 registers, so
the outline is 38 um wider and 24 um higher than planned. Each 1,000 um2 of
cells adds about 2,080 um2 of core, 4.2 um of width and 2.6 um of height.

Bank tile
---------

The tile is 28.08 x 88.56 um. Its SRAM (16.72 x 84.0 um) blocks M1 to M4 over
its whole area and has all its pins on its west edge on M4, read data in the
southern 37 um, write data above it and address and controls at the north
end. The SRAM stands at the east edge, at (11.136, 4.272) in R0, so that its
read data pins are next to the ports and its M4 pins lie on the M4 tracks
(its origin is on the 0.048 um pitch). The logic takes a strip along the
SRAM's pin edge and a band of 12 rows under the SRAM, along the ports:

==================================== =========================================
part                                 size
==================================== =========================================
strip beside the SRAM                x 0.216 to 10.056 um, 9.84 um of rows
gap between the strip and the pins   1.08 um, free of cells for the pin wires
band under the SRAM                  y 0.27 to 3.51 um, full width
margin to the tile edge              0.216 um at the sides, 0.27 um at the ends
==================================== =========================================

.. figure:: images/ucm_bank_routed.png
   :width: 120px

   The routed tile of run bank-1, rebuilt unchanged in release-1, with the
   SRAM's outline at the east and the logic strip at the west.

The width is 0.216 + 9.84 + 1.08 + 16.72 + 0.224 = 28.08 um, and the height
84.0 + 4.272 + 0.288 = 88.56 um. The gap was 0.54 um at first, and the global
route then filled the gcells beside the read and write data pins to 104% of
what the detailed router can use. With 1.08 um the worst gcell is at 102%, in
the corner where the read data pins meet the band.

The tile routes signals on M2 to M5. About 250 signals run along the strip
(read data to the compare and the row register, the row register to the
write data, the request registers to the address pins), and M3 and M5 give
about 500 vertical tracks across the strip and its gap, with M5 also free
over the SRAM. At
global routing the tile uses 15% of its tracks (M3 27%, M5 12%) and has no
overflow. Global placement aims at 50% density, which spreads the logic
along the SRAM's pins. At 70% it gathers at the ports, and the worst path
between registers has 147 ps of slack instead of 197 ps.

All 217 ports are on M5 along the south edge, which faces the channel. The
tile draws nothing above M5. Its abstract blocks M1 to M5 over the whole
tile and leaves M6 and M7 to the top.

The rows beside the SRAM are 9.84 um long, too short for the tap command's
own spacing, which would leave them without taps. Every row piece gets a tap
at its west end and then one every 25 um, 338 in all.

The supply pins are M5 straps over the whole tile, 0.12 um wide in pairs
5.4 um apart, which also cross the SRAM's own M4 straps. The cells' M1 and M2
rails join the straps by via stacks. An estimate with the typical view, the
SRAM at 3 mW on top of its Liberty power and 7.1 mW for the tile gave 0.43%
of drop, against the tile's 1%. Sign-off measures 0.37% (run bank-1).

Bank placement
--------------

The tiles are placed by name, in two rows of ten. Domain tiles take the west
eight places of each row and path tiles the east two. The north row is in R0
with its ports on the south edge; the south row is mirrored about the x axis
(MX), so its ports are on the north edge. Tile ``i`` of a row starts at
x = 98.064 + 28.08 i um.

=========== =========================== ============ ===========
row         tiles, west to east         y (um)       orientation
=========== =========================== ============ ===========
north       D0 to D7, P0, P1            149.04       R0
south       D8 to D15, P2, P3           1.08         MX
=========== =========================== ============ ===========

The tiles abut each other and the core's north and south edges, so the
standard cells can only be placed in the west region and the channel, and no
further blockage is needed. The rows stop 0.54 um from the tiles' sides and
1.62 um (six rows) from their port edges, which leaves the wires into the
ports their own tracks.

Crossbar routing
----------------

The crossbar joins the twelve requesters with the twenty tiles' ports on the
channel's edges. Along the channel it runs on M4 and M6 (1,237 and 928
tracks across its 59.4 um), and from there into each tile's M5 pins. Over
the tile rows M6 and M7 are free but for the via stacks to the tiles' supply
straps, which take about 5% of the M7 tracks and 3% of the M6 tracks over a
tile. Repeaters stand only in the channel.

Placement puts the requesters' registers at about x = 120 to 135 um, at the west
end of the channel next to the lanes and ``ucm_resolve``, which they exchange
wider buses with than with any one tile. The drivers of each tile's request
pins lie within 50 um of its ports. A trial that fenced the requesters into
the channel around the domain field's centre made both worse: the worst
setup path went from -223 to -1,370 ps before repair, and the global route
overfilled 22% of the die.

The request and response buses of all twenty tiles, the engine's write data
and read-back buses and the path probe's keys all cross the channel's west
half, about 2,500 nets across x = 170 um. On an earlier six-lane netlist
and at a placement density of 0.6, the global route filled that half past its derated capacity by 5,700 tracks,
while the router's own layers over the tile rows stayed mostly empty. Three
changes, each judged at global route on that netlist, brought that down:

=================================================== ======================
change                                              tracks over the derated
                                                    capacity
=================================================== ======================
placement density 0.6, as before                    5,700
density 0.4 and a site of room beside every cell    3,000
no M6 straps in the channel                         2,600
no spaced rule on the clock tree                    2,000
=================================================== ======================

The remaining overflow lies in the channel's west half, at 5 to 11% over
the capacity that the global router keeps after its 25% derate, and no gcell
edge is short of real tracks. The router's estimate puts 0.3% of the die
above what the detailed router can fill (1.9% after repair adds its hold
buffers), and the detailed route closes with no violation.

The router reaches each tile port on M5 from the channel. With the channel's
M5 supply straps running up to the tile rows, about ten ports of every tile
lay under a strap, and the router reached them from M6 with pads too close
to their neighbours' (89 violations of the M6 end-of-line rules along the
south row). The straps now stop 1.08 um short of the tile rows, inside the
rows' keep-out, and the route is clean.

Clock tree
----------

``clk`` enters at the south edge in the west region and drives 16,397
registers, 905 clock gates and the twenty tiles' clock pins. The tree is
built with clock wires priced as M5, buffers of ``BUFx4`` to ``BUFx12f`` and
its skew bounded to 25 ps. Each tile's clock pin counts with the insertion
delay of its timing view (``max_clock_tree_path``, about 95 ps at SS), so the
tree reaches the tiles' pins that much earlier than the top's registers. The
register file's tree on ``axil_clk`` is far smaller and comes out 90 to
140 ps early, depending on the placement. Paths between the two clocks are
timed in one cycle of ``clk``, so ``BUFx4`` buffers at the root of
``axil_clk``, about 25 ps each, bring its registers to the mean of
``clk``'s within 15 ps. The tree of run top-5 came 92.5 ps early and took
four.

``flow/top/clock_report.tcl`` reports the late arrivals at both levels, each
tile's registers by its pin's arrival and its view's tree delay. After
routing, on extracted wires (run top-5):

================================== ======= ======= =======
figure (ps)                        SS      TT      FF
================================== ======= ======= =======
top registers, mean                355     269     221
top registers, spread              54      33      24
tile registers against the top     +6      +4      +3
axil_clk against clk, mean         +10     +8      +5
port registers from their mean     -20 to  -12 to  -8 to
                                   +19     +11     +8
largest clock slew at a register   46      33      29
================================== ======= ======= =======

The port registers stay inside the 30 ps that sign-off allows around the
mean, and the clock slew at TT under its 60 ps. The report stops on a
database whose clock port still drives registers (no tree) and on a tile
view without tree delays; both were seen on the placed database and on a
copy of the view with those tables taken out.

Power grid
----------

=========== ==================== ====================================================
layer       where                straps
=========== ==================== ====================================================
M1, M2      rows                 rails, 0.018 um
M5          standard cells       0.12 um pairs, 5.4 um pitch, stopped 1.08 um short
                                 of the tile rows in the channel
M6          west region          0.288 um pairs, 12.33 um pitch
M8          whole block          0.8 um pairs, 12.33 um pitch
M9          whole block          0.8 um pairs, 10.8 um pitch, the block's supply pins
=========== ==================== ====================================================

M5 joins M8 through via stacks of eight cuts, at the cells' M5 straps and at
every crossing of an M8 strap with a tile's M5 strap. The stacks use a cut
pitch of 0.078 um and M8 to M9 0.114 um, as the kit's spacing rules need.
M6 and M7 carry only the stacks' pads over the tile rows and the channel,
which leaves their tracks to the crossbar.

Most of the block's power is in the tiles (6.2 mW each of 146 mW on the
workload), and sign-off feeds each tile's power into the middle of its M5
straps, which are 0.12 um wide. The drop then comes from the strap between
that point and the nearest stack, the stack itself and the M8 run to the
nearest M9 strap. The two tile rows' middles are 147.96 um apart, twelve
times the M8 pitch of 12.33 um, so one pitch puts an M8 pair across the
middle of every tile, each strap 0.65 um from where the current enters. The
M6 pairs of the west region follow the same pitch, midway between the M8
pairs, where the stacks clear them.

===================================================== ========= =========
grid                                                  VDD drop  VSS drop
===================================================== ========= =========
M8 every 10.8 um, M9 every 21.6 um, four-cut stacks   3.77%     3.52%
M8 every 12.33 um across the tiles, eight-cut stacks  1.93%
and M9 every 10.8 um                                  1.51%     1.71%
===================================================== ========= =========

The first row is sign-off's own figure (top-signoff-1). The others are
estimates from a private copy of sign-off's drop step, which is not part of
the project and has been deleted (run record top-5). On the routed top with
the present grid, sign-off's own ir check measures
146.3 mW on the workload and a worst drop of 1.71% (12.0 mV), against the
top's share of 2%.

Pins
----

======= ================================================== ==================
edge    ports                                              where
======= ================================================== ==================
west    ``req_t*``, ``req_tready``                         whole edge, M4
east    ``res_t*``                                         channel, M4
north   ``s_axil_*``, ``axil_clk``, ``axil_rst_n``         west region, M5
south   ``clk``, ``rst_n``, ``scan_en``, ``scan_in``,      west region, M5
        ``scan_out``
======= ================================================== ==================

Scan chains
-----------

Every register but the eight synchronizer stages is swapped for its scan
twin after the floorplan (``DFFHQNxN`` to ``SDFHxN``) and stitched by
location after global placement. ``SDFHx1`` has only QN, so each register
inverts the shifted data. The test enable of every clock gate is on
``scan_en``. The tile has one chain of 388 registers. The top has sixteen:
chain 0 holds the 339 registers on ``axil_clk`` (``scan_in[0]``,
``scan_out[0]``), and chains 1 to 15 the registers on ``clk``. The tiles'
chains are dealt out in turn over chains 1 to 15, so chains 1 to 5 carry two
tiles and the others one, and the top's registers fill each chain to 1,610 or 1,611.

Flow
----

The flow runs from the synthesized netlists with make. Each stage reads the
previous stage's database and writes its own, with a DEF and a netlist, and
has a stamp with the sha256 of its inputs and its command, so it runs again
only when those change. The top's stages run on 8 threads and the tile's on
4. The times below are from one run and vary with the machine's load.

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
``views-top``                the block's timing views, abstract and resolved    50
                             constraints, a session each
============================ ================================================= ==========

The flow has no ECO stage. Both routed databases meet every sign-off check
as they come out of the final stage (run release-1), so nothing is changed on
them after routing.

``make ci-flow`` builds the tile's views and the top through global
placement, and ``CI_NETLIST`` names the last netlist of that flow. Every
stage stops on a constraint that matches nothing, an endpoint without a
constraint, a block that is off the manufacturing grid, outside the core or
on another block, and a supply pin that no supply net reaches. Each of
these checks was seen to stop a stage on a bad input: a constraint file with
an extra port name, one without the output delays of ``resp_*``, a tile moved
onto its neighbour and one moved out of the core, and a register with its
VSS pin taken off its net. Once the tree is built the AXI4-Lite protection
inputs, which nothing reads, stand as endpoints of their own, and the check
passes them alone.

Results
-------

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
wire is 1.61 m, and the router found no antenna violation (the kit has no
antenna rules). The SRAM's figures rest on its typical-only view and are
estimates.

The figures above are those of run top-5 (commit d57e268). The whole
sign-off run release-1, made by ``make signoff`` from a clean checkout of
commit 1326b5f, rebuilt exactly this layout and signed off both levels
(SIGNOFF PASS), with +51 ps of setup slack at SS, +9 ps of hold slack at FF,
a drop of 1.71% at the top and the port registers within 19.7 ps of their
mean. The run records top-2 to top-5 and release-1 give the figures of each
run.
