Tevel-ucm integration notes
===========================

tevel-ucm is a hard block in ASAP7 that matches a web request's hostname
and path against two hash tables and returns a 16-bit category, one request
every four cycles of a 1.0 GHz clock. Its die is 379.296 x 238.68 um and its
core 378.432 x 236.52 um, both frozen. Requests enter on the west edge and
results leave on the east edge. Software writes the tables over AXI4-Lite on
the north edge, which also takes ``axil_clk`` and ``axil_rst_n``, and
``clk``, the core reset and scan come in on the south edge. The chip carries
four copies, one for each packet-processing cluster, and all four are the
same hard block. Ports and registers are given in the interface document
(Tevel-ucm interface), and the function in the specification (tevel-ucm
specification).

Clocks
------

============ ====== ============= ============== ==========================
clock        edge   function      scan shift     driven by (assumed)
============ ====== ============= ============== ==========================
``clk``      south  1.0 ns        10.0 ns        ``BUFx4_ASAP7_75t_L``
``axil_clk`` north  2.0 ns        10.0 ns        ``BUFx4_ASAP7_75t_L``
============ ====== ============= ============== ==========================

``axil_clk`` must be divided from the source of ``clk``, with each of its
rising edges on a rising edge of ``clk``. The block times every path between
the two as synchronous, in one cycle of ``clk``, and its sign-off
configuration times both clocks from one edge at its pins, with 30 ps of
setup uncertainty (8 ps for hold). The chip must therefore deliver the two
clocks to the block's pins aligned, and keep any offset between them within
that uncertainty. In scan shift both clocks run at 100 MHz from the same
source.

Resets
------

``rst_n`` resets the core and ``axil_rst_n`` the register file. Both are
active low and asynchronous at their pins. Each goes through a two-stage
synchronizer into each clock domain, so a reset takes effect at once and is
released on the second rising edge of each clock after the pin rises. Every
other flop resets synchronously, so the clocks must run while a reset is
asserted, and each reset must be held for at least two cycles of
``axil_clk``.

The two resets may be asserted and released in either order. After ``rst_n``
is released the block clears both tables, which takes about 258 cycles of
``clk``. Until then ``req_tready`` is low and STATUS shows not ready, and
software must wait for ready before its first command. Note that ``rst_n`` clears the
tables, so software has to write them again after any core reset. What each
reset does alone, in the middle of traffic or of a command, is given in the
specification, section Clocks and resets. In short, ``rst_n`` alone drops
the requests and results in flight and aborts a command in progress, and
``axil_rst_n`` alone clears the register file and lets a command in progress
finish.

Port timing
-----------

Every budget counts from the mean clock arrival at the block's own port
registers, so the block's clock insertion delay is not part of it. A
neighbour clocked at the same time as those registers may use the whole
budget. Timing views of the block must carry the insertion delay in their
arcs from the clock pins, as the tile's views do, so that the chip's timing
against them comes out the same. Minimum delays are 0 ps on every port, and
the block meets hold on its side with buffers at its inputs.

================================= ====== ============ ======= =======
ports                             edge   clock        input   output
================================= ====== ============ ======= =======
request inputs                    west   ``clk``      650 ps
``req_tready``                    west   ``clk``              450 ps
``res_tvalid``, ``res_tdata``     east   ``clk``              400 ps
``res_tready``                    east   ``clk``      450 ps
``s_axil_*``                      north  ``axil_clk`` 800 ps  800 ps
``scan_in``, ``scan_out``         south  ``clk``      400 ps  400 ps
================================= ====== ============ ======= =======

The request inputs are every ``req_t*`` port but ``req_tready``. Every input
is assumed driven by a ``BUFx2_ASAP7_75t_L`` and every output drives 5 fF.
``res_tready`` reaches the result flops through one level of logic, and
``req_tready`` and the result outputs come straight from flops.
The resets are asynchronous and have no budget.

Hand-off views
--------------

``make handoff`` collects these views of the routed block and its tile into
one folder, with a list of their digests:

=============================== ====================================================
view                            contents
=============================== ====================================================
GDS                             the block with its twenty bank tiles and SRAMs
                                merged, and the tile alone
scan-inserted netlist           the block after scan stitching at global placement,
                                for test generation
final netlist                   the block and the tile after routing, with clock,
                                hold and repair buffers
SPEF                            the routed block's and the tile's parasitics
LEF                             the block's abstract, with obstructions on M1 to
                                M9 over the whole block and its supply pins on M9,
                                and the tile's, with obstructions on M1 to M5
Liberty                         timing views of the block and of the tile at SS
                                0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C
SDC                             the block's functional and scan shift constraints
                                with the port budgets resolved against the built
                                tree, and the project's constraint files of both
                                levels
=============================== ====================================================

The block's timing views come from its final database and parasitics, one
session a corner, with the constraints of the views (functional clocks,
``scan_en`` free and no port drivers). The port budgets of the project's
constraints count from the mean clock arrival at the port registers, which a
helper of the sign-off installation computes. The resolved files give each
budget as a delay with a reference pin, so they stand without it.

The SRAMs are the kit's ``fakeram_256x128``, which has a typical view only.
Every timing figure of the block that passes through an SRAM, and the block's
power, rests on that view and is an estimate.

Scan
----

The block has sixteen chains, from ``scan_in[i]`` to ``scan_out[i]``, and
full scan except for the reset synchronizers. ``scan_en`` is 1 in shift and 0
in function. While it is 1 every clock gate is open and every SRAM is
disabled. Fifteen chains run on ``clk`` and one on ``axil_clk``, and no chain
mixes the two. Shift at 100 MHz with both clocks running.

=================== ============ ====== ========
chains              clock        flops  inverted
=================== ============ ====== ========
0                   ``axil_clk`` 339    yes
3, 8 and 13         ``clk``      1,611  yes
the other twelve    ``clk``      1,610  no
=================== ============ ====== ========

The kit's scan flop has an inverted output only, so a chain inverts its data
exactly when its length is odd. The longest chain loads in 1,611 cycles,
16.11 us. Run checks-1 shifted data through all sixteen chains of the final
netlists at these lengths, and the scan-inserted netlist gives each chain's
order.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with its pins on M9 over
the whole block. The chip's grid should land on them evenly across the
block. Each SRAM is counted at 3 mW on top of its Liberty power. The static
drop inside the block is at most 3% of the supply on each rail, measured from
its M9 pins and split as 2% at the top level and 1% in each tile. The drop
of the chip's own grid up to those pins is not part of that figure.

Writing the tables
------------------

Software computes each key exactly as the specification's Hash section
defines it, from the lowercased hostname suffix for a domain entry, or from
a path prefix seeded with its domain entry's signature for a path entry. The
reference model prints the key of a name with
``python3 model/ucm_model.py key example.com``. A domain entry goes in at its
bucket 0 (bank and row). A path entry of depth ``d`` goes in path bank
``d-1`` at its row 0. The engine finds the other bucket itself.

A command is one set of writes to KEY_LO, KEY_HI, BUCKET and DATA followed by
a write to COMMAND, as the interface's Register map describes. The block
carries out one command at a time, and a COMMAND write while busy answers
SLVERR. Every write must have all four strobes set. The same insert command
adds a new key or updates a present one in place.

This sequence enters ``example.com`` with category 0x0123 and path rules,
then the prefix ``/news/sports`` under it with category 0x0456. The keys are
those of the specification's worked example.

==== ====== ============= ============== =====================================
step access register      value          meaning
==== ====== ============= ============== =====================================
1    read   STATUS 0x004  wait for bit 1 ready and not busy
                          set, bit 0
                          clear
2    write  KEY_LO 0x010  ``0x870933af`` signature of ``example.com``, bits
                                         31:0
3    write  KEY_HI 0x014  ``0x00000881`` bits 43:32
4    write  BUCKET 0x018  ``0x00000fbe`` bank 15, row 0xbe
5    write  DATA 0x01c    ``0x00030123`` category 0x0123, valid and paths
6    write  COMMAND 0x008 ``0x00000000`` insert or update, domain table
7    read   STATUS 0x004  wait for busy  the command has ended
                          to fall
8    read   RESULT 0x020  ``0x00000001`` inserted, no kick-out, not in the
                                         stash
9    write  KEY_LO 0x010  ``0x27adcbc5`` signature of ``/news/sports`` seeded
                                         by ``example.com``, bits 31:0
10   write  KEY_HI 0x014  ``0x00000dad`` bits 43:32
11   write  BUCKET 0x018  ``0x000001f2`` path bank 1 (depth 2), row 0xf2
12   write  DATA 0x01c    ``0x00010456`` category 0x0456, valid
13   write  COMMAND 0x008 ``0x00000004`` insert or update, path table
14   read   STATUS 0x004  wait for busy  the command has ended
                          to fall
15   read   RESULT 0x020  ``0x00000001`` inserted
==== ====== ============= ============== =====================================

A request for ``WWW.Example.com/news/sports/a.html`` with tag 0x00a5 then
gives the result ``0x06c3020a045600a5``, which is category 0x0456 from the
path table, two labels and a path depth of 2 matched.

RESULT tells software what else to do. Outcome 5 means the kick-out path
ended in a full stash and nothing was changed, and the key can be entered
once deletes have freed room. STATUS bits 4 to 2 show how many stash entries
are in use. Outcome 6 means a core reset aborted the command, and the tables
must then be written again from the start.
