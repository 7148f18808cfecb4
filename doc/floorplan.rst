tevel-ucm floorplan
===================

tevel-ucm is laid out along its data flow, west to east, around its twenty
bank tiles. The tiles stand in two rows of ten with their ports facing a
central channel. Requests enter at the west edge into the west region, where
the capture flops, the normalizer and the lanes sit. The requesters, the
crossbar and the result logic fill the channel, and results leave at the
east end of the channel. Every size below comes from the trial synthesis of
both levels and is recomputed by ``flow/outline.py`` whenever the cell areas
change, until the outline is frozen.

::

                north: s_axil_*, axil_clk, axil_rst_n (x < 113.2)
     +-----------+----------------------------------------+-------------+
     |           | D0   D1   D2   D3   D4   D5   D6   D7  | P0    P1    |  y 158.49
     |  west     |  (R0, ports on the south edge)         |             |  to 247.05
     |  region   +----------------------------------------+-------------+
 req |  req_in,  |            central channel             |  result,    | res
 --> |  normal-  |  requesters, arbiters, resolve, engine |  path probe | -->
     |  izer,    |                                        |             |  y 89.64
     |  lanes    +----------------------------------------+-------------+  to 158.49
     |           | D8   D9   D10  D11  D12  D13  D14  D15 | P2    P3    |
     |           |  (MX, ports on the north edge)         |             |  y 1.08
     +-----------+----------------------------------------+-------------+  to 89.64
       x 0.43      x 113.18                    x 337.82         x 393.98
                south: clk, rst_n, scan_en, scan_in, scan_out (x < 113.2)

Outline
-------

The core holds the standard cells of both levels and the twenty SRAMs at a
starting utilization of 48%, with a side ratio of 1.6:1. The cell areas are
those that synthesis reports for its netlists, before scan, taps and repair.

============================================ ===========
item                                         area (um2)
============================================ ===========
cells of the top                             15,067.8
cells of the tiles, 20 x 167.8               3,356.0
SRAMs, 20 x 16.72 x 84.0 um                  28,089.6
total                                        46,513.4
core, total / 0.48                           96,903
============================================ ===========

A core of 96,903 um2 at 1.6:1 is 393.8 um wide and 246.1 um high. The
height is two tile rows and the channel, and the width is the west region
and ten tiles, so the channel takes 246.1 - 2 x 88.56 = 69.0 um and the west
region 393.8 - 10 x 28.08 = 113.0 um. The channel is rounded to the row
pitch (68.85 um, 255 rows) and the west region to 0.432 um, which is on both
the site width (0.054 um) and the M5 pitch (0.048 um), so that every tile
starts on an M5 track (112.752 um). The core is then 393.552 x 245.97 um
(96,802 um2, 48.1%, 1.600:1). The die adds 0.432 um at the sides and
1.08 um at the top and bottom for the pins, 394.416 x 248.13 um.

The specification's estimate of 6,500 um2 of cells gave 340 x 212 um. The
trial top has 107,421 cells and 18,568 registers against the 31,000 cells
planned, so the outline grew by 54 um in width and 34 um in height. Each
further 1,000 um2 of cells adds about 2,080 um2 of core, 4.2 um of width and
2.6 um of height.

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
of drop, against the tile's 1%.

Bank placement
--------------

The tiles are placed by name, in two rows of ten. Domain tiles take the west
eight places of each row and path tiles the east two. The north row is in R0
with its ports on the south edge; the south row is mirrored about the x axis
(MX), so its ports are on the north edge. Tile ``i`` of a row starts at
x = 113.184 + 28.08 i um.

=========== =========================== ============ ===========
row         tiles, west to east         y (um)       orientation
=========== =========================== ============ ===========
north       D0 to D7, P0, P1            158.49       R0
south       D8 to D15, P2, P3           1.08         MX
=========== =========================== ============ ===========

The tiles abut each other and the core's north and south edges, so the
standard cells can only be placed in the west region and the channel, and no
further blockage is needed. The rows stop 0.54 um from every tile.

Crossbar routing
----------------

The crossbar joins the 16 lanes' requesters with the twenty tiles' ports on
the channel's edges. Along the channel it runs on M4 and M6 (1,434 and 1,075
tracks across its 68.85 um), and from there into each tile's M5 pins. Over the
tile rows M6 and M7 are free but for the via stacks to the tiles' supply
straps (below), which take about 5% of the M7 tracks and 3% of the M6 tracks
over a tile. Repeaters stand only in the channel.

Placement put nine in ten of the requesters' registers at x = 74 to 268 um
(mean 141 um), next to the lanes and ``ucm_resolve``, which they exchange far
wider buses with than with any one tile. A trial on the first netlist that
fenced the requesters and arbiters into 120 um of channel around the domain
field's centre (x = 224 um) lengthened those buses: the wire grew from 1.78
to 2.54 m, setup went from +49 to -266 ps after repair and the global route
overflowed, so the crossbar is not fenced. A lower placement density (0.5
against 0.6) spread the west region without easing the routing.

=============================== ==================== ==================
path, at placement (SS)         worst slack into     worst slack out of
                                the tile (ps)        the tile (ps)
=============================== ==================== ==================
D0 and D8 (west end)            269, 255             270, 287
D7 and D15 (east domain tiles)  204, 206             135, 159
P0 to P3                        221 to 259           97 to 149
=============================== ==================== ==================

At global routing the top uses 21% of its tracks (M4 32%, M6 17%, M7 11%)
without overflow, with 1.79 m of wire. The global router's estimate puts
8.5% of the die above what the detailed router can fill, the worst (122%) at
the channel's north edge beside D1's ports, and the next at the channel's
west mouth, where the west region's logic meets the channel.

Power grid
----------

=========== ==================== ====================================================
layer       where                straps
=========== ==================== ====================================================
M1, M2      rows                 rails, 0.018 um
M5          standard cells       0.12 um pairs, 5.4 um pitch
M6          standard cells       0.288 um pairs, 10.8 um pitch, cut back to the west
                                 region in the tile rows
M8          whole block          0.8 um pairs, 10.8 um pitch
M9          whole block          0.8 um pairs, 21.6 um pitch, the block's supply pins
=========== ==================== ====================================================

M5 joins M8 through via stacks of at most 2 x 4 cuts, at the cells' M5 straps
and at every crossing of an M8 strap with a tile's M5 strap (about 40 a net
and tile). The stacks use a cut pitch of 0.078 um and M8 to M9 0.114 um, as the
kit's spacing rules need. The M6 pairs sit midway between the M8 pairs,
where the stacks clear them. In a trial with the tiles at 7.2 mW each,
stacks of 2 x 2 cuts gave 1.66% of drop on VDD, against the top's 2%, and
2 x 4 gave 1.35%.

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
inverts the shifted data. The tile has one chain of 388 registers. The top
has sixteen: chain 0 holds the 339 registers on ``axil_clk`` (``scan_in[0]``,
``scan_out[0]``), and chains 1 to 15 the registers on ``clk``. The tiles'
chains are dealt out in turn over chains 1 to 15, so chains 1 to 5 carry two
tiles and the others one, and the top's registers fill each chain to 1,732.

Flow
----

The flow runs from the synthesized netlists with make. Each stage reads the
previous stage's database and writes its own, with a DEF and a netlist.

============================ ================================================= ==========
target                       stage                                             time (s)
============================ ================================================= ==========
``floorplan-bank``           outline, SRAM, scan swap, rows, taps, grid, pins  1
``place-bank``               global placement, scan chain, repair              4
``cts-bank``                 clock tree, setup repair at SS, hold at FF        8
``views-bank``               abstract and one timing view a corner             2 a corner
``floorplan-top``            outline, tiles, scan swap, rows, taps, grid, pins 7
``gplace-top``               global placement, scan chains                     40
``place-top``                repair, legal placement                           30
============================ ================================================= ==========

``make ci-flow`` builds the tile's views and the top through global
placement, and ``CI_NETLIST`` names the last netlist of that flow. Every
stage stops on a constraint that matches nothing, an endpoint without a
constraint, a block that is off the manufacturing grid, outside the core or
on another block, and a supply pin that no supply net reaches. Each of
these checks was seen to stop a stage on a bad input: a constraint file with
an extra port name, one without the output delays of ``resp_*``, a tile moved
onto its neighbour and one moved out of the core, and a register with its
VSS pin taken off its net.

Results at placement
--------------------

Timing is at SS with the 5% derates and 30 ps of uncertainty of the
constraints, with ideal clocks before the clock tree. The layout's
constraints also time ``scan_en`` as an input on ``clk``, and in the tile the
worst path at placement runs from it to the SRAM enable.

=================================== ================ ==============
figure                              ucm_bank         tevel_ucm
=================================== ================ ==============
die (um)                            28.08 x 88.56    394.416 x 248.13
core (um)                           27.648 x 88.02   393.552 x 245.97
cells, after repair                 949              131,884
cell area, after repair (um2)       202.1            18,997
SLVT share                          18%              14%
cells, taps and blocks / core       66%              71%
setup worst slack (ps)              +56              +49
register to register (ps)           +197             +328
total negative slack (ps)           0                0
hold worst slack, before repair     -7               -8
=================================== ================ ==============

After its clock tree the tile meets setup by 8 ps on the scan enable path
and 269 ps between registers, and hold by 10 ps at SS and FF. Its tree has
96 to 178 ps of latency, the SRAM's clock pin being the early one and the
registers within about 10 ps of each other. 310 hold buffers cover the zero
minimum delays at its inputs and the scan paths. Repair sizes the two clock
gates up (to ``ICGx4`` and ``ICGx5``); held at ``ICGx1`` they stretch the
tree to 194 ps and the scan enable path misses by 0.4 ps.

The top's clock tree, routing and the finish are not run yet, nor is
sign-off on the placed levels. The SRAM's figures rest on its typical-only
view and are estimates.
