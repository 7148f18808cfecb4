synth-1: first synthesis of both levels
=======================================

The first synthesis of the full RTL, run with ``make synth`` on the RTL of
commit 7803fd7 with the top's modules as they stood in the work tree, against
the functional constraints of each level (``constraints/*_func.sdc``) and
the slow ASAP7 libraries. The tile was synthesized alone, and the top with
every ``ucm_bank`` as a black box. Figures are in ``runs/synth.csv``.

Results
-------

=====================  =======  ======  ===========  =====  =============  =============
level                  cells    flops   area (um2)   SLVT   slack, layout  slack, netlist
                                                            estimate       as written
=====================  =======  ======  ===========  =====  =============  =============
ucm_bank               902      388     167.8        0.0%   +76 ps         +122 ps
tevel_ucm, LANES 8     103,316  18,334  14,619.3     6.2%   +4 ps          -384 ps
total, top + 20 tiles  121,356  26,094  17,975.3     5.3%
=====================  =======  ======  ===========  =====  =============  =============

Areas are standard cells only; each tile adds its SRAM, 1,376 um2 by its timing view
(16.72 x 84.0 um, 1,404.5 um2, as placed). The layout
estimate counts the buffers that layout will put on high fan-out nets; the
netlist's own timing drives those nets from single gates, which accounts for
the negative figure (the worst path there is a requester's read pointer with
a fan-out of 41 from one ``INVx1``). The tile's worst path by the estimate
is from a read-back flop to its output port, and its worst internal path is
the SRAM read through the signature compare, met with 155 ps to spare.

The SLVT share is well under the limit of 32% at both levels, and RVT takes
most cells, since it leaks least where timing allows.

Size against the target, and LANES
----------------------------------

The target is about 50,000 cells as placed in total. Synthesis alone gives
2.4 times that at ``LANES`` = 8, before layout adds repair, hold and clock
buffers. To find how far ``LANES`` moves it, the top was also synthesized at
6 and 10 lanes from a copy of the RTL with only ``ucm_pkg.LANES`` changed
(``build/lanes/N``, outside the repository):

=======  ==========  =============  =============
LANES    top cells   total cells    slack, layout
                                    estimate
=======  ==========  =============  =============
6        91,677      109,717        +1 ps
8        103,316     121,356        +4 ps
10       118,041     136,081        +5 ps
=======  ==========  =============  =============

Each lane costs about 6,000 to 7,000 cells, so ``LANES`` = 6 comes nearest
the target, but no setting in the accepted range comes within a factor of
two. The size is in registers. The top holds 18,334 flops, and with
``DFFHQN`` as the only flop a register with a load enable takes an ``AO32``
in front and an inverter behind its ``QN``: flops, ``AO32`` cells and
``INVx1`` cells make up about 59,000 of the top's 103,316 cells. By unit
(flops at ``LANES`` = 8):

======================  =====
unit                    flops
======================  =====
``u_probe_xbar``        4,353
``u_resolve``           3,946
``u_normalizer``        3,217
``u_lanes``             2,118
``u_req_in``            1,790
``u_control``           1,273
``u_path_probe``        1,131
``u_result``              503
======================  =====

Bringing the design near 50,000 cells needs fewer registers in these units,
not fewer lanes.

Equivalence and constraints
---------------------------

The equivalence checker proved both synthesized netlists equal to their RTL
(``make equiv-bank`` in 2 s, and ``make equiv`` on the top's synthesized
netlist in 50 s, the tiles as boxes). The top's reference reports an x where
``ucm_result`` reads its 7-entry result buffer with a 3-bit index, so the top
was proved with the RTL's x free to take any value.

On a copy of the tile's netlist with one ``XOR2`` made an ``XNOR2``, the
checker reported a difference at ``rb_hit``, so the make
target fails on a wrong netlist.

``signoff run --early`` on each synthesized netlist first failed sdc on
ports that no port budget covered: every port of the tile, and the top's
functional ports in shift mode. Once the sign-off configurations gave the
tile its budgets (730 ps in and out, the drivers and the load) and the top
its shift-mode budgets, both levels passed lock, sdc, constrained and
exceptions in both modes (``make early-bank``, 30 s, and ``make early-top``,
4 minutes).

Through the tiles
-----------------

A trial of the top's synthesis against the placed tile's slow view
(``SYNTH_BANK_LIB``) gave 104,033 cells and met the clock by the estimate.
Before any wire, the worst request path into a tile arrives 591 ps after the
edge, 322 ps ahead of the view's setup, and the worst response path ends at
a requester 507 ps ahead of its edge. The crossbar's wires across the bank
field have to fit in those margins.

The placed netlist
------------------

CI proves the netlist after the top's global placement. The placed netlist
in the build folder at that time came from an older synthesis than the RTL, and the checker found registers without partners there
(``u_path_probe.fin_category`` was a register then and is a wire now). It
also showed that a stitched layout drives each tile's ``scan_in`` pin, which
the RTL ties low; the netlist copy for the check now ties that pin as the RTL
does.

To see the CI step end to end, ``make ci-flow equiv`` ran on a snapshot of
the RTL (commit 6d9c117 with the work tree's RTL) with every build folder
moved under ``build/equiv/trial``. Synthesis, the tile's layout and views,
and the top's floorplan and global placement took under two minutes, and the
checker proved the placed top, with its 18,621 scan flops stitched and 7,316
tap cells dropped, equal to the snapshot's RTL in 52 s.

That placement also gives the first count as placed:

========================================  =======
placed top, without tap cells             130,236
  of them buffers                          22,917
  SLVT share                                 9.7%
tile after clock tree, without tap cells    1,286
total, top + 20 tiles                     155,956
========================================  =======
