size-3: no buffers from the heaped placement, and hold kept to 5 ps
===================================================================

Second attempt, on top of size-2. Two causes of size-1 remained:

- Timed global placement repaired timing while the cells were still heaped
  and kept its repeaters. It now leaves the netlist alone
  (``global_placement -keep_resize_below_overflow 0``), and the repair after
  placement buffers what the spread cells need.
- The clock tree step repaired hold to 15 ps, which was set when the tiles'
  views were those of the tile's clock tree. They are now the routed tile's,
  and release-2's routed top kept +9 ps at sign-off from a flow figure of
  +9 ps. The step now keeps 5 ps, as global route does.

=============================  ==========  ==========  ==========
figure at global route         release-2   size-2      size-3
=============================  ==========  ==========  ==========
cells                          120,754     95,238      92,351
buffers                        45,020      11,572      11,232
repeater inverters             0           8,983       6,042
cell area (um2)                17,133      14,707      14,539
setup WNS, flow (ps)           +36.7       +37.6       +22.5
hold WNS, flow (ps)            +8.6        +13.3       +8.9
overflow (tracks)              3,178       2,269       3,153
=============================  ==========  ==========  ==========

Repair after placement found 3,061 slew and 407 capacitance misses on the
unbuffered nets and added 6,403 buffers, fewer than the placer had kept.
Hold repair still added 4,736 buffers in all, 2,692 on scan hops: the
smaller margin halved the tree step's share (2,389), but global route's
repair added the rest. Setup fell by 15 ps and the overflow rose again, so
this was not taken to routing alone.

Kept: both changes, with size-4 on top.
