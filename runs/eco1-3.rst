eco1-3: the ECO stage as it stands, first recorded run
======================================================

This is ``make eco`` in a clone of commit 3bde246, whose build had rebuilt
release 1.0 from an empty folder (final DEF sha256 ``44e5f7ae9e8e``, equal
to release 1.0's). The routed nets that stand for old signals are now
proved equal to them, so 10 gates that repair had rebuilt under their old
names are copied instead of reused.

::

    new registers: 16
    changed register and block inputs: 34
    clock gate inputs rebuilt: 0
    gates copied: 357
    signals taken from the routed design: 467 (10 places refused, where the routed net differs)
    solver: 1167 proved equal, 171 different, 0 undecided (copied)

    eco: 373 cells added, 16 of them registers
    eco: 211 gates swept
    eco: 16 registers stitched in front of u_control.u_regs.s_axil_rdata\[0\]$_DFFE_PP_
    eco: 0 start cells moved, 0 resized, 1063 nets rerouted
    timing: setup worst slack 40.8 ps (register to register 296.69 ps), total negative slack 0.0 ps, hold worst slack 8.7 ps

Correction (release 1.2): the "register to register" figure of this line
was the worst end of the first path group that the report listed,
``axil_clk``'s (``u_control.u_regs.row[42]``), not the block's. The block's
worst end, +40.8 ps at ``u_result.res_tdata`` from ``u_path_probe``, runs
from register to register too. The stage summary now gives the worst over
every group (``register to register 40.82 ps`` for this layout).

The sixteen ``DEFAULT`` registers sit at the north edge of the channel, at
x = 203 to 232 um, beside the register file, on the clock leaves of their
nearest ungated ``axil_clk`` registers. Most new gates and buffers lie
along the channel's north edge and at its east end beside the result
registers (picture below). Repair added 148 buffers and sized new cells
only.

======================================  ===========  ===========
figure                                  eco1-2       eco1-3
======================================  ===========  ===========
cells added by the edits                370          373
gates swept                             210          211
cells added, sign-off's count           not run      521
nets rerouted, stage / sign-off         1,139 / -    1,063 / 1,939
setup WNS at global route (ps)          +42.4        +21.9
setup WNS after routing, SS (ps)        +57.8        +40.8
hold WNS after routing, FF (ps)         +8.7         +8.7
router violations, antennas             0, 0         0, 0
start cells moved, resized              0, 0         0, 0
equivalence with the patched RTL        fails        passes
======================================  ===========  ===========

The equivalence checker proved the ECO's netlist equal to the patched RTL
with scan held off, and every register of ``u_control.u_regs`` and
``u_result`` matched the patched synthesis over 4,096 random patterns (921
registers). Sign-off on this layout, with ``--only``:

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 63 s
    PASS  bench        16 of 16 items passed, 234 s
    PASS  frozen       7 of 7 items passed, 390 s
            note: placement: frozen.except allows 211 changes
            note: clock_tree: frozen.except allows 16 changes
    figures: cells_added=521 cells_removed=211 cells_resized=0 cells_moved=0 nets_rerouted=1939
    PASS  coverage     3 of 3 items passed, 243 s
    PASS  mutants      2 of 2 items passed, 874 s

The router moved 876 nets beside the 1,063 whose pins changed. The ECO's
goals in ``signoff/tevel_ucm_eco1.toml`` were set from these figures:
at most 521 cells added, 211 removed and 1,939 nets rerouted, none moved or
resized. The own checks passed on this layout: the scan shift found chain 0
at 355 and the other fifteen chains as before, the reset check passed on
the patched RTL, flat timing of both levels gave +40.82 ps of setup at SS
and +8.68 ps of hold at FF, and every bad case was caught. The paths from
``DEFAULT`` to ``res_tdata[31:16]`` keep 73.9 ps of hold at FF and 664 ps of
setup at FF.

The worst setup path is now the ECO's: from ``u_path_probe.order_read[0]``
through the order queue's read mux and the bypass arm's default select into
``res_tdata[21]``, at +40.8 ps, where release 1.0's worst path kept +57.8 ps.
Sign-off's slack, clocks, DRC, LVS and power were not run on this layout;
the release run does them.

.. image:: ../doc/images/tevel_ucm_eco.png
   :alt: cells that the ECO added, in red, and the sixteen DEFAULT registers, in blue, over release 1.0's cells
