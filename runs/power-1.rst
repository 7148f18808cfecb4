power-1: where release 2.0's power goes
=======================================

Release 2.0 signs off at 145.6 mW on the workload at TT, and 124.7 mW of
that is the twenty tiles. Release 2.1 gates the tile's SRAM clock and
measures its tile on release 1.1's patched top bench, so we measured
release 2.0's final tile again on that bench, with power from
``dut.u_bank_d0`` (``make power-1``, ``signoff/ucm_bank_21.toml`` with
release 2.0's tile, release 1.0's synthesized tile netlist and the tile
design that ``make r21-source`` writes)::

    PASS  power        3 of 3 items passed, 137 s
    figures: power_mw=6.2335
    SIGNOFF PARTIAL ucm_bank_21 (not signed off): 1 passed; not run: lock, design, ...

The tile gives 6.2335 mW, as release 2.0's own tile run did on release
1.0's bench (6.233478 against 6.233489 mW). The patched bench runs the
workload for 27,668 cycles instead of 27,662, and ``u_bank_d0`` has 2,476
accesses on both. The top needed no new run, because release 2.0's top
already ran on the patched bench (run release-2.0).

``make power-classes`` (``scripts/power_classes.py``) sorts both runs'
instance tables into classes and writes ``build/power-1/classes.txt``.
Registers, clock gates and fill are known by their master. A buffer or
inverter is classed by the name that its maker gave it: ``clkbuf_*``,
``sram_clock_buffer`` and ``axil_clk_delay*`` are clock tree, ``hold*``
are hold cells, ``input*`` and ``output*`` are port buffers, and
``rebuffer*``, ``load_slew*``, ``max_length*``, ``xtalk_buf*`` and the
other names of repair are repeaters. Cells named ``_N_`` by synthesis or
``remapN`` (logic that repair rebuilt) are other logic. Any other name on
a buffer, or a master of no known family, stops the script. The clock
tree by name must also equal the cells found by tracing every register,
SRAM and tile clock pin back through buffers and gates, and it does at
both levels (2,059 cells at the top, 20 in the tile). The SRAM's clock pin
is Liberty's 1.345 pJ an edge at 2e9 edges a second, 2.690 mW, and the
rest of the SRAM's own figure is its other pins and leakage. The classes
add up to each report's power, internal, switching and leakage figures
within 0.001 mW.

By class
--------

The block is counted as sign-off counts it, with every tile copy at the
tile run's power, so it is 20.912 mW of the top's own plus 20 x 6.2335 mW.

=========================== ========== ======== ========= ======= ======== ======
class                       tile cells tile mW  top cells top mW  block mW share
=========================== ========== ======== ========= ======= ======== ======
SRAM clock pin              1          2.6900                     53.800   37.0%
SRAM other pins and leakage 1          0.1448                     2.896    2.0%
SRAM allowance              1          3.0000                     60.000   41.2%
registers                   388        0.2468   16,756    7.681   12.617   8.7%
clock tree and clock gates  20         0.1310   2,059     7.401   10.020   6.9%
hold cells                  257        0.0024   5,118     0.236   0.285    0.2%
repeaters and buffers       127        0.0053   11,135    1.667   1.772    1.2%
port buffers                215        0.0040   511       0.041   0.121    0.1%
other logic                 512        0.0093   57,473    3.887   4.072    2.8%
total                                  6.2335             20.912  145.582
=========================== ========== ======== ========= ======= ======== ======

Leakage is 0.131 mW in the tile, nearly all the SRAM's Liberty figure,
and 0.430 mW at the top, 92% of it in SLVT cells. The top's own power by
unit follows. A cell whose name holds no unit takes the unit of the
nearest named register across nets of at most 16 loads, and a clock cell
takes the unit of the registers that it clocks where they share one.

============================ ========= ======== ======== ========
unit                         registers clock    other    total
============================ ========= ======== ======== ========
``u_lanes``                  2.141     0.845    2.765    5.752
``u_probe_xbar``             1.695     0.749    1.011    3.455
clock of several units                 2.902             2.902
``u_control``                1.419     0.532    0.485    2.436
``u_normalizer``             0.570     0.730    0.318    1.618
``u_req_in``                 0.713     0.403    0.379    1.495
``u_resolve``                0.605     0.454    0.403    1.462
``u_path_probe``             0.317     0.282    0.310    0.909
clock of the tiles                     0.380             0.380
``u_result``                 0.138     0.101    0.024    0.262
buffer trees of wide nets                       0.124    0.124
top level                    0.084     0.021    0.011    0.116
bank tiles (20)                                          124.670
============================ ========= ======== ======== ========

Accesses of each bank
---------------------

The bank's SRAM is enabled by ``ce_in = request_valid & ~scan_en``, where
``request_valid`` is ``req_valid`` registered. The top's activity gives
the duty of each copy's ``req_valid`` pin over the 27,668 cycles of the
workload, and since the run has no cell delays, duty x cycles is a whole
number of cycles with the request raised. ``scan_en`` has a duty of 0 at
every copy, so the SRAM is enabled in as many cycles. As a cross-check,
the tile run's own ``u_sram.u_memory.ce_in`` is high for 2,476.0 cycles,
as ``u_bank_d0``'s ``req_valid`` is at the top. The last column is the
SRAM clock pin that each copy would draw behind release 2.1's gate, the
rate times 2.690 mW.

========== ======== ====== ============
copy       accesses rate   gated pin mW
========== ======== ====== ============
u_bank_d0  2,476    8.95%  0.241
u_bank_p0  2,374    8.58%  0.231
u_bank_p1  2,080    7.52%  0.202
u_bank_d12 2,019    7.30%  0.196
u_bank_d7  1,745    6.31%  0.170
u_bank_d8  1,666    6.02%  0.162
u_bank_d4  1,573    5.69%  0.153
u_bank_d6  1,518    5.49%  0.148
u_bank_d14 1,502    5.43%  0.146
u_bank_d13 1,450    5.24%  0.141
u_bank_d10 1,411    5.10%  0.137
u_bank_d1  1,390    5.02%  0.135
u_bank_d9  1,387    5.01%  0.135
u_bank_d3  1,356    4.90%  0.132
u_bank_d5  1,320    4.77%  0.128
u_bank_d11 1,294    4.68%  0.126
u_bank_d15 1,154    4.17%  0.112
u_bank_d2  1,151    4.16%  0.112
u_bank_p2  1,128    4.08%  0.110
u_bank_p3  848      3.06%  0.082
all        30,842   5.57%  2.999
========== ======== ====== ============

The busiest copy is ``u_bank_d0``, ahead of ``u_bank_p0`` by 102
accesses, so release 2.1's tile bench keeps ``dut.u_bank_d0``.

What each large class can give
------------------------------

Four classes are above 5% of the block, and the registers are split by
level below because their measures differ. All the savings are estimates
from this run's tables.

=========================== ======== ========================================= ============
class                       block mW measure                                   saves, mW
=========================== ======== ========================================= ============
SRAM clock pin              53.800   SRAM clock gate, release 2.1              48.99
SRAM allowance              60.000   none, the specification's 3 mW a macro    0
registers (tile)            4.936    compare stage on the SRAM's gated clock   1.10
registers (top)             7.681    more clock gates, later release           up to 3.3
clock tree and clock gates  10.020   free-running leaves, later release        up to 2.2
=========================== ======== ========================================= ============

With the SRAM gate, ``u_bank_d0``'s clock pin falls from 2.690 to
0.241 mW (8.95% x 2.690), and the tile to about 3.784 mW, within release
2.1's goal of 4.3 mW. Sign-off counts every copy at that figure, so the
block falls to about 96.6 mW (20.912 + 20 x 3.784). With each copy at
its own rate the pins would take 2.999 mW in all and the block about
94.8 mW. The gate's own cell is not counted. The tile's
``sram_clock_buffer`` (0.019 mW, on the free clock today) saves up to
0.35 mW more over the block if the new layout puts it behind the gate.

The tile's compare-stage registers, ``compare_sig`` and ``compare_slot``
(45 bits), take 0.0603 mW a tile, 0.0578 mW of it internal, because they
are clocked every cycle. They load on the same edges as the SRAM, when
``request_valid`` is set, and only ``compare_valid`` and ``compare_read``
must see the other edges. Clocked from the SRAM's gate they would draw
8.95% of that, saving 0.055 mW a tile and 1.10 mW over the block (1.07 mW
with a gate of their own at the top's mean of 1.37 uW a gate). It pays,
for no extra cell, and it is 1.1% of the block after release 2.1. It is
an RTL change on the tile, and the 45 clock pins move to the gated
branch, so the tile's clock tree, equivalence and tests must be run again. The request registers (119 bits, 0.147 mW a tile) would give about
2.6 mW more, but their enable is ``req_valid`` at the tile's pins, which
arrives 730 ps into the cycle and leaves a gate at most 270 ps, so we
have not counted it.

At the top, 13,536 registers sit behind synthesis's 905 clock gates at a
mean of 0.244 uW, and 3,220 run on the free clock at 4.374 mW. Of these,
1,386 have an enable in synthesis that was built as a multiplexer
(1.772 mW) and 1,834 have none (2.602 mW). Gated as the others are, about
15 registers a gate, they would save about 1.3 and 2.0 mW. The second
figure needs enables in the RTL and is an upper bound, because not every
one of those registers can hold its value in most cycles. The
free-running leaf buffers (403 cells, 3.465 mW) drive 3,807 sinks, 3,220
of them those registers. In proportion to their sinks they would lose
about 2.7 mW, less about 0.5 mW for new gated leaves. Both need a new
synthesis and layout of the top, whose crosstalk closure took release
2.0's layout runs layout2-1 to layout2-7, so they wait for a later
release. Together they are at most about 5.5 mW, 3.8% of today's block.

Not checked
-----------

The SRAM's power rests on its typical fakeram Liberty view and the
3 mW allowance, so every SRAM figure is an estimate, and glitch power is
left out because the activity comes from a run without cell delays. Only
the TT corner was run. The estimates after a change come from this run's
tables, not from runs of the changed design. The unit of a cell without
one in its name is a nearest-register guess. The top's tile row is release
2.0's tile run on release 1.0's bench, and the block above uses this
run's tile. The two differ by 0.0002 mW over the twenty copies. ``make power-classes-bad``
runs a small hand-made run that passes, then four copies of it that the
script rejects: an unknown master, a row without its total, a report
0.01 mW above the classes and an SRAM clock pin without activity.
