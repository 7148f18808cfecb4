top-4: port buffers for sign-off's electrical check
====================================================

Sign-off's timing checks on the routed top of top-3 (``signoff run
signoff/tevel_ucm.toml --only timing``) passed slack, parasitics and corners
and failed one electrical item:

::

    FAIL  electrical   12 of 13 items passed, 2092 s
            fail port_buffers: 26 ports meet logic with no buffer or pad between: s_axil_araddr[0], s_axil_araddr[10], ...
    PASS  slack        42 of 42 items passed, 2109 s

Its worst setup slack was +42 ps (``func``, SS) and its worst hold slack
+7.8 ps (``func``, FF), against +27 and +8 ps from the flow's own extraction.

Cause and fix
-------------

The flow put no buffer on the ports itself. The request inputs got hold
buffers from the repair, but 26 AXI4-Lite inputs meet hold without any and
went straight into logic. The placement stage now puts a ``BUFx3`` on every
port that switches (339 inputs and 120 outputs) ahead of the repair, which
keeps them.

========================== ========== ==========
figure, final              top-3      top-4
========================== ========== ==========
setup WNS, flow (ps)       +27        +30
hold WNS, flow (ps)        +8         +10
setup WNS, sign-off (ps)   +42        +37
hold WNS, sign-off (ps)    +8         +8
ports without a buffer     26         0
router violations          0          0
========================== ========== ==========

On the layout of top-4, sign-off passed placement, grid, macros, routing,
parasitics, corners, slack and electrical (13 of 13 items). Its clock check
did not finish before that layout was replaced by top-5; a whole sign-off
run on top-3 had passed it (16 of 16 items).
