release-2.2: release 2.2, the write handshake and the clock offset, signed off
==============================================================================

Release 2.2 is commit e9b22bc. Its records land in later commits that change
only documents, run records and the picture's make target. ``make signoff``
ran in a fresh clone of that commit, beside the lock, with an empty build
folder (a link to ``/var/cache``), from 01:00 to 02:00 on 2026-12-23. It
took 3,573 s and ended with exit 0. An earlier start in a clone that was not
beside the lock was stopped once its tile sign-off had judged no lock. Its
layouts and hand-off were the same bytes as this run's.

Rebuilds on the way
-------------------

Releases 1.0 to 2.0 were rebuilt from the RTL. The recipe checks four final
DEFs against their recorded sha256:

::

    build/ucm_bank_xtalk/final/ucm_bank.def: OK      (release 1.2's tile)
    build/tevel_ucm_xtalk/final/tevel_ucm.def: OK    (release 1.2's top)
    build/ucm_bank_2/final/ucm_bank.def: OK          (release 2.0's tile)
    build/tevel_ucm_2/final/tevel_ucm.def: OK        (release 2.0's top)

Release 1.1's ECO ran with the ECO script as it now stands, which release
2.2 changed (the placement of a gate with no neighbour under 64 pins, the
scan stitch skipped when no register is added, the repair after routing
where the options ask for it). Release 1.2's top, which starts from release
1.1's final top, came out equal, so release 1.1's did too as far as 1.2
reads it.

The ECO
-------

``make layout-top22`` on release 2.0's repaired top:

::

    eco: 99072 start cells, 67 ends, 67 nets open to new cells
    eco: 168 cells added, 0 removed, 0 start cells moved, 0 resized, 235 nets routed again
    eco: 242 cells added, 0 of them registers
    eco: 276 gates swept
    eco: 0 start cells moved, 0 resized, 537 nets rerouted
    eco: 2601 held nets opened on paths below 10 ps with coupling
    timing: setup worst slack 50.4 ps (register to register 63.79 ps), total negative slack 0.0 ps, hold worst slack 9.3 ps

The final DEF is ``70dd767578a9``, equal to run eco3-4's. Against release
2.0's final DEF, ``scripts/def_net_diff.py`` counts 449 nets added, 276
removed and 567 changed, four of them clock nets (leaves of ``axil_clk``
and of one of its gates) whose wires the router moved beside new cells. No
clock cell changed, and sign-off's frozen check keeps the clock tree. The
equivalence checker proved the final netlist, and in CI's step the patched
synthesis, equal to the patched RTL with ``scan_en`` held at 0.

The reset case without the mend (``make bench-22-unmended``):

::

    ERROR cycle 12766 (12766000): STATUS 00000003 9 cycles after a register reset cut off a COMMAND write, expected ready and idle
    ERROR cycle 12802 (12802000): read of 020 gave 00000001 00, expected 00000000 00
    ERROR cycle 12874 (12874000): domain bank 3 row 45 holds 00000000000000001077700123456789 after a cut-off insert, expected empty
    bench-22-unmended: the cut-off command was caught without the mend

Own checks
----------

On release 2.2's netlists and parasitics, release 2.0's tile and the patched
RTL (``make top22-checks``), each with its bad case caught:

::

    check-scan: PASS, 16 chains
    check-scan-bad: the broken chain was caught
    check-reset: PASS, 3 phases
    check-reset-bad: the unreset flop was caught
    flat timing: PASS
    flat-timing-bad: the tighter clock was caught
    flat-timing-bad: the tile SPEF that lacks nets was caught
    flat-timing-bad: the missing parasitics were caught
    flat-timing-bad: a hold margin of 100 ps was caught

Flat timing across both levels under release 2.2's constraints, in ps:

::

    mode  corner  setup WNS  hold WNS  clk>axil setup  clk>axil hold  axil>clk setup  axil>clk hold
    func  SS          51.36     22.13          181.78          84.87          139.79          74.83
    func  FF         183.74     10.11          345.49          24.29          379.43          19.15

Floorplan, outline, Vt mix and drop:

::

    CHECK_FLOORPLAN PASS: 9 passed, 0 failed, 0 open      (tile, final DEF)
    CHECK_FLOORPLAN PASS: 10 passed, 0 failed, 0 open     (top, release 2.0's placement DEF)
    CHECK_OUTLINE PASS: 5 passed, 0 failed, 0 open
    PASS  slvt_share: 3.7% SLVT cells of 92728 over the top and 20 tiles, at most 32%     (synthesized)
    PASS  slvt_share: 16.3% SLVT cells of 123605 over the top and 20 tiles, at most 32%   (final)
    PASS  both levels: 2.093% of the supply, at most 3.0% a rail

Sign-off
--------

::

    SIGNOFF PASS ucm_bank_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tevel_ucm_22: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS  frozen       7 of 7 items passed, 287 s
            note: placement: frozen.except allows 276 changes
    PASS  drc          3 of 3 items passed, 1583 s
            note: the deck ran on 183 of the die's 912 windows; --seed draws others
            note: 97982 markers lie in 17 rules that stock blocks break too, and are not judged

Both runs had ``--record``. Their rows are in ``runs/signoff.csv``.

==============================  =============  =============
figure (top)                    release-2.0    release-2.2
==============================  =============  =============
setup at SS (ps)                +56.8          +56.4
hold at FF (ps)                 +10.3          +9.9
flat setup / hold (ps)          +50.9 / 10.4   +51.4 / 10.1
power at TT (mW)                145.6          145.5
drop, top / both levels (%)     1.714 / 2.093  1.714 / 2.093
clock slew at TT (ps)           37.4           37.7
port registers from mean (ps)   22             21
cells placed (top)              93,052         93,225
cells added / removed (ECO)     \-             449 / 276
nets rerouted (sign-off)        \-             1,289
DRC violations / stock markers  0 / 97,518     0 / 97,982
coverage, lines / branches      98.6 / 97.9    98.6 / 97.9
mutants, all / control          27/30, 18/20   27/30, 18/20
==============================  =============  =============

Crosstalk
---------

::

    XTALK PASS: 5 passed, 0 failed, 0 open                 (ucm_bank_2: setup +0.29 ps, hold +4.27 ps)
    FAIL  tevel_ucm_22/target/setup_func: 4 ends miss at SS, worst -9.56 ps at u_control.u_engine.state[0]$_DFFE_PP_/D
    PASS  tevel_ucm_22/target/setup_func/bound: 4 ends and worst -9.56 ps against the pending row's 4 ends and -9.56 ps
    XTALK OPEN: 5 passed, 0 failed, 1 open                 (tevel_ucm_22: hold +2.88 ps)
    FAIL  tevel_ucm_22/top/setup_func: 2 ends miss at SS, worst -4.93 ps at u_control.u_engine.state[0]$_DFFE_PP_/D
    XTALK-FLAT OPEN: 9 passed, 0 failed, 1 open            (tile ends +5.96 ps setup, +2.39 ps hold)

The top misses the crosstalk target at the four engine ends of run eco3-4,
and they stand in ``signoff/pending``. Every other target is met.

CI
--

``HOME= bash .ci/run`` in a fresh clone of commit e9b22bc, beside the
stopped first start, passed 26 steps in 588 s. The mutants run of release 2.2's patched design
took 580 s of it.

Not run
-------

``make signoff-2.0``, ``make signoff-1.2`` and the older release targets were
not run again. DRC drew no window beyond sign-off's own 183.
