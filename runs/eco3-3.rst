eco3-3: repair with coupling in release 2.2's ECO, at global route and on the new nets
======================================================================================

Two layouts of release 2.2's ECO after run eco3-2, each judged by the
crosstalk analysis of the top against sign-off's timing of the same
layout (``signoff run --only parasitics,slack``). Both keep 15 ps more hold
from ``clk`` to ``axil_clk`` in layout, so the timing stage buffered 67
ends in place of 17 (168 cells), every one a register file copy of the
engine's ``row`` or ``result``.

At global route
---------------

The ECO's repair of the copied cones' nets timed setup with the router's
coupling estimate on the global routes (``eco_repair`` in
``tools/layout_eco22.tcl``). The hold misses were gone, and the setup
misses grew:

::

    PASS  tevel_ucm_22/target/hold_func: 0 ends miss at FF, worst 3.15 ps at u_control.u_regs.default_category[13]$_DFFE_PP_/D
    FAIL  tevel_ucm_22/target/setup_func: 260 ends miss at SS, worst -175.73 ps at u_control.u_regs.cmd_sig[36]$_DFFE_PP_/D

The estimate on the global routes does not see the detailed routes'
neighbours, so the copied enables kept their slow edges (``net105400``,
M6, 106 um, 16.7 of 23.7 fF coupled).

On the routed wires, new nets only
----------------------------------

The ECO script then repaired once more after detailed routing
(``eco_routed_repair``): the router's repair on extracted wires with the
couplings by pairs, with every start cell and every net that the edits
left alone held. Its own view went from -196.5 ps to -47.7 ps with
coupling, and the analysis agreed on the register file:

::

    FAIL  tevel_ucm_22/target/setup_func: 23 ends miss at SS, worst -37.03 ps at u_control.u_engine.outcome[3]$_DFFE_PP_/D

    class                 setup w/o     with   delta
    AXI4-Lite ports          351.90    42.39 -309.51
    register file            190.79    42.39 -148.40

20 of the 23 misses start at ``u_regs.cmd_path`` and end in the engine.
The plain hold repair at global route had again put two buffers at that
register's output (31 ps), because its own feedback into the new cone is
an edited net. Those paths now also carry 60 ps of setup uncertainty in
place of 30, and with coupling the 30 ps and the buffers were more than
they had. The other three run inside the engine (``drain_index`` to
``eng_row``), on held nets that new wires pass.

The next layout (run eco3-4) leaves hold to the routed wires, and opens
to buffers the held nets of every path below the margin with coupling.
