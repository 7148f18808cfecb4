release-1: both levels signed off from a clean checkout
=======================================================

``make signoff`` ran in a fresh clone of commit 1326b5f with an empty build
folder. It synthesized both levels, laid them out to GDS, collected the
hand-off views, ran the scan shift, reset and flat timing checks with their
bad cases, signed off the tile and then the top with ``--record``, and ran the
floorplan, outline, Vt and drop scripts. It ended with exit 0 after 6,799 s:

::

    SIGNOFF PASS ucm_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS tevel_ucm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The layout repeats exactly. The final DEF, netlist and SPEF of the top, the
tile's DEF, abstract and timing views, and the synthesized top all have the
same sha256 as those of the work tree's run top-5, so the figures of top-5
are those of this layout.

Top
---

=============== ===================================================================
check           figure
=============== ===================================================================
slack           42 of 42; setup +50.9 ps (func, SS, ``req_tdata[199]`` to its
                capture flop), hold +9.1 ps (func, FF); timed through the tile's
                views
clocks          skew 47 ps, port registers within 19.7 ps of their mean
                (30 ps allowed), clock slew 31.5 ps at TT, latency 351 ps
power           146.3 mW on the workload at TT, 124.5 mW of it in the SRAMs;
                each tile with the 6.227 mW of its own run
ir              VDD 1.51% at ``u_bank_d13``, VSS 1.71% (12.0 mV) at
                ``u_bank_p3``, against 2%
size            74,968 cells against 96,000 (64,000 planned)
electrical      13 of 13; worst slew 94 ps against 320 ps
routing         0 opens, 0 shorts, 0 rule violations on 124,937 nets
drc             0 violations; 91,186 markers in 14 rules that stock blocks
                break too, not judged; 183 of the 912 windows run
lvs             7 of 7
coverage        lines 98.3%, branches 97.5%
mutants         27 of 30 (bar 26) and 17 of 20 in control (bar 14)
levels          the tile's own run says PASS
=============== ===================================================================

From the top's report (``-v`` items):

::

    setup/func/SS       0.050865 ns (at least 0), req_tdata[199] to u_req_in.pin_data[199]$_DFF_P_/D
    drop/VDD            1.5066 % (at most 2), 10.5 mV at u_bank_d13 (250.872, 45.36)
    drop/VSS            1.7119 % (at most 2), 12 mV at u_bank_p3 (363, 45.364)
    port_skew/func/SS/clk  0.019734 ns (at most 0.05), mean 0.3353
    slew/func/TT        31.474 ps (at most 60); 0 of 16740 pins over
    mutants all         90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
    mutants control     85 % (at least 70), 17 of 20 caught

The tile passed all 27 of its checks with the figures of its earlier runs:
setup +45.1 ps, hold +9.4 ps, drop 0.37%, 6.227 mW, every one of its 30 and
20 mutants caught.

Own checks in the same run
--------------------------

=========================== =====================================================
script                      result
=========================== =====================================================
scan shift                  16 chains of 339 to 1,611 registers through the
                            tiles' chains, all pass; the bad chain is caught
reset, four-state           0 cycles with an unknown control output after each
                            reset alone and both; the bad RTL is caught
flat timing                 func SS setup +49.0 ps, func FF hold +9.1 ps, top to
                            tile +95.1 ps setup, tile to top +107.2 ps; shift
                            met; the three bad cases are caught
floorplan, tile and top     9 and 10 items pass; the top's cells fill 39.6% of
                            the free area
outline                     die 379.30 x 238.68 um, core 1.600:1 at 48.0%
Vt mix                      3.8% SLVT synthesized, 15.9% in the final netlists
                            of both levels (148,194 cells)
drop of both levels         0.37% + 1.71% = 2.09%, against 3% a rail
=========================== =====================================================

Stage times on 8 threads for the top, with the tile's stages at 4, were 9 s
for the floorplan, 52 s for global placement, 62 s for placement, 137 s for
the clock tree, 102 s for the global route, 100 s for the detailed route and
31 s for the final stage. The top's sign-off run took 85 of the 113
minutes.

Not in this run
---------------

The hand-off views of the whole block (its LEF, Liberty and resolved SDC)
and the long run's keys at the six-lane pass boundaries came in later
commits. ``--release`` was not given. At a release sign-off counts only the
design's own bench, which for the tile is the top's testbench through
``u_bank_d0``: it catches 25 of the tile's 30 mutants (83.3%, 85% needed),
and the other five are caught only by the tile testbench.

The top's three surviving mutants of each draw are listed in the
verification document, section Mutants.
