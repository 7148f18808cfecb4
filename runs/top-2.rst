top-2: global route of the six-lane top
========================================

The first global route of the top, on a six-lane netlist with clock gating
taken from the work tree before synth-2 (76,946 cells, 11,648 um2), with the
placed tile's views. The outline was sized for that netlist (core
378.864 x 236.79 um, channel 59.67 um). Each step was judged at global
route, with the platform's 25% derate on every routing layer, and then run
through the whole flow from the floorplan. Figures are in ``runs/runs.csv``.

What failed
-----------

Placement, the clock tree and its repair met timing (setup +18 ps, hold
+15 ps after the tree). The global route then overfilled the channel's west
half:

5,271 gcell edges ended 5,714 tracks over the derated capacity, none of
them short of real tracks. The tightest gcell, at (165.3, 149.3) um, was at
111% of what the detailed router can fill, and 3.3% of the die was over
100%. The layer table of the global route:

::

    M4              1065490        448917           42.13%             3 /  0 / 2438
    M6              1600968        411561           25.71%             2 /  0 / 1841

Nearly all of the overflow is horizontal, between x = 104 and 240 um, across
the whole height of the channel. No gcell edge is short of real tracks.

Cause
-----

The twelve requesters sit at the channel's west end, next to the lanes and
``ucm_resolve``. From there the request buses of all twenty tiles, their
response buses, the engine's write-data and read-back buses and the path
probe's keys run east along the channel, about 2,500 nets across
x = 170 um (guides on M2, M4 and M6). M6 over the tile rows, which the
tiles leave free, carried only a few hundred of them: the router kept the
buses in the channel even when its M6 capacity there was cut by 60% in a
trial. Cells packed at a density of 0.6 added their own local wiring to the
same gcells.

Fencing the requesters into the channel around the domain field's centre
(x = 160 to 262 um) lengthened the lane and resolve buses instead: the worst
setup path before repair went from -223 to -1,370 ps and 22% of the die was
over what the detailed router can fill, so the fence was dropped.

Fix
---

Three changes, each a third or less of the overflow, judged at global route
(trials from the floorplan, four threads each) and then taken through the
flow:

======================================================= ========= ==============
change                                                  overflow  die above what
                                                        (tracks)  detail can fill
======================================================= ========= ==============
density 0.6, as before                                  5,714     3.3%
density 0.4, one site of padding on either side         3,036     0.5%
no M6 straps east of the west region                    2,587     0.3%
clock tree without the spaced rule, repair on routes    1,975     1.0%
======================================================= ========= ==============

Between seeds of the placer the overflow at density 0.4 with padding
varied from 970 to 2,170 tracks, so each change was taken only where it
cut the overflow well beyond that spread. A density of 0.45 gave 3,175
tracks. Lowering the derate to 10% on M6 and M7 took the overflow to 223
tracks but raised the part of the die above what the detailed router can
fill to 6%, so the derate stays at 25% as the measure.

The repair on the global routes adds about 1,000 hold buffers, which raises
the overflow again. Timing on the routes met: setup +21 ps, no negative
slack, hold +10 ps.

Not checked
-----------

The detailed route was not run on this netlist. The drop on the supply
without the channel's M6 straps was not measured.
