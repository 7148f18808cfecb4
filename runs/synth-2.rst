synth-2: six lanes and clock gating
===================================

The second synthesis of both levels, at ``LANES`` = 6 and with clock gates
inferred from the load enables of the top's registers. It was run with
``make synth`` on the RTL of commit a67c7da, against the functional
constraints and the slow ASAP7 libraries, with every ``ucm_bank`` in the top
as a black box. Figures are in ``runs/synth.csv``.

Cause
-----

At six lanes and without gates the top came to 92,606 cells, just under the
size limit of 96,000 (1.5 times the 64,000 cells planned for the top). Most
of that was registers with a load enable. The only flop is ``DFFHQN``, so
each bit of such a register needs an ``AO32`` in front to hold its value and
an inverter behind its ``QN``, which makes three cells a bit. The
specification asks for clock gating in any case.

Fix
---

Synthesis now turns each register word of 16 bits or more that shares a load
enable into clock-gated flops, with one ``ICGx1`` for each 16 bits or fewer.
Each gated bit loses its multiplexer, and many lose their inverter too. The
tile's own two gates, from ``ucm_clock_gate``, are kept as before. The tile
has no other enable that can be gated, so its figures are those of synth-1.
The settings and the choice of 16 bits are described in the tools README
(section Synthesis).

To measure the gain alone, the same RTL was also synthesized without clock
gating (a trial, not in the run table). The top's cell mix:

=============  =========  ========
top cells      no gates   synth-2
=============  =========  ========
``AO32``       18,779     7,957
inverters      18,235     13,098
``ICGx1``      0          905
=============  =========  ========

Results
-------

=======================  ========  ==========  ========
top, ``tevel_ucm``       synth-1   six lanes,  synth-2
                                   no gates
=======================  ========  ==========  ========
``LANES``                8         6           6
cells                    103,316   92,606      75,085
flops                    18,334    16,740      16,740
inferred clock gates     0         0           905
area (um2)               14,619    13,073      11,513
SLVT share               6.2%      6.3%        4.8%
slack, layout estimate   +4 ps     +1.4 ps     +0.4 ps
slack, netlist           -384 ps   -411 ps     -273 ps
=======================  ========  ==========  ========

======================  ==========  =========
both levels             synth-1     synth-2
======================  ==========  =========
tile cells              902         902
tile area (um2)         167.8       167.8
tile slack, estimate    +76 ps      +76 ps
total cells             121,356     93,125
total flops             26,094      24,500
total clock gates       40          945
total area (um2)        17,975      14,869
total SLVT share        5.3%        3.8%
======================  ==========  =========

Cells are library cells only. The tiles add their 20 SRAMs of 1,376 um2
each by the timing view (1,404.5 um2 as placed), and the top's netlist also holds the 20 tile instances. Clock gating
removes 17,521 cells (19%) and 1,560 um2 (12%) from the top at the same flop
count.

The top meets the clock by the layout estimate with 0.4 ps to spare, as it
did without gates, since synthesis sizes up to the clock and no further. Its
worst path runs from the lanes' hand-over flag into a lane's finish register
and ends at a data pin, not at a gate's enable. The netlist's own slack stays
negative because synthesis leaves high-fanout nets unbuffered, as in synth-1.
The SLVT share falls to 4.8% at the top and 3.8% overall, well under the 32%
limit.

Gates are inferred in every unit of the top:

=======================  =====  ===========  ==========
unit                     gates  gated flops  all flops
=======================  =====  ===========  ==========
``u_resolve``            220    3,183        3,405
``u_normalizer``         202    3,214        3,217
``u_probe_xbar``         168    2,364        3,312
``u_req_in``             93     1,473        1,790
``u_lanes``              89     1,397        1,828
``u_path_probe``         87     1,210        1,280
``u_result``             36     549          566
``u_control``            10     146          1,273
read-back to the engine  0      0            69
total                    905    13,536       16,740
=======================  =====  ===========  ==========

Every inferred gate drives 8 to 16 flops. Five of the ten in ``u_control`` are on
``axil_clk`` (the register file) and the rest on ``clk``. The flops of
``u_control`` include the 8 of the reset synchronizers.

Size check
----------

The size limit is 1.5 times the top's planned 64,000 cells, or 96,000. The
top now has 75,085 cells (75,105 instances with the tiles), which is 1.17
times the plan and leaves about 20,900 cells (22%) of margin. Without gates
the same RTL left 3,394. The tile's 902 cells stand against 3,000.

Gates per enable
----------------

The top was also synthesized with at most 8 and at most 32 bits behind a
gate:

============  ======  ===========  ======  ==========  =============
bits a gate   gates   gated flops  cells   area (um2)  slack, layout
                                                       estimate
============  ======  ===========  ======  ==========  =============
8             1,755   13,536       76,601  11,731      +1.1 ps
16            905     13,536       75,085  11,513      +0.4 ps
32            411     12,604       75,532  11,480      +4.0 ps
============  ======  ===========  ======  ==========  =============

Sixteen gives the fewest cells. At 8 the gate count doubles with no more
flops gated. At 32, words shorter than 32 bits keep their multiplexers, for
447 more cells and 33 um2 less area. The slack differs by a few ps between
these runs, within the spread that any change of the netlist gives.

Equivalence
-----------

The equivalence checker proved both netlists equal to the RTL, with the
synthesis hints as its guide and scan enable held at 0: ``make equiv-bank``
in 5 s and ``make equiv`` on the top's synthesized netlist in 56 s.
For the gated netlist the top's job lets a library clock gate stand for the
enable of its registers, which the hints require.

The top's reference still holds 17 constant x values, the defaults of case
statements, most of them in the insert engine. The job lets them take any
value. We also proved the top with the netlist required to agree whatever
value each x takes, which passed in 45 s, so the proof does not rest on them.
The result buffer of ``ucm_result`` has 8 entries and a 3-bit index, so it no
longer reads past its end.

Two copies of the top's netlist were each given one gate whose enable was
tied high. With the gate in front of 16 ``res_tdata`` flops, the checker
reported a difference at ``res_tdata[0]`` after 7.4 minutes.
With the gate in front of 14 of the insert engine's ``readback_entry`` flops,
which reach the ports only through a register read, it ended undecided after
10 minutes, but named that gate as the suspect. ``make equiv``
failed in both cases.

Placed netlist
--------------

The CI step proves the top after global placement. We ran it on this
synthesis in a separate build folder, with the layout scripts of the work
tree. The tile's layout and views and the top's floorplan and global
placement took 89 s. The scan swap moved the ``SE`` pins of all 905 inferred
gates to ``scan_en``, and the placed top, with its 16,732 scan flops, proved
equal to the RTL in 47 s.

For the layout
--------------

The inferred gates are ``clockgate$_1`` to ``clockgate$_905``, flat in the
top, each an ``ICGx1`` with its ``SE`` tied low. In the synthesized netlist
the tie net (``_078787_``) also ties the 20 tiles' ``scan_in`` pins. The
scan swap now connects every gate's ``SE`` to ``scan_en``, which adds 905
loads to the ``scan_en`` tree. Without that, shift mode would stop the clock
of the 13,536 gated flops.

A gate's 16 clock pins and their wire load it with about 12 fF. An ``ICGx1``
drives that with about 90 ps of slew at TT, against the 60 ps that sign-off
allows at register clock pins, and an ``ICGx3`` with about 35 ps. Layout has
to size the gates up, as it did for the tile's two gates. Synthesis timed the
gate enables with the gate clocked at the same time as its registers. Once
the tree is built, a gate's clock arrives earlier than its registers' by the
gate's own delay, and the enable paths lose that time.

Not run
-------

Layout past global placement, and sign-off's early checks, were not run on
this synthesis. Shift-mode timing and the scan chains through the gated
clocks are left to the layout.
