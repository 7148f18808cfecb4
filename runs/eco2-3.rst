eco2-3: tile, the ECO as it stands, first recorded run
=======================================================

``make xtalk-eco-tile`` on release 1.1's tile with the committed list
``eco/crosstalk/ucm_bank.nets`` (105 nets: the 69 victims of run xtalk-1's
misses with a buffer after the driver, 36 victims of hold ends within
10 ps of the target for the hold repair, ``_0055_`` with a spacing rule and
cells, ``net88`` and ``net91`` with a buffer and cells), new buffers held,
treated nets routed first. The final DEF's sha256 is ``1776e798de01``, the
same in three runs of the stage.

::

    eco: 1711 start cells
    eco: 105 nets open to new cells, 1 with a spacing rule
    eco: 70 buffers after drivers and halfway
    eco: 146 cells added, 0 removed, 0 start cells moved, 0 resized, 244 nets to route
    eco: 426 nets over the new cells routed again
    eco: 1100 nets held as special wires (16240 shapes), 670 to route
    routing: 0 violations left
    timing: setup worst slack 24.4 ps (register to register 130.81 ps), total negative slack 0.0 ps, hold worst slack 11.2 ps

The new cells are 70 ``BUFx4_ASAP7_75t_R`` and 76 ``HB1xp67_ASAP7_75t_R``.
``scripts/def_net_diff.py --clocks-held`` against release 1.1's tile::

    nets: 1624 old, 1770 new, 146 added, 0 removed
    changed: 461 nets in both, 98 of them with new pins
    clock nets: 20, 0 of them changed

Sign-off (``--only parasitics,slack,frozen``)::

    PASS  frozen       6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    figures: period_ns=1 setup_slack_ns=0.0252 hold_slack_ns=0.010798
    cells_added 146, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 607

The goals of ``signoff/ucm_bank_eco2.toml`` are these figures. The analysis
(run xtalk-3) finds the target met:

======================  ================  ================
figure                  release 1.1       release 1.2
======================  ================  ================
setup at SS, router     +41.7 / -47.7     +25.7 / +0.9
without / with
hold at FF, router      +10.9 / -8.2      +11.2 / +9.5
without / with
sign-off setup, hold    +45.1, +9.4       +25.2, +10.8
target, setup           36 ends, -47.7    met, worst +0.43
target, hold            59 ends, -9.6     met, worst +4.27
cells as placed         1,372             1,518
======================  ================  ================

The tile's setup without coupling fell from +45.1 to +25.2 ps at sign-off
(``request_valid`` from ``rst_n``), since the rerouted neighbours and the
new buffers lengthened some port paths; with coupling, the worst end keeps
+0.43 ps.

.. image:: ../doc/images/ucm_bank_xtalk.png
   :alt: the tile after the crosstalk ECO, with the added cells marked
