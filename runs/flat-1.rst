flat-1: flat timing across both levels
======================================

The first run of ``make flat-timing``. It links the top's final netlist
(sha256 ``3caf91ac940d``) with the tile's final netlist (``585df6ab0f6e``) as
one design, reads the top's SPEF and the tile's SPEF once for each of the
twenty ``ucm_bank`` instances (``read_spef -path``), and times each mode with
the committed constraints at SS and at FF, one corner a session. Clocks are
propagated, and the SRAM is timed by its typical-only Liberty with the tile
constraints' 10% derate. The four sessions ran two at a time on two threads
each, 42 s in all (about 20 s a session).

Figures
-------

Slacks in ps. The crossing columns give the worst register-to-register path
from a top register to a tile register and back, and the tile columns the
worst path with both ends in one tile.

======  ======  =====  =====  =====  =====  ============  ============  ==========
mode    corner  setup  setup  hold   hold   top to tile   tile to top   in tile
                WNS    TNS    WNS    TNS    setup / hold  setup / hold  setup / hold
======  ======  =====  =====  =====  =====  ============  ============  ==========
func    SS      26.8   0      24.2   0      88.0 / 164.6  110.2 / 69.2  119.1 / 30.9
func    FF      155.7  0      7.8    0      485.5 / 75.3  519.4 / 30.0  456.3 / 10.9
shift   SS      522.5  0      24.2   0      9088 / 164.6  9110 / 69.2   9119 / 30.9
shift   FF      758.8  0      7.8    0      9485 / 75.3   9519 / 30.0   9456 / 10.9
======  ======  =====  =====  =====  =====  ============  ============  ==========

The design's worst setup and hold slacks equal those of the top's own final
timing (26.8 ps and 7.8 ps), so no path through a tile is worse than the
top's own. In shift the worst setup path is the reset pin's 1000 ps bound.
From ``build/flat/func_SS/timing.rpt``::

  crossing top to tile, setup
  Startpoint: u_probe_xbar.g_requester[9].u_requester.req_select[15]$_DFF_P_
  Endpoint: u_bank_d15/request_sig[14]$_DFF_P_
    40.47 1083.74 v u_bank_d15/input62/Y (BUFx2_ASAP7_75t_R)
    80.12 1163.86 v u_bank_d15/hold458/Y (HB3xp67_ASAP7_75t_R)
            88.02   slack (MET)

From ``build/flat/func_FF/timing.rpt``::

  crossing tile to top, hold
  Startpoint: u_bank_p1/resp_category[9]$_SDFF_PP0_
  Endpoint: u_path_probe.row0_category[25]$_DFFE_PP_
            30.03   slack (MET)

The farthest domain tile (``u_bank_d15``) sets the request side of the
crossbar, with 88 ps to spare at SS, and the response side keeps 110 ps. Both
are well inside the 730 ps that each tile's port budget leaves to the top.

Bad inputs
----------

``make flat-timing-bad`` runs func at SS on three bad inputs, and passes
only when each run fails.

=====================================  =================================================
bad case                               result
=====================================  =================================================
``clk`` at 900 ps, ``axil_clk`` at     setup WNS -73.2 ps, TNS -20,172 ps, top to tile
1800 ps (copy of the constraints)      setup -12.0 ps, fail
tile SPEF cut after 100 nets           26,120 loaded drivers without parasitics, fail
tile SPEF missing                      stopped before any session, fail
=====================================  =================================================

Notes and what was not checked
------------------------------

The check reads no LEF, so the design links from Liberty alone. Of the 587
drivers without parasitics none has a load: they are tie outputs and unused
full-adder outputs at the top, and one spare tie on each tile's scan output.
A driver with a load and no parasitics fails the check. The six unread
AXI4-Lite protection inputs are the only unconstrained endpoints allowed.

The cell libraries are named with their release, as in synthesis, because
the kit holds the fast SIMPLE RVT library under two file names (211120 and
250407). Their contents are identical, so the layout's own loading, which
reads both, times the same cells.

The port budgets of the top's constraints count from the register nearest
the mean clock arrival. In a flat session that mean also takes in the 7,780
tile registers, which the clock report puts 12 ps (SS) and 6 ps (FF) later
than the top's on average, so a port budget here counts from a few ps later
than in sign-off. Port paths are not among the worst paths above.

Only SS and FF were run, not TT, and only the routed netlists with their
extracted parasitics; there is no crosstalk or noise analysis.
