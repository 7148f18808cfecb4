size-1: where the cells of the placed top come from
=====================================================

The layout of release-1 and release-2 holds 148,194 cells: 120,754 in the
top and 1,372 in each of the twenty tiles, against a specification estimate
of about 50,000. ``scripts/cell_classes.py`` counts the cells of one level
by class at every stage, and the buffers and repeater inverters by the step
that added them (read from the names that each step gives its cells), by
unit (the named register or tile nearest their driver) and by net class
(what the buffer drives: tile request or write ports, a tile's outputs,
nets of more than 16 loads, scan inputs, ports, clocks and resets). It ran on
the stage netlists of the release-2 build (commit a09c599, layout equal to
that of c335344)::

    make cell-classes

Top
---

==========================  =======  =======  =======  =======  =======  =======
class                       synth    gplace   place    cts      groute   final
==========================  =======  =======  =======  =======  =======  =======
registers                   16,740   16,740   16,740   16,740   16,740   16,740
clock gates                    905      905      905      905      905      905
inverters                   13,098   13,095   13,067   13,055   13,108   13,108
logic and ties              44,227   44,230   44,516   44,703   44,981   44,981
buffers                        115   19,875   19,879   21,090   45,020   45,020
cells                       75,085   94,845   95,107   96,493  120,754  120,754
==========================  =======  =======  =======  =======  =======  =======

================================  =======  =======  =======  =======  =======
buffers by origin                 gplace   place    cts      groute   final
================================  =======  =======  =======  =======  =======
synthesis                              20       19       19       19       19
port buffers                            0      459      459      459      459
design repair, slew                     0      920      729   24,851   24,851
design repair, wire length              0       93       68       75       75
timed global placement             19,839   16,816   13,573   11,531   11,531
setup repair                            0    1,563    1,548    1,986    1,986
hold repair                             0        0    3,623    5,031    5,031
clock tree                              0        0    1,064    1,064    1,064
scan                                   16        9        7        4        4
================================  =======  =======  =======  =======  =======

=====================  ======  ======  ===========  ======  =====  =====
buffers by net class   all     slew    wire length  setup   hold   other
=====================  ======  ======  ===========  ======  =====  =====
crossbar request        2,635   1,823           32     780      0      0
crossbar response       3,480   2,711           10     759      0      0
broadcast               5,137   2,345            0   2,792      0      0
scan hop                4,124     988            3      45  3,054     34
ports                   1,899     118            2   1,755      9     15
clock                   1,064       0            0       0      0  1,064
reset                      28      16            6       6      0      0
local                  26,653  16,850           22   7,380  1,968    433
=====================  ======  ======  ===========  ======  =====  =====

By unit, the requesters hold 28% of the buffers, the control and register
file 20%, the resolve stage 12%, the request capture 10%, the path probe
and the normalizer 8% each and the lanes 11%.

Causes
------

Three steps account for nine buffers in ten.

- Design repair at global route added 24,851 buffers for slew, though the
  placement's repair had found only 217 slew and 7 capacitance misses. The
  repair's report counts 26,945 nets into the tiles or routed over them that
  it gave sharper edges than the Liberty limits ask: unless told otherwise,
  the router's repair also buffers against crosstalk. No limit of the
  specification or of sign-off asks for that, and sign-off's electrical
  check reads the Liberty limits alone.
- Timing-driven global placement repaired timing twice while the cells were
  still heaped (overflow 0.3 and 0.18) and kept the 19,839 buffers it added,
  of which 11,531 were still there at the end.
- Hold repair added 5,031 buffers, 3,054 of them on scan hops. The chains
  were stitched by location before the clock tree was built, so almost
  every hop joined registers on two different leaves, and the flow's
  constraints leave ``scan_en`` free so that shift is repaired for hold. The
  tree step also kept 15 ps of hold in hand where sign-off asks for none.

The crossbar itself (request and response) holds 6,115 buffers, or 14%.
The 13,098 inverters stand behind the ``DFFHQN`` registers, which have only
an inverted output; synthesis keeps each register's true value (the
equivalence checker and sign-off's RTL check need it), so they are not a
layout matter. The tile adds 470 cells to its 902 synthesized: 215 port
buffers, 180 hold buffers (22 of them on scan hops), 57 setup repeaters and
18 clock buffers.

What limits the total
---------------------

Without any buffer the top would still hold 75,085 synthesized cells, and
the tiles 18,040. The synthesized top is set by the RTL at six lanes
(16,740 registers), so about 50,000 cells cannot be reached by layout work.
The attempts size-2 to size-4 take the layout's share down; the remaining
gap is recorded in the open items.

Checking the script
-------------------

The script stops with exit 1 and a message on a netlist that it cannot read
or classify. On a final netlist cut short, a missing netlist, and one whose
buffer carried a name of no known origin::

    cell_classes: build/h_cells/bad/final/tevel_ucm.v: the module does not end
    cell_classes: cannot read build/h_cells/missing/synth/tevel_ucm.v: [Errno 2] No such file or directory
    cell_classes: final: buffer spare63875 (BUFx2_ASAP7_75t_R) has a name of no known origin

Not covered: the unit of a buffer is a heuristic (nearest named register
across nets of up to 16 loads), and a buffer on a net of mixed loads takes
the class of what it drives itself.
