eco3-1: release 2.2's ECO, a wider hold margin and a gate with no neighbour
===========================================================================

Two tries at release 2.2's ECO on release 2.0's routed top (``make
layout-top22``, commit f8137b0 as it was being written), each stopped at
its first stage.

Hold margin
-----------

Under release 2.2's constraints every path between ``clk`` and
``axil_clk`` carries 38 ps of hold uncertainty in place of 8. Release 2.0's
final top, timed by the flow at FF with them, has 17 ends below 10 ps, all
``u_control.u_regs.row`` registers that take the engine's read row
(``u_engine.row_low``), the worst at +0.28 ps. The timing stage first ran
with a hold margin of 15 ps, to leave room for coupling and for the flat
analysis:

::

    eco: 0 setup ends below 50 ps at SS (none), 457 hold ends below 15 ps at FF (worst 0.28 ps)

Release 2.0's own hold repair stopped at 10 ps, so hundreds of ends of
every kind sit between 10 and 15 ps, and a 15 ps margin would have opened
457 nets across the block for the sake of 17. We stopped the run and set
the margin back to release 2.0's 10 ps:

::

    eco: 99072 start cells, 17 ends, 17 nets open to new cells
    eco: 37 cells added, 0 removed, 0 start cells moved, 0 resized, 54 nets routed again
    eco: after the ECO, 0 setup ends below 50 ps at SS (none), 0 hold ends below 10 ps at FF (none)

Placement of the edits
----------------------

The cones of the register file's 174 changed registers (the write decode
now takes ``awvalid`` and ``wvalid``, and the command decode also
``axil_reset``) came to 242 gates, and the edit stage stopped placing them:

::

    eco: 242 cells added, 0 of them registers
    eco: 276 gates swept
    Error: eco.tcl, 288 eco: 1 new cells have no placed neighbour

A new gate starts at the mean place of its placed neighbours, and nets of
more than 64 pins are left out of that mean so that a wide enable does not
pull every gate to its centre. One new gate joins only such nets, so it
found no neighbour in 20 rounds (the log does not name it). The stage now takes the wide nets into account in
a last round, for the cells that are still unplaced. That round never ran
for release 1.1's ECO, whose cells were all placed in the first 20, so its
result is unchanged. The next run is eco3-2.
