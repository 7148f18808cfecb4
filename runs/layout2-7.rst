layout2-7: release 2.0's top
============================

The layout of release 2.0 (``make layout-top2``, commit 65ec742) reads the
views of release 2.0's tile (run tile2-1). Against run layout2-6 it keeps
5 ps in hand in the passes with coupling, for the difference between the
router's timing and sign-off's, and pads hold to 10 ps in the plain pass:
at 5 ps, flat timing read +7.07 ps of hold at FF, under release 1.1's
+8.68 ps. Two builds of the same commit in different folders gave the same
final DEF, sha256 ``976363345fc5``.

============================ ========== ========== ========== ==========
stage                        setup (ps) hold (ps)  cells      overflow
============================ ========== ========== ========== ==========
placement                    -287.3     +15.1      86,716
clock tree                   +20.9      +6.9       88,988
global route, repaired       -13.9      +5.9       92,200     2,849
detailed route                                     92,200
repair with coupling                               92,448
plain repair                                       93,052
repair with coupling again                         93,052
final                        +50.4      +10.4      93,052
============================ ========== ========== ========== ==========

The stage figures are the router's with SS and FF in one session and no
coupling; the global route's overflow is in tracks over the 25% derated
capacity (release 1.0: 2,669). The router's DRC is clean after the
detailed route and after each repair. On the final layout, with the
analysis's settings (``make estimate-top2 EST_STAGE=final``):

================================== ============== ==============
figure (ps)                        SS, setup      FF, hold
================================== ============== ==============
without coupling                   +60.7          +10.4
with coupling                      +8.5           +5.9
ends below 0 with coupling         0              0
================================== ============== ==============

The passes after routing added 248 cells with coupling (223 buffers, 20
repeater inverters and 5 other cells) and 604 hold cells in
the plain pass; the last pass with coupling changed no cell. The repeater
limit of 130 um added 3 repeaters, and the global route's repair with
coupling 3,212 cells (``scripts/cell_classes.py``, ``build/tevel_ucm_2/cell_classes.txt``).

Placement kept the requesters' request registers in the west region (924
registers, median x = 83 um) and their response registers at the channel's
east end (684, median x = 277 um), as in release 1.0. The farthest domain
tile, D7, is 366 um from its furthest request register and 102 um from its
furthest response register; the longest response path, from D8, is
222 um. The register file stands under its pins, the path probe's order
and result registers between the path tiles, and the request port's user
bits beside their pins:

.. image:: ../doc/images/tevel_ucm_2_units.png
   :alt: registers of the requesters' queues, request and response registers, the register file, the path probe and the request port over the other cells
