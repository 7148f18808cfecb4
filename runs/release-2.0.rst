release-2.0: release 2.0, the top laid out again with crosstalk designed in, signed off
======================================================================================

Release 2.0 is commit d279716; its records land in later commits that
change only documents and run records. It keeps release 1.1's function
(the RTL with the patch in ``eco/default_category/``), makes release 2.0's
tile by an ECO of one hold cell on release 1.2's routed tile (run tile2-1)
and lays the top out again in release 1.2's outline, ports, pins and pin
order (run layout2-7). ``make signoff`` ran in a fresh clone of that commit
with an empty build folder, beside the lock, from 04:45:29 to 05:55:45
(1:10:16) on 2026-12-22, and ended with exit 0.

Rebuilds on the way
-------------------

It rebuilt release 1.0 (top final DEF sha256 ``44e5f7ae9e8e``, equal to
release 1.0's), release 1.1's ECO (``1c11e80651b5``, equal to release
1.1's) and release 1.2's crosstalk ECO: the tile's final DEF
``1776e798de01`` and the top's ``7c812f65ea6e``, which the recipe checks
against runs eco2-3 and eco2-4 (``sha256sum -c``: ``OK`` for both). The
clock-net diff against release 1.1 ran on release 1.2's ECO layouts alone,
as the recipe gives it::

    clock nets: 20, 0 of them changed      (release 1.2's tile, against release 1.1's final DEF)
    clock nets: 1615, 0 of them changed    (release 1.2's top, against release 1.1's final DEF)
    clock nets: 20, 0 of them changed      (release 2.0's tile, against release 1.2's final DEF)

Release 2.0's tile, the stage log of its ECO on release 1.2's routed tile::

    eco: 1857 start cells
    eco: 1 nets open to new cells, 0 with a spacing rule
    eco: 1 cells added, 0 removed, 0 start cells moved, 0 resized, 2 nets to route
    eco: 8 nets over the new cells routed again
    timing: setup worst slack 24.4 ps (register to register 130.68 ps), total negative slack 0.0 ps, hold worst slack 11.1 ps

Release 2.0's top (``flow/top2/``) ran floorplan, global placement,
placement, clock tree, global route with repair, detailed route, repair
with coupling, plain repair, repair with coupling again and the final
stage; the final stage's report, the router's timing with SS and FF in one
session and no coupling::

    timing: setup worst slack 50.4 ps (register to register 63.79 ps), total negative slack 0.0 ps, hold worst slack 10.4 ps

The final DEFs are the top's ``976363345fc5`` and the tile's
``bffe5ad4c572``, equal to runs layout2-7 and tile2-1. ``make
check-top2-pins`` found the top's pins equal to release 1.2's final pins
(522 signal pins). The equivalence checker proved the top's final netlist
equal to release 1.1's patched RTL with ``scan_en`` held at 0, and the
tile's equal to its RTL, each with a verdict of equivalence and exit 0.

Own checks
----------

On release 2.0's final netlists and parasitics (``make top2-checks``), each
with its bad case caught::

    check-scan: PASS, 16 chains
    check-scan-bad: the broken chain was caught
    check-reset: PASS, 3 phases
    check-reset-bad: the unreset flop was caught
    flat timing: PASS        (func SS setup +50.90 ps, func FF hold +10.39 ps; shift SS +788.72, FF hold +10.39)
    flat-timing-bad: the tighter clock was caught
    flat-timing-bad: the tile SPEF that lacks nets was caught
    flat-timing-bad: the missing parasitics were caught
    flat-timing-bad: a hold margin of 100 ps was caught

Flat timing across both levels, in ps (``scripts/flat_timing.py``, release
1.1's margins of at least +40.8 setup and +8.68 hold)::

    mode   corner  setup WNS  hold WNS  top>tile setup  top>tile hold  tile>top setup  tile>top hold  tile setup  tile hold
    func   SS          50.90     22.13          195.43         130.91          258.85          70.13      133.51      31.52
    func   FF         183.42     10.39          532.69          51.88          554.07          28.60      453.14      11.12

Floorplan, outline and Vt mix, before sign-off (the top's floorplan on its
placement, as for release 1.0)::

    CHECK_FLOORPLAN PASS: 9 passed, 0 failed, 0 open      (tile, final DEF)
    CHECK_FLOORPLAN PASS: 10 passed, 0 failed, 0 open     (top, placement DEF)
    CHECK_OUTLINE PASS: 5 passed, 0 failed, 0 open
    PASS  slvt_share: 3.4% SLVT cells of 93070 over the top and 20 tiles, at most 32%     (synthesized)
    PASS  slvt_share: 16.3% SLVT cells of 123432 over the top and 20 tiles, at most 32%   (final)

Sign-off
--------

::

    SIGNOFF PASS ucm_bank_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: bench_cycles_per_request=4 synth_cells=902 die_area_um2=2486.8 core_area_um2=2433.6
      cell_area_um2=244.14 wire_length_um=17145 power_mw=6.2335 period_ns=1
      setup_slack_ns=0.025201 hold_slack_ns=0.010705 timed_endpoints=2017

    SIGNOFF PASS tevel_ucm_2: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS  frozen       4 of 4 items passed, 408 s
    PASS  power        4 of 4 items passed, 1003 s
            note: each ucm_bank counts with the 6.233 mW of its own run
    PASS  slack        42 of 42 items passed, 1205 s
            note: timed by the project's Liberty views as given, not flat: ucm_bank
    PASS  ir           2 of 2 items passed, 1442 s
    PASS  clocks       16 of 16 items passed, 2195 s
    PASS  drc          3 of 3 items passed, 2219 s
            note: the deck ran on 183 of the die's 912 windows; --seed draws others
            note: 97518 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2316 s
    PASS  routing      6 of 6 items passed, 2451 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_cycles_per_request=4 synth_cells=75030 die_area_um2=90530 core_area_um2=89507
      cell_area_um2=14939 wire_length_um=1.3082e+06 power_mw=145.58 period_ns=1
      setup_slack_ns=0.056824 hold_slack_ns=0.01025 timed_endpoints=73578

The top's frozen items (ports, pins, pin order, outline) report 0 changes
against release 1.2's final top DEF, and its goals are the bench's four
cycles, the die's 90,531 um2 and a setup slack of at least +48.3 ps
(``0.056824 (at least 0.0483)``). Both runs wrote their first rows of
``runs/signoff.csv`` (record: written, not compared). After sign-off::

    PASS  both levels: 2.093% of the supply, at most 3.0% a rail   (tile 0.380%, top 1.714%)

Crosstalk
---------

``make xtalk`` on the final layouts against this run's sign-off (keys
``ucm_bank_2`` and ``tevel_ucm_2``)::

    PASS  ucm_bank_2/analysis: every session, extraction, end list and probe as required
    PASS  ucm_bank_2/target/hold_func: 0 ends miss at FF, worst 4.27 ps at u_sram.u_memory/wd_in[111]
    PASS  ucm_bank_2/target/hold_shift: 0 ends miss at FF, worst 4.27 ps at u_sram.u_memory/wd_in[111]
    PASS  ucm_bank_2/target/setup_func: 0 ends miss at SS, worst 0.29 ps at request_valid$_SDFF_PP0_/D
    PASS  ucm_bank_2/target/setup_shift: 0 ends miss at SS, worst 8999.21 ps at request_valid$_SDFF_PP0_/D
    XTALK PASS: 5 passed, 0 failed, 0 open
    PASS  tevel_ucm_2/analysis: every session, extraction, end list and probe as required
    PASS  tevel_ucm_2/target/hold_func: 0 ends miss at FF, worst 5.91 ps at u_control.u_regs.data[13]$_DFFE_PP_/D
    PASS  tevel_ucm_2/target/hold_shift: 0 ends miss at FF, worst 5.91 ps at u_control.u_regs.data[13]$_DFFE_PP_/D
    PASS  tevel_ucm_2/target/setup_func: 0 ends miss at SS, worst 8.53 ps at u_probe_xbar.g_requester[3].u_requester.queue_valid[0]$_DFFE_PP_/D
    PASS  tevel_ucm_2/target/setup_shift: 0 ends miss at SS, worst 683.44 ps at u_control.u_sync_core.srst_n$_DFF_PN0_/RESETN
    XTALK PASS: 5 passed, 0 failed, 0 open

The top's worst setup end with coupling has +82.06 ps in the router's
timing and +92.67 ps in sign-off's without coupling, and a coupling delta
of -73.52 ps; its worst hold end +28.13 and +28.27 ps and -22.22 ps. The
crossbar with coupling, worst domain tile, in function: requests +21.76 ps
setup (into ``u_bank_d12``), responses +37.11 ps (out of ``u_bank_d0``).

``make xtalk-flat`` on the flat layout of both levels (20 tiles merged into
the top's DEF, 1,429,047 components, 128,490 nets), judged from the
per-level analysis above::

    Flat extraction: 308931.4 fF of wire, 232767.0 fF of it coupled to other nets (75.3%), the same in every session.
      top nets to tile nets                                          720.1 fF
      joined nets' tile parts to tile nets, beyond the tile's own     641.1 fF
      across the levels in all                                      1361.2 fF (0.6% of the flat coupling)
    func setup at SS: tile ends judged: 18511, 0 miss; worst 5.96 at u_bank_d12.request_entry[25]$_DFF_P_/D (level 8.43, extra -2.46)
    func setup at SS: top ends judged: 36784, 0 miss; worst 8.64 at u_probe_xbar.g_requester[3].u_requester.queue_valid[0]$_DFFE_PP_/D (level 8.53, extra +0.11)
    func hold at FF: tile ends judged: 18486, 0 miss; worst 2.39 at u_bank_d8.request_entry[57]$_DFF_P_/D (level 8.94, extra -6.55)
    func hold at FF: top ends judged: 36781, 0 miss; worst 5.91 at u_control.u_regs.data[13]$_DFFE_PP_/D (level 5.91, extra +0.00)
    XTALK-FLAT PASS: 9 passed, 0 failed, 0 open

Every figure of the crosstalk target is an estimate of the router's
coupling model; sign-off times no coupling, and no level or flat run
analyzes glitch height or the TT corner. The figures equal runs xtalk-5
and xtalk-6.

Figures
-------

==================================  ==============  ==============
figure                              release-1.2     release-2.0
==================================  ==============  ==============
cells as placed, both levels        121,975         123,432
tile cells as placed                1,518           1,519
top cells as placed                 91,615          93,052
sign-off setup, tile / top (ps)     +25.2 / +12.8   +25.2 / +56.8
sign-off hold, tile / top (ps)      +10.8 / +8.1    +10.7 / +10.3
flat timing setup / hold (ps)       +8.0 / +8.7     +50.9 / +10.4
crosstalk target, tile              met             met (+0.29,
                                                    +4.27)
crosstalk target, top               open (2,809     met (+8.53,
                                    setup, 5 hold)  +5.91)
crosstalk across the levels         not analyzed    met (tile ends
                                                    +5.96, +2.39)
power on the workload (mW)          144.4           145.6
tile power (mW)                     6.234           6.233
static drop, both levels            2.093%          2.093%
static drop, top VDD / VSS          1.508 / 1.714%  1.508 / 1.714%
clock slew at TT (ps)               36.8            37.4
clock skew, insertion at SS (ps)    43, 362         45, 350
port registers from the mean (ps)   14.6            21.9
Vt mix, SLVT share                  10.8%           16.3%
DRC stock markers, 183 windows      96,251          97,518
coverage, lines / branches (top)    98.6 / 97.9%    98.6 / 97.9%
mutants, top / tile (of 30 and 20)  27, 18 / 30, 20 27, 18 / 30, 20
==================================  ==============  ==============

Release 1.2's column is run release-1.2's; its drop by rail comes from
the ``make signoff-1.2`` run below, which gave every other figure of
run release-1.2. The top's static drop equals release 1.2's to the fourth
figure: its worst points lie in the tiles ``u_bank_d13`` (VDD) and
``u_bank_p3`` (VSS), whose current sign-off takes from the tile's own run
(6.233 mW), over a grid and tile places that release 2.0 keeps; the SRAMs
carry 124.7 of the 145.6 mW. The port registers' spread from the mean clock
arrival is 20.3 ps on ``clk`` and 21.9 ps on ``axil_clk`` at SS, within
sign-off's 50 and 100 ps.

The layout of this run, against release 1.2's. Release 1.2's top kept
release 1.0's global route (2,669 tracks over the 25% derated capacity,
795 of them on M6); release 2.0's global route ends 2,849 tracks over, on
2,559 gcell edges, all with free tracks (M4 1,345, M6 894, M2 529, M7 67,
M3 11, M5 3). The router's DRC is 0 violations after the detailed route
and after each repair. The top's cells by class at each stage, from
``scripts/cell_classes.py`` on this run's build folder (the same final DEF
as run layout2-7)::

    class                        place       cts    groute     route  coupling     plain     again     final
    registers                    16756     16756     16756     16756     16756     16756     16756     16756
    clock gates                    905       905       905       905       905       905       905       905
    inverters                    18122     17036     16955     16955     16951     16951     16950     16950
    logic                        44339     44506     44597     44597     44602     44602     44603     44603
    ties                           195       195       195       195       195       195       195       195
    buffers                       6399      8570     11782     11782     12005     12609     12609     12609
    repeater inverters               0      1020      1010      1010      1034      1034      1034      1034
      synthesis                   6399      5584      5584      5584      5584      5584      5584      5584
      repair: slew                   0         0        47        47        47        47        47        47
      repair: wire length            0         0         1         1         1         1         1         1
      setup repair                   0      1502      1492      1492      1739      1739      1739      1739
      hold repair                    0      1350      4514      4514      4514      5118      5118      5118
      clock tree                     0      1154      1154      1154      1154      1154      1154      1154
    cells                        86716     88988     92200     92200     92448     93052     93052     93052

The repair with coupling after routing added 248 cells (223 buffers, 24
repeater inverters and five logic cells, less four inverters), the plain
pass 604 hold buffers, and the last pass with coupling none; the global
route's repair with coupling took the top from 88,988 to 92,200 cells.
Release 1.2's top had 91,615 cells and its tile 1,518; release 2.0's tile
adds one hold cell (1,519).

Sign-off's DRC markers in the rules that it does not judge, by rule::

    V5.M6.AUX.2 32092   V4.M5.AUX.2 24453   V2.M3.AUX.2 12058   M1.S.2 8809
    LIG.S.4-5    6689   M4.S.5       6382   V7.M8.AUX.2  4494   M5.S.5 1732
    V0.S.1        443   LIG.LISD.S.7  182   GATE.S.1       55   M4.S.3   51
    M9.S.8         31   M4.S.4         27   M8.S.8         19   V1.S.4    1

CI (``.ci/run`` in a fresh clone with an empty ``HOME``) passed 19 steps,
0 failed, in 668 s on commit d1632af, which adds only run records and
documents to the release commit; it ran after this run had ended.

Release 1.2 kept
----------------

``make signoff-1.2`` ran in a second fresh clone of the same commit,
beside this run, from 04:46:07 and ended with exit 0 after 3,715 s. It
rebuilt release 1.2's layouts with the same final DEFs and gave::

    SIGNOFF PASS ucm_bank_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tevel_ucm_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
    XTALK PASS: 5 passed, 0 failed, 0 open                 (ucm_bank_eco2)
    XTALK OPEN: 5 passed, 0 failed, 3 open                 (tevel_ucm_eco2)

with every figure of run release-1.2 (its rows of ``runs/signoff.csv``
unchanged) and release 1.2's three open crosstalk rows, under
``xtalk/tevel_ucm_eco2/`` in ``signoff/pending``, at their figures.

.. image:: ../doc/images/tevel_ucm_2_units.png
   :alt: release 2.0's top: registers of the requesters' queues, request and response registers, the register file, the path probe and the request port over the other cells
