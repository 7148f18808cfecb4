trunks-1: the crossbar's long nets on M6 and M7
===============================================

In release-2 the global route ended 3,178 tracks over its derated capacity,
most of it in the channel's west half, while M6 and M7 over the tile rows
carried only the supply's via stacks. The tiles' abstract blocks M1 to M5
alone, so the top may route over them. This run put the channel's long
nets on M6 and M7: every signal net whose pins lie more than 40 um apart in
x (the crossbar's request and response trunks and the broadcasts along the
channel, 4,036 nets after placement and 5,389 segments at global route),
found by a query on the database and given a layer range before the repair
at placement, after the clock tree and before global route. It ran on top
of size-3, from placement to global route, and its crossbar slack was read
on a fresh global route of each database at SS.

=================================  ==========  ==========
figure at global route             size-3      trunks-1
=================================  ==========  ==========
cells                              92,351      93,802
crossbar request repeaters         811         858
crossbar response repeaters        806         949
setup WNS, flow (ps)               +22.5       +13.7
hold WNS, flow (ps)                +8.9        +6.7
overflow (tracks)                  3,153       3,905
top to tile, worst slack (ps)      +72.8       +6.7
tile to top, worst slack (ps)      +116.6      +26.6
=================================  ==========  ==========

The layer range alone did not clear the channel: its tightest spot stayed
in the channel (x = 174 um, y = 100 um, 113% of what detailed routing can
fill), and the overflow rose by 750 tracks. The routes were not inspected
net by net, so how many trunks left the channel for the tile rows is not
known. With every long net held to M6 and M7, each one climbs to M6 at both
ends, and the crossbar lost 66 ps into the tiles and 90 ps out of them.
Route guides over the rows were not tried.

Not kept. Flat timing and the detailed route were not run on this layout,
since it was not taken past global route.
