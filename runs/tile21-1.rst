tile21-1
========

Release 2.1's tile (``make tile21``): the patched RTL of
``eco/sram_clock_gate`` synthesized, release 1.0's floorplan with release
2.0's final pins, and the new clock tree, global route and repair passes of
``flow/bank21/``. Judged by ``make xtalk-tile`` (constraints in
``constraints/rel21``) and by ``make xtalk-flat`` inside release 2.0's final
top, then a full sign-off of ``signoff/ucm_bank_21.toml`` without
``--record`` (build/probe/ucm_bank_21).

What decided the layout
-----------------------

* The SRAM's gate (ICGx4 in SLVT) on the port's clock net beside the SRAM's
  clock pin clocks the SRAM 54.5 ps ahead of the registers at SS and 24.4 ps
  at FF (release 2.0's buffer: 49.3 and 19.8 ps). The gate takes 51.6 ps
  from CLK to GCLK at SS and 24.4 ps at FF, against 42.0 and 19.1 ps for
  release 2.0's BUFx12f. ICGx2 in LVT clocked the SRAM 7 ps after the
  registers.
* With its default, the tree builder spent 15.7 ps of skew on timing, and
  with ``-max_skew`` it delayed the whole tree by 33 ps; ``-may_skew 0``
  gave 1.3 ps. A BUFx2 ahead of the tree's root brings the registers' mean
  arrival to release 2.0's tile (sign-off: 125.3 ps at SS and 71.6 ps at FF,
  against 124.7 and 68.3 ps).
* Repair with coupling in sessions of one corner traded setup at SS against
  hold at FF on the entry and signature inputs, whose M5 wires are 70 to 89%
  coupled. Both corners in one session, the aim's coupling factor at 2.7 and
  a layout-only hold margin of 8 ps at the inputs gave the margins below. A
  wider spacing rule on the port nets and a placement region for the port
  registers were tried and dropped: the first lost 76 ps of setup with
  coupling, the second overflowed the global route beside the SRAM's pins.
* The SRAM gate's test enable is tied low and the shift constraints of
  release 2.1 stop its clock in shift, since the router's timer kept 265 ends
  behind the closed gate that sign-off drops.

Results
-------

===============================  ============  ============
figure                           release 2.0   tile21-1
===============================  ============  ============
power on the workload, mW        6.233         3.752
sign-off setup / hold, ps        +25.2 / +10.7  +38.9 / +12.5
with coupling, setup / hold, ps  +0.29 / +4.27  +4.60 / +11.06
flat, tile ends, setup / hold    +5.96 / +2.39  +1.20 / +10.99
hold cells (on SRAM inputs)      257 (118)     391 (151)
placed cells                     1,519         1,573
===============================  ============  ============

The flat figures of tile21-1 come from release 2.0's top analysis with the
new tile merged in, not from release 2.1's own top. The sign-off run passed
29 checks and failed only ``record``, since it ran without ``--record``.

Not done
--------

Release 2.1's top (``flow/top21.mk``) is written but not judged: a timing
probe of it failed ``frozen`` and ``electrical``, not yet read. The Liberty
arcs of the new tile differ from release 2.0's per pin by up to +42.8 ps of
setup (``wr_entry[47]``) and +28.3 ps of clock to output
(``resp_flags[3]``) at SS, which the top's timing with the new views must
still show it can take. No clean ``make signoff-2.1`` has run.
