eco2-1: tile, a buffer after each victim's driver
=================================================

The first run of the crosstalk ECO stage (``make xtalk-eco-tile``) on
release 1.1's tile, in the working tree of commit 68d45eb with the stage
then uncommitted. The list held the 69 victims of run xtalk-1's 154 missed
ends, each with the rule ``buffer``; nets over a new cell were released
within 0.2 um. Before, the stage's first tries had used the repair alone
(rule ``cells``): its setup repair added nothing ("further steps gained less
than they cost"), and its hold repair 24 cells, which left hold at -5.7 ps.

::

    eco: 1711 start cells
    eco: 69 nets open to new cells, 0 with a spacing rule
    eco: 69 buffers after drivers
    eco: 69 cells added, 0 removed, 0 start cells moved, 0 resized, 138 nets to route
    eco: 120 nets over the new cells routed again
    eco: 1435 nets held as special wires (25676 shapes), 258 to route
    routing: 0 violations left

Sign-off (``--only parasitics,slack,frozen``): frozen 6 of 6 items, setup
+28.3 ps and hold +10.7 ps. The analysis against that sign-off:

======================  ================  ================
target                  release 1.1       eco2-1
======================  ================  ================
setup, function, SS     36 ends, -47.7    1 end, -18.8 (``scan_out``)
hold, both modes, FF    59 ends, -9.6     0, worst +0.29
======================  ================  ================

The buffer after ``held_row[42]`` on ``scan_out``'s net (``_0055_``) cost
more delay at SS than it took off the coupling: the net, rerouted around
the held wiring, grew from 9.8 to 12.9 fF. Not kept.
