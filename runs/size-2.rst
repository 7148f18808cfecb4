size-2: repair without crosstalk buffering
==========================================

First attempt on the causes found in size-1. The router's repair buffered
26,945 nets into or over the tiles against crosstalk, which no limit of the
specification or sign-off asks for. The top's stages now turn that part of
the repair off (an option of the router's own, in ``tools/layout_top.tcl``,
called as ``set_repair_options`` after each stage reads its database).
Everything else was as in release-2. It ran from global placement to global
route in an experiment folder, on the netlist and floorplan of release-2,
with 8 threads.

=============================  ==========  ==========
figure at global route         release-2   size-2
=============================  ==========  ==========
cells                          120,754     95,238
buffers                        45,020      11,572
repeater inverters             0           8,983
cell area (um2)                17,133      14,707
setup WNS, flow (ps)           +36.7       +37.6
hold WNS, flow (ps)            +8.6        +13.3
overflow (tracks)              3,178       2,269
=============================  ==========  ==========

Design repair at global route added 17 buffers where it had added 28,467.
Timing-driven global placement then built more of its repeaters from
pairs of inverters (8,625 at global placement), and still kept 13,252
repeaters, 9,530 of them at global route. Hold repair added 4,750 buffers,
3,049 on scan hops. Setup held and the overflow fell by 900 tracks.

Kept: the option stays for every later run. Not routed: the detailed route
was judged on size-4, which carries this change.
