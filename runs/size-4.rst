size-4: scan chains in clock-leaf order
=======================================

Third attempt, on top of size-3, and the one taken to sign-off. Hold repair
still spent 2,692 buffers on scan hops. The chains are stitched by location
after global placement, before the clock tree exists, so 11,234 of the top's
hops joined two registers on different leaves of the tree, and the flow's
constraints leave ``scan_en`` free so that shift is repaired for hold. Once
the tree is built, ``scripts/scan_reorder.tcl`` now reorders each chain:
registers on one leaf net follow each other, the leaves keep the order of
the chain as stitched, and each chain keeps its registers, its tiles, its
first and last element and its ports. Buffers that served only the old
hops are removed (167). The reorder runs in the clock tree stage ahead of
its repair, so hold is repaired on the new chains.

::

    scan reorder:
      chain 0: 339 elements, leaf changes 130 before and 33 after, 7 repeaters removed
      chain 8: 1224 elements, leaf changes 901 before and 228 after, 4 repeaters removed
    scan reorder: 167 repeaters removed

Over all sixteen chains the hops between leaves fell from 11,234 to 2,172.

=============================  ==========  ==========  ==========
figure at global route         release-2   size-3      size-4
=============================  ==========  ==========  ==========
cells                          120,754     92,351      91,292
buffers                        45,020      11,232      10,046
repeater inverters             0           6,042       6,100
hold buffers                   5,031       4,736       2,847
of them on scan hops           3,054       2,692       668
cell area (um2)                17,133      14,539      14,489
setup WNS, flow (ps)           +36.7       +22.5       +39.3
hold WNS, flow (ps)            +8.6        +8.9        +8.5
overflow (tracks)              3,178       3,153       2,669
=============================  ==========  ==========  ==========

The layout was then routed in the work tree (``make gds-top views-top``, 8
threads), and came out equal to the experiment's.

=============================  ==========  ==========
final figure                   release-2   size-4
=============================  ==========  ==========
cells of the top               120,754     91,292
cells as placed, both levels   148,194     118,732
router violations              0           0
setup WNS, flow (ps)           +44.5       +57.8
hold WNS, flow (ps)            +9.1        +8.7
flat timing, setup and hold    +49.0, +9.1 +57.8, +8.7
SLVT share, final netlists     15.9%       10.9%
=============================  ==========  ==========

The own checks passed on this layout: 16 chains shift through the tiles'
chains (``make check-scan``), flat timing of both levels in both modes at SS
and FF (``make flat-timing``), floorplan, outline and Vt mix.

What is left
------------

Of the 91,292 cells of the top, 75,085 come from synthesis (16,740 of them
registers and 13,098 the inverters behind the registers' inverted outputs).
The layout adds 16,207: 8,302 setup repeaters, 3,480 slew buffers, 2,847
hold buffers, 943 clock buffers, 511 port buffers and 190 tie cells among
them. The crossbar's request and response nets hold 1,743 repeaters. The
tiles add 20 x 470. The size estimate of about 50,000 is therefore out of
reach of the layout. The synthesized top at six lanes is 75,085 cells, and
the specification's size section now gives the measured figures.
