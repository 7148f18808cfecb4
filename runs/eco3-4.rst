eco3-4: release 2.2's ECO as it stands, four ends short of the crosstalk target
================================================================================

``make layout-top22 gds-top22`` after run eco3-3, with two changes to the
ECO's repair (``tools/layout_eco22.tcl``). Hold is no longer repaired on the
global routes, and after detailed routing the repair with coupling first
opens to buffers every held net of each path that misses the 10 ps margin
with coupling (2,601 nets), then repairs hold without coupling to 5 ps.

::

    eco: 99072 start cells, 67 ends, 67 nets open to new cells
    eco: 168 cells added, 0 removed, 0 start cells moved, 0 resized, 235 nets routed again
    eco: 242 cells added, 0 of them registers
    eco: 276 gates swept
    eco: 0 start cells moved, 0 resized, 537 nets rerouted
    eco: 2601 held nets opened on paths below 10 ps with coupling
    timing: setup worst slack 50.4 ps (register to register 63.79 ps), total negative slack 0.0 ps, hold worst slack 9.3 ps

On the global routes the repair with coupling chased ``scan_en``'s paths
at speed, which the flow's constraints leave free, and was taken back
whole, so the copied cones kept the buffers of the slew repair alone until
the routed repair. By the router's own timing with coupling, the routed
repair took the worst
setup from -170.5 ps to -9.6 ps in two rounds, and undid a third for too
little gain (its lines are in ``tools/logs/eco22.txt``).

The final DEF has sha256 ``70dd767578a9``. Most of the added cells stand
beside the register file under the AXI4-Lite pins, at the channel's west
end, and the rest along the channel (``make top22-picture``):

.. image:: ../doc/images/tevel_ucm_22_eco.png
   :width: 800

Sign-off's frozen check on this layout (``--only frozen``) counts 449
cells added, 276 removed, none moved or resized, and 1,289 nets rerouted.
These are the ECO's goals in ``signoff/tevel_ucm_22.toml``. Sign-off's
timing (``--only parasitics,slack``) gives +56.13 ps of setup at SS and
+10.25 ps of hold at FF.

Crosstalk
---------

::

    PASS  tevel_ucm_22/target/hold_func: 0 ends miss at FF, worst 2.88 ps at u_control.u_regs.default_category[13]$_DFFE_PP_/D
    FAIL  tevel_ucm_22/target/setup_func: 4 ends miss at SS, worst -9.56 ps at u_control.u_engine.state[0]$_DFFE_PP_/D

    [-9.558, 'u_control.u_engine.state[0]$_DFFE_PP_/D', 'u_control.u_regs.cmd_path$_DFFE_PP_/QN']
    [-9.547, 'u_control.u_engine.outcome[3]$_DFFE_PP_/D', 'u_control.u_engine.step[1]$_DFFE_PP_/QN']
    [-1.656, 'u_control.u_engine.state[1]$_DFFE_PP_/D', 'u_control.u_regs.cmd_path$_DFFE_PP_/QN']
    [-0.550, 'u_control.u_engine.state[4]$_DFFE_PP_/D', 'u_control.u_regs.cmd_path$_DFFE_PP_/QN']

The four ends are engine registers whose worst paths with coupling start at
the command registers (``outcome[3]``'s at ``cmd_sig[27]``, through release
2.0's repeaters ``rebuffer87131`` to ``rebuffer87135``). These paths from
``axil_clk`` to ``clk`` now carry 60 ps of setup uncertainty, 30 ps more
than in release 2.0, and coupling takes 140 to 150 ps from them. Their
cells and most of their nets are release 2.0's. The register file ends
that the copied cones feed all meet (+42.4 ps at ``cmd_sig[36]``).

Three variants of the routed repair were tried in a second work tree, each
on this run's inputs, and none got further (the router's own figure with
coupling):

=======================================================  ==========
variant                                                  worst (ps)
=======================================================  ==========
this run                                                 -9.56
``scan_en`` held at 0 in the repair on the global        -11.42
routes, six rounds and the router's extra rounds
the same, with the start cells on the failing paths      -11.42
open to swaps of the same footprint
a setup margin of 20 ps in place of 10                   -9.56
=======================================================  ==========

Each ends with a round undone for too little gain. Closing the four ends
needs their start cells resized or moved, which an ECO that keeps release
2.0's cells in place and size does not allow. The miss stands in
``signoff/pending`` with this figure.

Between the clocks
------------------

Flat timing of both levels, worst slack in function (setup at SS, hold at
FF), in ps:

====================================  ==========  ==========  ==========  ==========
layout and constraints                clk>axil    clk>axil    axil>clk    axil>clk
                                      setup       hold        setup       hold
====================================  ==========  ==========  ==========  ==========
release 2.0, release 2.0's            +210.79     +30.28      +175.02     +45.87
release 2.0, release 2.2's            +180.79     +0.28       +145.02     +15.87
eco3-4, release 2.2's                 +181.78     +24.29      +139.79     +19.15
====================================  ==========  ==========  ==========  ==========

Without the two hold buffers at ``cmd_path`` of runs eco3-2 and eco3-3, the
worst setup from ``axil_clk`` to ``clk`` is back within 6 ps of release
2.0's layout under the same constraints. Flat timing of both levels gives
+51.36 ps of setup and +10.11 ps of hold (at least +40.8 and +8.68 are
kept).
