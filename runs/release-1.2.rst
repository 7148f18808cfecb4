release-1.2: release 1.2, the crosstalk ECO on release 1.1, signed off
=======================================================================

Release 1.2 is commit 7c29bb0; its records land in later commits that change only documents and run records. It applies the crosstalk ECO of runs eco2-3
(tile) and eco2-4 (top) to release 1.1's routed databases. ``make signoff``
ran in a fresh clone of that commit with an empty build folder, beside the
lock, from 22:08 to 00:05 (1:56:21), and ended with exit 0.

It rebuilt release 1.0 first (top final DEF sha256 ``44e5f7ae9e8e``, equal
to release 1.0's), then release 1.1's ECO (``1c11e80651b5``, equal to
release 1.1's), then the crosstalk ECO: the tile's final DEF
``1776e798de01`` and the top's ``7c812f65ea6e``, equal to runs eco2-3 and
eco2-4. The top's stage log::

    eco: 97622 start cells
    eco: 32 nets open to new cells, 0 with a spacing rule
    eco: 0 buffers after drivers and halfway
    eco: 13 cells added, 0 removed, 0 start cells moved, 0 resized, 26 nets to route
    eco: 99 nets over the new cells routed again
    eco: 95696 nets held as special wires (2413789 shapes), 125 to route
    timing: setup worst slack 8.1 ps (register to register 40.82 ps), total negative slack 0.0 ps, hold worst slack 8.7 ps

The equivalence checker proved the top's netlist equal to release 1.1's
patched RTL with ``scan_en`` held at 0, and the tile's equal to its RTL
(``Verdict: EQUIVALENT (exit 0)`` for both).

Own checks on the final netlists, each with its bad case caught::

    check-scan: PASS, 16 chains
    check-scan-bad: the broken chain was caught
    check-reset: PASS, 3 phases
    check-reset-bad: the unreset flop was caught
    flat timing: PASS        (func SS setup +8.04 ps, func FF hold +8.68 ps; shift SS +666.30, FF hold +8.68)
    flat-timing-bad: the tighter clock was caught
    flat-timing-bad: the tile SPEF that lacks nets was caught
    flat-timing-bad: the missing parasitics were caught

Sign-off
--------

::

    SIGNOFF PASS ucm_bank_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tevel_ucm_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

    PASS  frozen       6 of 6 items passed, 674 s
    PASS  power        4 of 4 items passed, 1688 s
            note: each ucm_bank counts with the 6.234 mW of its own run
    PASS  slack        42 of 42 items passed, 1839 s
    PASS  ir           2 of 2 items passed, 2149 s
    PASS  mutants      2 of 2 items passed, 3052 s
    PASS  drc          3 of 3 items passed, 3294 s
            note: the deck ran on 183 of the die's 912 windows; --seed draws others
            note: 96251 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  clocks       16 of 16 items passed, 3757 s
    PASS  routing      6 of 6 items passed, 4402 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: bench_cycles_per_request=4 synth_cells=75030 die_area_um2=90530 core_area_um2=89507
      cell_area_um2=14355 wire_length_um=1.3457e+06 power_mw=144.43 period_ns=1
      setup_slack_ns=0.012803 hold_slack_ns=0.008106 timed_endpoints=73578

After sign-off::

    CHECK_FLOORPLAN PASS: 9 passed, 0 failed, 0 open      (tile, final DEF)
    CHECK_FLOORPLAN PASS: 10 passed, 0 failed, 0 open     (top, final DEF)
    CHECK_OUTLINE PASS: 5 passed, 0 failed, 0 open
    PASS  slvt_share: 3.4% SLVT cells of 93070 over the top and 20 tiles, at most 32%     (synthesized)
    PASS  slvt_share: 10.8% SLVT cells of 121975 over the top and 20 tiles, at most 32%   (final)
    PASS  both levels: 2.093% of the supply, at most 3.0% a rail   (tile 0.380%, top 1.714%)
    clock nets: 20, 0 of them changed      (tile, against release 1.1's final DEF)
    clock nets: 1615, 0 of them changed    (top, against release 1.1's final DEF)

Crosstalk, from ``make xtalk`` on the final layouts against this run's
sign-off (reports ``build/xtalk/tile`` and ``build/xtalk/top``)::

    PASS  ucm_bank/analysis: every session, extraction, end list and probe as required
    PASS  ucm_bank/target/hold_func: 0 ends miss at FF, worst 4.27 ps at u_sram.u_memory/wd_in[111]
    PASS  ucm_bank/target/hold_shift: 0 ends miss at FF, worst 4.27 ps at u_sram.u_memory/wd_in[111]
    PASS  ucm_bank/target/setup_func: 0 ends miss at SS, worst 0.43 ps at request_valid$_SDFF_PP0_/D
    PASS  ucm_bank/target/setup_shift: 0 ends miss at SS, worst 8999.35 ps at request_valid$_SDFF_PP0_/D
    XTALK PASS: 5 passed, 0 failed, 0 open
    PASS  tevel_ucm/analysis: every session, extraction, end list and probe as required
    FAIL  tevel_ucm/target/hold_func: 5 ends miss at FF, worst -3.84 ps at u_req_in.pin_user[6]$_DFF_P_/D
    PASS  tevel_ucm/target/hold_func/bound: 5 ends and worst -3.84 ps against the pending row's 5 ends and -3.84 ps
    FAIL  tevel_ucm/target/hold_shift: 5 ends miss at FF, worst -3.84 ps at u_req_in.pin_user[6]$_DFF_P_/D
    PASS  tevel_ucm/target/hold_shift/bound: 5 ends and worst -3.84 ps against the pending row's 5 ends and -3.84 ps
    FAIL  tevel_ucm/target/setup_func: 2809 ends miss at SS, worst -403.80 ps at u_control.u_regs.s_axil_rdata[25]$_DFFE_PP_/D
    PASS  tevel_ucm/target/setup_func/bound: 2809 ends and worst -403.80 ps against the pending row's 2809 ends and -403.80 ps
    PASS  tevel_ucm/target/setup_shift: 0 ends miss at SS, worst 441.76 ps at u_control.u_sync_axil.first$_DFF_PN0_/RESETN
    XTALK OPEN: 5 passed, 0 failed, 3 open

The three FAIL lines are the open items of ``signoff/pending``; the
analysis's figures equal run xtalk-3's.

Figures
-------

==================================  ==============  ==============
figure                              release-1.1     release-1.2
==================================  ==============  ==============
cells as placed, both levels        119,042         121,975
tile cells as placed                1,372           1,518
top cells as placed                 91,602          91,615
sign-off setup, tile / top (ps)     +45.1 / +48.3   +25.2 / +12.8
sign-off hold, tile / top (ps)      +9.4 / +8.1     +10.8 / +8.1
flat timing setup / hold (ps)       +40.8 / +8.7    +8.0 / +8.7
crosstalk target, tile              missed          met
crosstalk target, top               missed          open (2,809
                                                    setup, 5 hold)
power on the workload (mW)          144.2           144.4
tile power (mW)                     6.227           6.234
static drop, both levels            2.085%          2.093%
clock slew at TT (ps)               36.8            36.8
clock skew, insertion at SS (ps)    41, 362         43, 362
port registers from the mean (ps)   14.5            14.6
Vt mix, SLVT share                  11.1%           10.8%
DRC stock markers, 183 windows      95,739          96,251
mutants, top / tile (of 30 and 20)  27, 18 / 30, 20 27, 18 / 30, 20
==================================  ==============  ==============

Every figure of the crosstalk target is an estimate of the router's
coupling model; sign-off times no coupling. CI (``.ci/run`` in a fresh
clone with an empty ``HOME``) passed 15 steps, 0 failed, in 1,019 s on
commit 7c29bb0, run beside this release run's sign-off.

.. image:: ../doc/images/tevel_ucm_xtalk.png
   :alt: the 13 cells that the top's crosstalk ECO added, in red, over release 1.1's cells in grey
