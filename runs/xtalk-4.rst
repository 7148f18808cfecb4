xtalk-4: crosstalk across the levels, flat, on release 1.2
==========================================================

``make xtalk-flat`` (the scripts of commit 73cc003; ``XF_CONFIG=tevel_ucm_eco2``)
on release 1.2's final layouts (top ``7c812f65ea6e``, tile
``1776e798de01``), judged from the per-level analysis of the same layouts
(run xtalk-3's figures, rerun with sign-off's parasitics and slack). The
merge put the twenty tiles' cells and wiring into the top's DEF in their
places and orientations, with names inside a tile such as
``u_bank_d0.u_sram.u_memory``::

    components: top 946921 - 20 + 20 x 25085 = 1448601, flat 1448601; 121995 netlist cells all present
    nets: top 95821 + 20 x 1770 - 4340 joined = 126881, flat 126881; 0 differ from the netlists
    pins joined: 4340 (netlists 4340)
    merge_def: PASS

The router read the flat DEF and extracted it with couplings by pairs
without a fault (316,734 fF of wire, 236,150 fF coupled, 74.6%), and timed
both modes at SS and FF, plain, without and with coupling, in 126 s. The
run without coupling equalled the plain run at every end, and paths inside
one level timed as that level's run without coupling (median 0.0 ps).

Coupling between the levels is 1,422 fF, 0.6% of the flat coupling: 831 fF
between top nets and tile nets, 592 fF on the tile parts of nets joined at
a tile pin beyond the tile's own extraction, and none between tiles. The
largest pairs are top M7 wires straight above a tile's M5 wires where M6
between them is empty:

======= ============= ======================== ==============================
fF      top net       tile net                 where
======= ============= ======================== ==============================
2.741   ``net61478``  ``u_bank_d8.net300``     M7 over M5, 68.3 um
1.214   ``_029701_``  ``u_bank_d8._0600_``     M7 over M5, 31.1 um
1.079   ``_048396_``  ``u_bank_d9.net155``     M7 over M5, 26.0 um
1.005   ``net59336``  ``u_bank_d8._0633_``     M7 over M5, 31.4 um
0.723   ``net59449``  ``u_bank_d8._0634_``     M7 over M5, 33.0 um
======= ============= ======================== ==============================

A level end is judged at its own level's judged figure plus the flat run's
extra delta (its flat delta less the level deltas along the path):

====== ===== ===== ====== ====== ======================================= ============
level  mode  side  judged misses worst (ps)                              per level
====== ===== ===== ====== ====== ======================================= ============
tile   func  setup 18,508 0      +3.65 ``u_bank_d4.request_entry[25]`` D +0.43
tile   func  hold  18,496 1      -0.26 ``u_bank_p2.request_sig[2]`` SI   +4.27
tile   shift hold  18,476 1      -0.26, the same end                     +4.27
top    func  setup 36,781 2,739  -406.46 ``s_axil_rdata[25]``            -403.80
top    func  hold  36,777 5      -3.84 ``u_req_in.pin_user[6]``          -3.84
====== ===== ===== ====== ====== ======================================= ============

Shift setup meets at both levels. The tile's miss is its first scan flop in
``u_bank_p2``, fed from ``u_bank_d1`` through the top: its scan input's net
couples 0.31 and 0.24 fF to top nets above it, an extra of -10.16 ps
against its own budget at ``scan_in``. The whole flat path still holds by
+144.9 ps with coupling.

The margin a tile end needs for the top's wires, from the worst extra on
tile ends:

=========== ===================== ============================= ===========
side        worst extra (ps)      at                            1% below
=========== ===================== ============================= ===========
func setup  -35.1                 ``u_bank_d4.rb_entry[27]`` D  -28.5
shift setup -17.1                 ``u_bank_d1.rb_entry[27]`` D  -14.7
hold        -10.2                 ``u_bank_p2.request_sig[2]``  -2.3
=========== ===================== ============================= ===========

The setup extras inside the tiles fall on paths with over 200 ps of slack
and the cross-level couplings on them are at most 0.05 fF a net, so they
most likely come from the flat timing's real input arrivals rather than
from the top's wires; that was not separated. On the port registers the
extra is -4.8 to +10.6 ps in setup. The tile therefore keeps its setup and
takes 10.2 ps more hold where it misses (run tile2-1).

``make xtalk-flat-bad`` caught a hand-made tile DEF that lacks a net, the
real tile DEF without one net, a flat DEF without one tile's wiring (the
router refused to extract it) and the top's clocks 10% faster. Not done:
the aim's full setting, the TT corner, a noise screen, and a sign-off
baseline of the flat layout, which sign-off does not time.
