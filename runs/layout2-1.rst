layout2-1: the crossbar's registers in the middle of the domain field
=====================================================================

The first layout of release 2.0's top (``make layout-top2`` with
``CROSSBAR_PLACE=middle``, before the repairs with coupling of the later
runs; the flow as committed in f45c90d keeps the region) placed the requesters'
request, flight and response registers (1,728 of ``u_probe_xbar``'s
registers, their queues left out) in a region 90 um wide in the middle of
the domain field, x = 165.4 to 255.4 um, where the farthest domain tile is
nearest. The path probe's, register file's and request port's regions were
those of the later runs, and ``repair_design`` gave every net longer than
50 um a repeater, the specification's pitch.

The repair at placement put 20,028 buffers into 7,070 nets, and the router
warned that a limit under 174 um slows the wires. Setup repair then left an
``INVx1`` driving 49 fF with an 821 ps slew on the path probe's result
path, and placement ended at -915.3 ps. The tree stage stopped in the scan
reorder: the hop from ``u_resolve.head_select[3]`` hung more than eight
repeaters deep in the select's buffer tree, which the walker did not
follow (now 32, commit d8d96dc).

Without the repeater limit, placement ended at -106.9 ps and the tree at
-82.9 ps, and the global route stopped on congestion: 77,608 tracks over
the derated capacity, 11% of the die over what detailed routing can fill,
up to 145% at (164.2, 144.8) um (the router's lines are in the tools
notes' log excerpts). The tightest spot is the region's north-west corner. The requesters' queues
stay beside the lanes in the west region, so each requester's request
registers now load 50 to 60 bits from its queue across the channel's west
half, and its probe results and the resolver's selects run back. The wire
length grew from 1.35 to 2.14 mm. The region was dropped: later runs leave
the crossbar's registers to placement (``CROSSBAR_PLACE=none``) or try the
channel's west end (run layout2-4).

=============================== ============ ============
figure                          release 1.0  layout2-1
=============================== ============ ============
setup after placement (ps)      +31.2        -106.9
setup after the tree (ps)       +41.1        -82.9
global route overflow (tracks)  2,669        77,608 (failed)
global route wire (mm)          1.35         2.14
=============================== ============ ============
