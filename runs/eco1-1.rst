eco1-1: the first ECO of DEFAULT, with the select behind the output mux
=======================================================================

The first patch chose the default category as a result moved into the
output register: a no-match flag from the output word's kind and error bits
selected ``DEFAULT`` in place of the category. The patched RTL was
synthesized as release 1.0 was, and the ECO ran on release 1.0's final
database (its DEF has sha256 ``44e5f7ae9e8e``, rebuilt from a clean clone).

Finding the changed registers
-----------------------------

A structural hash of each register's cone, compared by register name,
called 19,412 register and block inputs changed and would have copied
42,257 gates. Synthesis had restructured cones that the patch does not
touch, such as the order queue's read mux ahead of the result buffer, where
the same function came out with its inputs in another order. The cones were
then compared by function: a signature over 4,096 random patterns, and the
SMT solver for the registers of the patched modules (``u_control.u_regs``
and ``u_result``). That left 112, of which 79 were command registers whose
D input differs only because synthesis folds part of the clock gate's enable
into D. Comparing a gated register's next state (enable, D and its own
output) took them out, leaving the expected 34 inputs (``s_axil_rdata[15:0]``,
``s_axil_bresp[1]``, ``s_axil_rresp[1]`` and ``res_tdata[31:16]``) and the
sixteen new registers. The random patterns alone missed the response bits,
which differ only at address 0x024, one pattern in 4,096; the solver found
them.

Repair that kept the start cells
--------------------------------

With start cells under dont_touch alone, repair still moved 4 start cells,
swapped pins on 49, and padded 158 hold ends that already met the margin,
all on nets the ECO had not touched. With the repair options now in the
ECO's own option file (no cell moves, pin swaps, gate clones, buffer
removal or clock tree changes, hold only at ends that miss), and with every
untouched net under dont_touch, 2 start cells still moved: repair had made
room beside a resized new cell. Locking the start cells through repair as
well as through legalization ended that (0 moved, 0 resized).

Result
------

======================================  ===========
figure                                  eco1-1
======================================  ===========
cells added by the edits                225 (16 registers)
gates swept                             129
nets rerouted by the stage              745
setup WNS at global route (ps)          -149.6
setup WNS after routing, SS (ps)        -103.3
hold WNS after routing, FF (ps)         +8.7
router violations, antennas             0, 0
start cells moved, resized              0, 0
======================================  ===========

Every failing path ran from ``u_result.write_index`` through the buffer's
empty flag, the output select, the new no-match flag and the new category
select into ``res_tdata[31:16]``. Release 1.0 keeps 209 to 286 ps on those
ends, but the flag needs the output word's kind and error bits, which are
the last to settle, and then drives sixteen selects, and the start cells on
the path could not be sized:

::

    _098621_/Y (INVx1_ASAP7_75t_R)             1099.92 v   start cells to here
    eco1__123060_/Y (OR3x2_ASAP7_75t_SL)       1146.33 v   no-match flag
    eco1__123063_/Y (OR4x2_ASAP7_75t_SL)       1198.70 v
    rebuffer82972/Y (BUFx12f_ASAP7_75t_SL)     1277.50 ^   fanout 15
    eco1__127501_/Y (AO32x1_ASAP7_75t_SL)      1325.68 ^   category select
    u_result.res_tdata[29]$_DFFE_PP_/D         1390.70 ^   slack -103.27

Not kept. The RTL now chooses the default in each arm of the output select,
from the bypass word and from the buffer's read word, so that the empty flag
stays one mux from the register (run eco1-2). Sign-off was not run on this
layout.
