eco2-4: top, hold cells on the treated nets, first recorded run
================================================================

``make xtalk-eco-top`` on release 1.1's top with the tile's views of run
eco2-3 and the committed list ``eco/crosstalk/tevel_ucm.nets`` (32 nets,
rule ``cells``: the victims of run xtalk-2's 14 hold misses and of the hold
ends within 5 ps of the target). The repair treats hold alone at the top:
its setup misses are open (``signoff/pending``). The final DEF's sha256 is
``7c812f65ea6e``, the same in two runs of the stage.

::

    eco: 97622 start cells
    eco: 32 nets open to new cells, 0 with a spacing rule
    eco: 0 buffers after drivers and halfway
    eco: 13 cells added, 0 removed, 0 start cells moved, 0 resized, 26 nets to route
    eco: 99 nets over the new cells routed again
    eco: 95696 nets held as special wires (2413789 shapes), 125 to route
    routing: 0 violations left
    timing: setup worst slack 8.1 ps (register to register 40.82 ps), total negative slack 0.0 ps, hold worst slack 8.7 ps

A first run of this stage left one net open (``_006700_``): the hold
repair had changed it and dropped its wires, with its pins as before, so
the stage did not count it as changed. The stage now also routes every net
that the repair left without wires.

``scripts/def_net_diff.py --clocks-held`` against release 1.1's top::

    nets: 95808 old, 95821 new, 13 added, 0 removed
    changed: 111 nets in both, 12 of them with new pins
    clock nets: 1615, 0 of them changed
    u_probe_xbar: 16 of the 6517 nets that reach its registers changed

Sign-off (``--only parasitics,slack,frozen``)::

    PASS  frozen       6 of 6 items passed
    PASS  parasitics   ...
    PASS  slack        42 of 42 items passed
    figures: period_ns=1 setup_slack_ns=0.012803 hold_slack_ns=0.008106
    cells_added 13, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 124

The goals of ``signoff/tevel_ucm_eco2.toml`` are these figures.

======================  =====================  =====================
figure                  release 1.1 (xtalk-2)  release 1.2 (xtalk-3)
======================  =====================  =====================
target, hold at FF      14 ends, -10.08        5 ends, -3.84
target, setup at SS     2,833 ends, -403.66    2,809 ends, -403.80
sign-off setup, hold    +48.3, +8.1            +12.8, +8.1
router setup w/o        +40.8                  +8.1
======================  =====================  =====================

The hold cells took nine of the 14 hold ends out of the misses. On the five
``req_tuser`` ends left, the repair stopped where more delay would break
setup. The hold cell on ``pin_user[9]`` (``HB1xp67``) adds 95.5 ps at SS;
the cells took the block's setup slack at sign-off from +48.3 to +12.8 ps,
and this port group's setup with coupling further below the target
(``pin_user[9]`` from -48.3 to -130.5 ps).

.. image:: ../doc/images/tevel_ucm_xtalk.png
   :alt: the 13 cells that the top's crosstalk ECO added, in red, over release 1.1's cells in grey
