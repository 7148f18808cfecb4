bank-1: the tile from placement to GDS
======================================

The first full layout of ``ucm_bank``, from the synthesized netlist to a GDS,
its views for the top, and a whole sign-off run. The flow is ``make
layout-bank`` at commit 60a3eed (the layout itself is unchanged since
6637cfa), on 4 threads, and takes about 40 s. Sign-off ran as ``signoff run
signoff/ucm_bank.toml --out build/signoff_runs/bank -j 4 --record`` in 19
minutes, on a clean export of that commit with the same build folder, and
ends ``SIGNOFF OPEN``. Figures per stage are in ``runs/runs.csv``.

Stages
------

The flow's own figures time the layout constraints (``scan_en`` as an input
on ``clk``) at SS and FF together, from placement estimates up to the clock
tree, from global routes after it, and from extracted parasitics at the end.
Sign-off times each mode and corner alone with ``scan_en`` held, which is
why its worst slacks differ.

==========  =========  ==============  ======  ===========  ========  =========
stage       setup WNS  register to     TNS     hold WNS     cells     cell area
            (ps)       register (ps)   (ps)    (ps)                   (um2)
==========  =========  ==============  ======  ===========  ========  =========
place       +63.8      +242.0          0       +15.1 [1]    1,168     219.1
cts         +10.3      +138.0          0       +7.8         1,366     232.0
groute      +14.5      +122.8          0       +1.9         1,372     232.5
final       +21.5      +135.3          0       +0.4         1,372     232.5
sign-off    +45.1      --              0       +9.4         1,372     232.5
==========  =========  ==============  ======  ===========  ========  =========

[1] ideal clocks, before hold repair. Cell counts and areas leave out the
SRAM, taps and fillers.

The global route ended without overflow (346 tracks over on its first
routes, 0 at the end), using 15% of the tracks (M3 27%, M5 12%), with the
tightest gcell at 106% beside the read data pins where the band under the
SRAM begins. The detailed router left no violation, and the tile draws
nothing above M5.

The worst setup path at sign-off is a port input into a port register,
which is the budget's own path:

::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: request_valid$_SDFF_PP0_
                                  0.7300    0.8511 ^ input external delay
         2    3.0298    0.0755    0.0688    0.9215 ^ input103/Y (HB2xp67_ASAP7_75t_R)
         1    0.7315    0.0151    0.0440    0.9654 ^ _1445_/Y (AND2x2_ASAP7_75t_R)
                                            0.0451   slack (MET)

The worst hold path is likewise an input (``wr_entry[2]`` at FF, +9.4 ps),
which leaves the 4 to 6 ps that hold inside a block was seen to lose in flat
timing. The worst register-to-register path is probe cycle 3, from the SRAM
through the signature compare to ``resp_category``, with 135 ps to spare on
extracted wires at SS. Its logic takes 587 ps after the SRAM's 240 ps, more
than the specification's estimate of about 385 ps.

The SRAM clock
--------------

The tree builder gave the SRAM a branch of its own, which clocked it 76 ps
ahead of the registers at SS but made the registers' tree 179 ps long. We
take the SRAM's clock pin off the net before the tree is built and hang it,
after, on the tree's root net through a ``BUFx12f`` beside the pin. The
registers' tree then has three levels and 131 ps, and the SRAM is clocked
44 ps ahead of them at SS (16 ps at FF). The top balances its own tree to
the tile's insertion delay, so the shorter tree saves it about 50 ps of
clock delay across the block. The SRAM's inputs then need hold cells, which
the strip has room for (it is 24% full). Each row below is the clock stage
on the same placement, with port buffers and delay cells:

==================================  ==============  ==============  ======  ===========
SRAM clock                          SRAM / regs,    SRAM / regs,    hold    at SRAM
                                    SS (ps)         FF (ps)         cells   inputs
==================================  ==============  ==============  ======  ===========
tree builder's own branch           102 / 179       56 / 91         84      0
buffer beside the pin, root net     87 / 131        46 / 63         176     101
(chosen)
buffer at the clock port            114 / 109       82 / 53         257     204
==================================  ==============  ==============  ======  ===========

A buffer at the clock port has to drive the 85 um wire up the strip with
the SRAM's 25 fF pin at its end, which takes 73 ps and gives a slew of
168 ps, so that clock came later than the registers'. A first try that fed
the buffer from the root buffer's output clocked the SRAM only 8 ps ahead at
SS and took 506 hold buffers.

Note that the specification (Sizes and margins, Hold at FF) says that the
SRAM can be clocked late to save hold buffers. It is an early SRAM clock
that saves them, since the SRAM's hold check is against data launched on the
same edge, and probe cycle 2 (request register to the SRAM, 270 of 1,000 ps
used) is the cycle that gives the time.

Ports and hold cells
--------------------

Sign-off wants a buffer at every port, and the port budgets count one, so
placement now puts a ``BUFx3`` on each of the 215 signal ports. Every input
has a 0 ps minimum delay from the mean clock arrival, so each needs 25 to
40 ps more at FF. The kit's delay cells (``HB1xp67`` to ``HB4xp67``), which
the flow bars elsewhere, are freed for hold repair: with plain ``BUFx2``
cells and no port buffers the same stage took 381 hold buffers, with delay
cells 261, and with port buffers 176. Hold repair also turned many port
buffers into delay cells, so the final tile holds 282 of them.

Sign-off
--------

Every layout check passed: placement, grid, routing (no router violation,
no open, short or wire above M5), LVS by net trace (the SRAM a black box by
its LEF pins), DRC (no marker beyond the 4,468 in the nine rules that stock
blocks break too, 2,700 of them ``V4.M5.AUX.2`` in the grid's via arrays),
equivalence of the routed netlist, setup and hold in both modes at SS, TT
and FF, clocks (port registers within 3.4 ps of the mean, clock slew
25 ps), electrical limits and port buffers, power (6.23 mW, 5.83 of it the
SRAM with its 3 mW) and IR drop (0.37% against the tile's 1%). The bench,
the netlist simulations and the RTL checks passed too.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
            note: 4468 markers lie in 9 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed
    OPEN  mutants      1 of 2 items passed
    figures: ... cell_area_um2=232.51 wire_length_um=16929 power_mw=6.2271 period_ns=1
             setup_slack_ns=0.045051 hold_slack_ns=0.009393
    SIGNOFF OPEN ucm_bank (not signed off): 25 passed; open: mutants

The run wrote its figures to ``runs/signoff.csv``. The GDS is written
without timestamps, so the same layout gives the same file, by whose digest
the top's sign-off finds this run. The lock check had nothing to compare in
the export and was not run there; it passed in the work tree.

Failed or not checked
---------------------

The first sign-off run on this layout failed ``gatesim`` on every test: the
result stage's outstanding-count assertion fired at 1 ns from a random or
all-ones power-up, with the tile's RTL in place of its netlist too, because
the bench's ``rst_n`` started low and the asynchronously reset synchronizers
never saw an edge. The bench now drops its resets just after time zero, and
at commit 60a3eed ``bench`` and ``gatesim`` (24 runs, synthesized and routed
netlists) pass on this layout.

``mutants`` fails: 25 of 30 mutants of the tile are caught (83.3%, 85%
needed). The survivors are in the tile's RTL (``request_valid`` and
``compare_valid`` stuck at 1, the read-back hit slot, ``resp_slot`` and the
held reset), which the top's bench does not tell apart. This is the bench's
to close and stands in ``signoff/pending``. With it the tile is open, not
signed off.

The SRAM's timing rests on its typical-only view with a 10% derate, so the
slacks of probe cycles 2 and 3 and the SRAM's part of the power and IR drop
are estimates. ASAP7 has no antenna rules and no LVS deck, so LVS is a trace
of the GDS's metal to the cells' pins. The DRC deck ran on all 27 windows of
the die. The tile's views were not yet read by a top that is routed.

Floorplan trials
----------------

Two settings of the tile's floorplan were chosen by trial on this netlist,
each judged at global route. The gap between the logic strip and the SRAM's
pins was 0.54 um at first, and the global route then filled the gcells
beside the read and write data pins to 104% of what the detailed router can
use. With 1.08 um the worst gcell came to 102%, in the corner where the
read data pins meet the band under the SRAM. Global placement aims at 50%
density, which spreads the logic along the SRAM's pins. At 70% the logic
gathered at the ports, and the worst path between registers had 147 ps of
slack instead of 197 ps.

Before sign-off, the flow's own drop estimate, with the typical view, the
SRAM at 3 mW on top of its Liberty power and 7.1 mW for the tile, gave
0.43% against the tile's 1%. Sign-off's ir check measured 0.37%.
