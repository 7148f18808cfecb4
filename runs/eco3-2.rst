eco3-2: release 2.2's first ECO layout, signed off and short of the crosstalk target
====================================================================================

``make layout-top22 gds-top22`` of commit f8137b0, in a build that had
rebuilt releases 1.0 to 2.0 from an empty folder (release 2.0's final DEFs
``bffe5ad4c572`` and ``976363345fc5``, equal to run release-2.0's). The
ECO's two stages on release 2.0's repaired top:

::

    eco: 99072 start cells, 17 ends, 17 nets open to new cells
    eco: 37 cells added, 0 removed, 0 start cells moved, 0 resized, 54 nets routed again
    eco: 242 cells added, 0 of them registers
    eco: 276 gates swept
    eco: 0 start cells moved, 0 resized, 540 nets rerouted
    timing: setup worst slack 50.4 ps (register to register 63.79 ps), total negative slack 0.0 ps, hold worst slack 9.9 ps

Repair of the edits added 16 buffers and 2 hold buffers. The netlist was
proved equal to the patched RTL with scan held off, and the own checks
passed with their bad cases (scan shift of 16 chains, the reset check on
the patched RTL, flat timing).

Sign-off
--------

A whole sign-off run of this layout (``signoff run
signoff/tevel_ucm_22.toml -j 8``, without ``--record``) passed 30 checks
and failed only ``record``, which needs a recorded row:

::

    PASS  frozen       7 of 7 items passed, 282 s
            note: placement: frozen.except allows 276 changes
    PASS  mutants      2 of 2 items passed, 1661 s
    figures: ... power_mw=145.52 ... setup_slack_ns=0.056132 hold_slack_ns=0.009933
    SIGNOFF FAIL tevel_ucm_22 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

==============================  ============  ============
figure                          release 2.0   eco3-2
==============================  ============  ============
setup at SS, sign-off (ps)      +56.8         +56.1
hold at FF, sign-off (ps)       +10.3         +9.9
flat setup / hold (ps)          +50.9 / 10.4  +51.7 / 9.9
power at TT (mW)                145.6         145.5
cells added / removed           \-            297 / 276
start cells moved / resized     \-            0 / 0
nets rerouted (sign-off)        \-            1,011
DRC violations / stock markers  0 / 97,518    0 / 97,878
coverage, lines / branches      98.6 / 97.9   98.6 / 97.9
mutants, all / control          27/30, 18/20  27/30, 18/20
==============================  ============  ============

The tile's sign-off (``signoff/ucm_bank_2.toml``) passed 30 checks on
release 2.0's tile. ``scripts/def_net_diff.py`` finds 439 nets changed
against release 2.0's final DEF, four of them ``axil_clk`` leaf nets that
the router moved beside new cells (no clock cell changed).

Crosstalk
---------

The tile met the crosstalk target. The top did not:

::

    FAIL  tevel_ucm_22/target/hold_func: 8 ends miss at FF, worst -2.53 ps at u_control.u_regs.row[59]$_DFFE_PP_/D
    FAIL  tevel_ucm_22/target/setup_func: 230 ends miss at SS, worst -188.58 ps at u_control.u_regs.cmd_sig[36]$_DFFE_PP_/D

    setup: the 20 ends with the largest coupling delta
      u_control.u_regs.cmd_sig[36]$_DFFE_PP_/D  223.00  -188.58  411.58  net105207 (M6, 74.2 um, 9.23 of 13.31 fF coupled)

The setup misses are all register file ends that the copied cones feed
from the AXI4-Lite ports: the write and command enables now take
``awvalid`` and ``wvalid``, which arrive 800 ps into the ``axil_clk``
cycle, and fan out to some 175 registers over new nets that the ECO's
repair buffered on plain timing, with the copied gates' sizes. With
coupling those nets' edges slow by up to 412 ps. The hold misses are the
engine-to-register-file copies of the read row (``row``), which the
timing stage had brought to 10 ps under the 38 ps uncertainty, and which
coupling takes 12.5 ps from.

Two changes followed, for run eco3-3. The layout's constraints keep 15 ps
more hold from ``clk`` to ``axil_clk`` (53 ps there in layout, 38 ps in
sign-off), and the ECO's repair of the copied cones' nets times setup with
the router's coupling estimate.

Between the clocks
------------------

Flat timing of both levels (``make flat-timing``), the worst slack of the
paths between the two clocks in each direction, setup at SS and hold at FF
in function, in ps:

====================================  ==========  ==========  ==========  ==========
layout and constraints                clk>axil    clk>axil    axil>clk    axil>clk
                                      setup       hold        setup       hold
====================================  ==========  ==========  ==========  ==========
release 2.0, release 2.0's            +210.79     +30.28      +175.02     +45.87
release 2.0, release 2.2's            +180.79     +0.28       +145.02     +15.87
eco3-2, release 2.2's                 +182.25     +9.95       +68.90      +38.84
====================================  ==========  ==========  ==========  ==========

The edit stage's hold repair put two buffers at the output of
``u_regs.cmd_path``, whose own feedback into its new cone is an edited net.
They delay every path that the register starts, so the worst setup from
``axil_clk`` to ``clk`` fell by 76 ps, to +68.90 ps at
``u_engine.state[0]``, still above the +48.3 ps that the block keeps.
