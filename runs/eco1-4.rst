eco1-4: first clean release run of the ECO, failed on the new registers' names
==============================================================================

This is ``make signoff`` in a fresh clone of commit c751f89 with an empty
build folder, beside the lock, from 12:17 to 14:35. It rebuilt release 1.0
exactly (final DEF sha256 ``44e5f7ae9e8e``) and the ECO as in run eco1-3
(final DEF sha256 ``b24511ce7cc8``, 521 cells added, 211 removed, none moved
or resized). The equivalence checker, the scan shift (chain 0 at 355), the
reset check, flat timing (+40.82 ps setup at SS, +8.68 ps hold at FF) and
the tile's sign-off passed, each own check with its bad case caught. The
top's sign-off failed on three checks:

::

    FAIL  parasitics   0 of 3 items passed, 2362 s
            fail SS: 53 of 95190 loaded nets have no or partial parasitics (unrouted or open?): _000011_, clknet_leaf_12_axil_clk, clknet_leaf_13_axil_clk, clknet_leaf_14_axil_clk, eco1__000210_ and 48 more
    ERROR power        0 of 1 items passed, 2958 s
            error run: the parasitics do not fit the layout (instance u_control.u_regs.default_category\[15\]$_DFFE_PP_:SI not found)
    ERROR ir           0 of 1 items passed, 2958 s
    SIGNOFF FAIL tevel_ucm_eco1 (not signed off): 27 passed; failed: power, ir, parasitics; not applicable: antenna, rebuilt, faults, record

Every other check passed, among them frozen (7 of 7), goals (7 of 7),
slack (42 of 42), clocks (16 of 16), LVS (7 of 7), DRC (3 of 3, with 95,739
stock-rule markers in 17 rules), coverage and mutants. Sign-off gave
+48.3 ps of setup and +6.7 ps of hold at the top, through the tile's views,
on parasitics that lacked the 53 nets.

Cause
-----

The database keeps a bracket inside a cell's name escaped, as its netlist
reader does (``u_control.u_regs.key_lo\[0\]$_DFFE_PP_``), and writes it so
to DEF. The ECO script created the sixteen ``DEFAULT`` registers under the
netlist's plain names (``default_category[0]$_DFFE_PP_``), so the DEF
carried them with bare brackets, which a DEF reader takes for a bus index.
The netlist and the stage's own parasitics were right, but sign-off, which
reads the DEF, found the registers' pins on none of the nets that reach
them: their clock leaves, their inputs and outputs and the scan nets
beside them, 53 nets. Run eco1-3 ran sign-off with ``--only`` and did not
run the parasitics or power checks, so the fault showed first here.

Fix
---

Commit 104186a: the ECO script gives new cells the escaped names. Run
again from the same release 1.0 build, the stage gave a DEF equal to this
run's but for the sixteen names, and the same netlist and parasitics
(sha256 equal), so the goals of run eco1-3 still hold. Sign-off with
``--only parasitics,power,ir,frozen`` on that layout passed parasitics
(3 of 3), power (4 of 4, 100% of 381,507 pins annotated), IR drop (2 of 2)
and frozen (7 of 7). That build held no sign-off report of the tile, so
its power (19.7 mW) and drop (0.34%) leave the tiles out and are not
figures of the block. Run release-1.1 is the clean
run of the fixed stage.
