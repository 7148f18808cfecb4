release-1.0: release 1.0 signed off in the frozen outline
==========================================================

Release 1.0 is commit e99787e. It carries the layout of
run size-4 (the router's crosstalk buffering off, no repeaters kept from
the heaped placement, 5 ps of hold at the clock tree and the scan chains in
clock-leaf order), the testbenches that end a failing run with a non-zero
status, and the top's locked outline goal (die area at most 90,531 um2).
``make signoff`` ran in a fresh clone of that commit with an empty build
folder, beside the lock, and ended with exit 0 after 7,394 s:

::

    SIGNOFF PASS ucm_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS tevel_ucm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  slack        42 of 42 items passed, 2262 s
    PASS  clocks       16 of 16 items passed, 4585 s
    PASS  drc          3 of 3 items passed, 4015 s
            note: the deck ran on 183 of the die's 912 windows; --seed draws others
    PASS  lvs          7 of 7 items passed, 2140 s
    PASS  mutants      2 of 2 items passed, 3941 s
    figures: bench_cycles_per_request=4 synth_cells=75085 die_area_um2=90530 core_area_um2=89507
      cell_area_um2=14314 wire_length_um=1.3201e+06 power_mw=144.2 period_ns=1
      setup_slack_ns=0.065544 hold_slack_ns=0.008106 timed_endpoints=73514

The final DEF of the top (sha256 ``44e5f7ae9e8e``), its netlist and the
hand-off manifest came out equal to those of the work tree's run size-4,
and the tile equal to release-2's, so the layout repeats exactly.

Figures
-------

==================================  ==============  ==============
figure                              release-2       release-1.0
==================================  ==============  ==============
top cells as placed                 120,754         91,292
cells as placed, both levels        148,194         118,732
top cell area (um2)                 16,957          14,314
setup slack at SS, top (ps)         +50.9           +65.5
hold slack at FF, top (ps)          +9.1            +8.1
setup and hold, tile (ps)           +45.1, +9.4     +45.1, +9.4
flat timing, setup and hold (ps)    +49.0, +9.1     +57.8, +8.7
power on the workload (mW)          146.3           144.2
drop, top (VSS)                     1.71%           1.71%
drop, both levels                   2.09%           2.085%
port registers from their mean      19.7 ps         14.5 ps
clock slew at TT, skew, insertion   31.5, 47, 351   35.8, 42, 358
SLVT share, final netlists          15.9%           10.9%
coverage, lines and branches        98.3%, 97.5%    98.6%, 97.9%
mutants, top                        27/30, 17/20    27/30, 18/20
die area (um2)                      90,530          90,530
==================================  ==============  ==============

Own scripts
-----------

Every own script ran in the same ``make signoff`` and passed: the scan shift
of 16 chains through the tiles' chains (``check-scan: PASS, 16 chains``, and
its bad case caught), the reset check (0 unknown outputs over each reset
alone and both), flat timing of both levels in both modes at SS and FF
(setup +57.8 ps, hold +8.7 ps, each bad case caught), the floorplan of each
level, the outline (1.600:1 at 48.0%), the Vt mix of the synthesized and
the final netlists (10.9% SLVT in the final ones) and the drop of both
levels (``PASS  both levels: 2.085% of the supply, at most 3.0% a rail``).

Hand-off
--------

``make handoff`` collected 18 views and 10 constraint files, and its
``manifest.txt`` gives the full sha256 of each. The integration notes list
the manifest's lines. They are equal to the work tree's.

CI
--

``.ci/run`` in a fresh clone of the release commit, with an empty HOME,
ended with ``12 passed, 0 failed`` after 946 s.

Notes
-----

A first clean run was started in a clone that had no copy of the lock
beside it. Its tile run reported the lock check as not applicable, so it
was stopped during the top's sign-off and run again from a clone beside the
lock, which is the run above. The SRAM has a typical view only, so every
timing and power figure through it is an estimate. DRC ran on 183 of the
912 windows that the deck draws.
