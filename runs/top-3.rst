top-3: the frozen outline to GDS
=================================

The top of synth-2 (75,085 cells, 11,513 um2) in its frozen outline, core
378.432 x 236.52 um, with the views of the routed tile, taken from the
floorplan to a GDS with ``make gds-top`` on 8 threads. The settings are
those of top-2. Figures are in ``runs/runs.csv``.

Results by stage
----------------

Timing is at SS and FF, both loaded, on the estimates of each stage and on
extracted wires at the end. Setup is the worst of all paths, the scan enable
included.

=================== ========= ========= ========= ========= =========
figure              placement tree      global    detailed  final
                                        route     route
=================== ========= ========= ========= ========= =========
setup WNS (ps)      -43       +18       +9                  +27
setup TNS (ps)      -382      0         0                   0
hold WNS (ps)       -6        +15       +9                  +8
cell area (um2)     14,774    14,765    17,159    17,159    17,159
router violations                                 0         0
stage time (s)      7 + 29    76        94        58        21
                    + 26
=================== ========= ========= ========= ========= =========

The miss at placement is on ``u_path_lanes.state`` with ideal clocks; the
repair after the tree clears it. The global route ends 3,167 tracks over
its derated capacity on 2,924 gcell edges, none short of real tracks, with
1.63 m of wire. The tightest gcell, at (122.0, 130.0) um, is at 111% of what
the detailed router can fill, and 2.5% of the die is over 100%. The
remaining overflow lies in the channel's west half, at 5 to 11% over the
capacity that the global router keeps after its 25% derate.

The clock tree after routing, from ``make clock-report-top``:

::

    top registers                  16397    323.1    340.9    374.1     51.1
    tile registers, by view           20    328.9    353.3    366.0     37.1
    tile registers against top registers: +12.4 ps on the mean
    port registers: 373, from -13.4 to +21.7 ps of the mean 316.9 ps
    mean of axil_clk against clk: +8.4 ps

What failed first
-----------------

The first detailed route of this netlist stopped with 89 violations, all on
M6 along the south row's ports (y = 89.60 um), end-of-line keep-outs and
shorts between the pads of neighbouring ports, 0.096 um apart. The router
stopped after eight rounds with the 89 left, for example:

::

    violation type: Lef58EolKeepOut
        srcs: net:_037724_ net:_041100_
        bbox = (109.8670, 89.6000) - (109.9090, 89.6000) on Layer M6

A second call from those wires kept the same 89, and an M6 blockage over the
south row's port band made 276.

Cause and fix
-------------

The router reaches a port from the channel on M5 where it can: 1,457 of the
south row's ports were reached that way. The grid's M5 straps in the
channel ran up to the tile rows and covered the M5 tracks of about ten ports
of every tile. Those ports were reached from M6 instead, with a via pad on
the one M6 track over the pin row, and neighbouring pads broke the
end-of-line rules. In the north row, where the M6 track over the ports
lies at another offset from the tile's edge, 245 such pads passed.

The channel's M5 straps now stop 1.08 um short of the tile rows, inside the
rows' six-row keep-out, together with their via stacks there. The detailed
route then closed with no violation (9,726 at its first pass, 0 after the
fifth), and the antenna check found none.

Not checked
-----------

The drop on the supply is an estimate at the typical corner with the tiles
at 7.2 mW each (1.35% on VDD). The GDS holds the kit's cells and the tile's
own GDS; the kit's DRC deck and sign-off's LVS have not been run on it.
