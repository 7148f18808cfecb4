checks-1: scan shift and unknowns after reset
=============================================

The first runs of the own checks, ``make check-scan`` on the top's final
netlist (the layout of commit e943622, netlist sha256 ``3caf91ac940d``) with
the tile's final netlist (``585df6ab0f6e``), and ``make check-reset`` on the
RTL at commit c9e0811. The simulator ran on 4 threads.

Figures
-------

====================  ================================================  ========
check                 figure                                            time (s)
====================  ================================================  ========
``check-scan``        16 of 16 chains pass, 3,422 shift cycles          8
``check-reset``       3 of 3 phases, 0 unknown in 977 checked cycles    1
====================  ================================================  ========

From ``build/checks/scan/report.txt``::

  chain clock     blocks length found inverted verdict
      0 axil_clk       0    339   339 yes      pass
      1 clk            2   1610  1610 no       pass
      3 clk            2   1611  1611 yes      pass
      6 clk            1   1610  1610 no       pass
     13 clk            1   1611  1611 yes      pass
  tile chain 388 registers; 16 passed, 0 failed

Every chain is as long as the stitch report says, and inverts exactly when
its length is odd, so no hold buffer or repair on the chains added an
inversion. The scan flops counted in the netlists match the report (16,732
at the top, 388 in the tile).

Bad inputs
----------

===================  ===================================================  ===========
bad case             change                                               result
===================  ===================================================  ===========
``check-scan-bad``   one top flop bypassed on its chain                   chain 12 at
                                                                          1,609, fail
``check-reset-bad``  reset of ``s_axil_bvalid`` removed from the          every phase
                     register file                                        fails
===================  ===================================================  ===========

Not checked
-----------

Capture and test patterns, the netlists with delays, a reset alone from an
unknown state, a reset with a request in flight and the data outputs. The
stitch report is read from the global placement log, which assumes that the
later stages change no chain's order; the shift itself shows that none lost
or gained a flop.

Checks of the layout stages
---------------------------

Every layout stage stops on a constraint that matches nothing, an endpoint
without a constraint, a block that is off the manufacturing grid, outside
the core or on another block, and a supply pin that no supply net reaches
(``flow/common.tcl``). When these checks were written (commit dc08297),
each was seen to stop a stage on a bad input: a constraint file with an
extra port name, one without the output delays of ``resp_*``, a tile moved
onto its neighbour and one moved out of the core, and a register with its
VSS pin taken off its net.

The clock report (``flow/top/clock_report.tcl``) stops on a database whose
clock port still drives registers, that is one without a tree, and on a tile
view without tree delays. Both were seen when the report was written
(commit 330e13e), on the placed database and on a copy of the view with
those tables taken out.
