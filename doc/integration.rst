tevel-ucm integration notes
===========================

tevel-ucm is a hard block in ASAP7 that matches a web request's hostname
and path against two hash tables and returns a 16-bit category, one request
every four cycles of a 1.0 GHz clock. Its die is 379.296 x 238.68 um and its
core 378.432 x 236.52 um, both frozen. Requests enter on the west edge and
results leave on the east edge. Software writes the tables over AXI4-Lite on
the north edge, and the core clock, the core reset and scan come in on the
south edge. The chip carries four copies, one for each packet-processing
cluster, and all four are the same hard block. Ports and registers are given
in the interface document (Tevel-ucm interface), and the function in the
specification (tevel-ucm specification).

Release 1.1 adds the register ``DEFAULT`` (interface document, section
Default category) by an ECO on release 1.0's routed block. Release 1.2 has
release 1.1's function and adds hold cells and buffers by a crosstalk ECO on
release 1.1's routed tile and top (section Crosstalk below). Both levels of
release 1.2, ``ucm_bank_eco2`` and ``tevel_ucm_eco2``, passed sign-off in
run release-1.2, a clean ``make signoff`` of commit 7c29bb0, with +12.8 ps
of setup slack at SS and +8.1 ps of hold slack at FF at the top. Release
2.0 keeps that function and lays the top out again in release 1.2's
outline, ports, pins and pin order, with release 1.2's tile after an ECO of
one hold cell (specification, section Release 2.0). Its configurations are
``ucm_bank_2`` and ``tevel_ucm_2``, and its sign-off run is release-2.0:
a clean ``make signoff`` of commit d279716 gave SIGNOFF PASS for both, with
+56.8 ps of setup slack at SS and +10.3 ps of hold slack at FF at the top.
Release 2.2 is release 2.0's layout after one ECO that mends two faults of
releases 1.0 to 2.0: the register file takes a write only at its handshake
and a command only outside ``axil_rst_n``, and the paths between ``clk``
and ``axil_clk`` are timed with the offset allowed between their pins
(section Clocks below). Its configurations are ``ucm_bank_2``, release
2.0's tile as it was, and ``tevel_ucm_22``, and its sign-off run is
release-2.2, a clean ``make signoff`` of commit e9b22bc (section Hand-off
views). Every figure below names the run that made it. Figures of release 1.2's layout (run
release-1.2), release 1.1's (run release-1.1, commit 104186a) and release
1.0's (run release-1.0, commit e99787e) stand where later releases did not
change them, and say so. Section Hand-off views gives release 2.0's figures that
differ. The ECOs kept every cell, pin and port of release 1.0 in place, and
release 2.0 keeps release 1.2's pins and release 1.0's outline, tile places
and supply grid, so the outline, pins and supply grid below are release
1.0's.

Hand-off views
--------------

``make handoff`` collects the views of release 2.2's routed block
(``build/tevel_ucm_22``) and tile (release 2.0's, ``build/ucm_bank_2``)
into ``build/handoff`` and writes ``manifest.txt``, which gives the full
sha256 of every file, the constraint files included. ``make handoff-2.0``
collects release 2.0's views into ``build/handoff-2.0``, ``make
handoff-1.2`` release 1.2's into ``build/handoff-1.2`` and ``make
handoff-1.1`` release 1.1's into ``build/handoff-1.1``. Note that ``make
handoff-1.0`` writes release 1.0's into ``build/handoff``, over release
2.2's.

======================= ===================================================
file                    contents
======================= ===================================================
``tevel_ucm.gds``       block, with its twenty tiles merged
``tevel_ucm.v``         final netlist of the block, with clock, hold and
                        repair buffers
``tevel_ucm_scan.v``    block netlist with the scan chains in their final
                        order, for test generation; since release 1.1
                        the last ECO's final netlist, equal to
                        ``tevel_ucm.v``
``tevel_ucm.spef``      routed parasitics of the block
``tevel_ucm.lef``       abstract of the block
``tevel_ucm_SS.lib``    timing view of the block, SS
``tevel_ucm_TT.lib``    timing view of the block, TT
``tevel_ucm_FF.lib``    timing view of the block, FF
``tevel_ucm_func.sdc``  functional constraints, budgets resolved
``tevel_ucm_shift.sdc`` scan shift constraints, budgets resolved
``ucm_bank.gds``        tile
``ucm_bank.v``          final netlist of the tile, with its scan chain
``ucm_bank_scan.v``     tile netlist after scan stitching at placement,
                        for test generation
``ucm_bank.spef``       routed parasitics of the tile
``ucm_bank.lef``        abstract of the tile
``ucm_bank_SS.lib``     timing view of the tile, SS
``ucm_bank_TT.lib``     timing view of the tile, TT
``ucm_bank_FF.lib``     timing view of the tile, FF
``sdc/``                the ten constraint files of both levels, as
                        committed
======================= ===================================================

Release 2.0's top is a new layout, so every file of the top is new. Its
ports, pins, pin order and outline are release 1.2's. ``make
check-top2-pins`` proves the top's pin script equal to the pins of release
1.2's final top, and sign-off's frozen check of ``tevel_ucm_2`` compares
the final top with that start. The tile's ECO changes its GDS, final
netlist, parasitics and timing views. In the hand-off of runs layout2-7 and
tile2-1, and again in run release-2.0 against the ``make handoff-1.2`` of
the same run's second clone, the tile's LEF, its scan-inserted netlist and the constraint files
under ``sdc/`` were the same files as release 1.2's, and the top's LEF
differed from release 1.2's only in where the file lists the supply pins.
As since release 1.1, ``tevel_ucm_scan.v`` is the final netlist.

Release 2.2's ECO changes the top's GDS, netlists, parasitics, timing views
and resolved constraints. Its LEF, and every file of the tile, are release
2.0's, the same bytes in run release-2.2 as in the same run's ``make
handoff-2.0``. The constraints under ``sdc/`` gain release 2.2's own in
``sdc/rel22/``, which source those in ``sdc/``. The lines of
``manifest.txt`` that differ from release 2.0's, from run release-2.2:

::

    tevel_ucm.gds            2879ff4b00594a5bb2e54b7b38c07683c543584f2680325b81c30778fa2c0062  GDS of the top, tiles merged
    tevel_ucm.v              77efb78f534f4b78330bfdae39d9a26c7212b07cad6a042aa012102f1c1a9044  final netlist of the top
    tevel_ucm_scan.v         77efb78f534f4b78330bfdae39d9a26c7212b07cad6a042aa012102f1c1a9044  scan-inserted netlist of the top, chains in their final order
    tevel_ucm.spef           df3293492211766ebedb7b93c11417a372f753c6e6eaff2e5c2c0a23f6ba07b4  parasitics of the top
    tevel_ucm_SS.lib         03d99a440d1e5b7c165a0617dd7dfdb5c512850842adc59cd4144001f2849bec  timing view of the top, SS
    tevel_ucm_TT.lib         dfa3c3cbbebadea4da257f86b0bd6399d886c28b96ccc6727acec97f30aef672  timing view of the top, TT
    tevel_ucm_FF.lib         432c03b420819973521780e5f5d8dd0a18dd1adbb8e3ef3ddb63048e95c8d371  timing view of the top, FF
    tevel_ucm_func.sdc       13bde708fb9ba3c24162c660078134ee0695fef79d0ceb294d58aebe45f168b0  constraints of the top, function, budgets resolved
    tevel_ucm_shift.sdc      b0e8b1d2e240976edf5d634203f8bb7eb5ff1f6ab420a3a47a0a2dbdc9437ae5  constraints of the top, shift, budgets resolved
    sdc/rel22/tevel_ucm_flow.sdc 3a9d235e13e4593789f117fee4cb65bcc9551f3f9d54c67d9351e7782c88a169  constraints
    sdc/rel22/tevel_ucm_func.sdc 148555a4517e44f7a4f845b4d42d7f5eb9f556cdd9b3e9337ada423e1bb072e3  constraints
    sdc/rel22/tevel_ucm_offset.sdc 79fb6ee0ed42bedf11b0c0ed8e8882505403a70ffe6c44e94a2f13e76f9aa6a2  constraints
    sdc/rel22/tevel_ucm_shift.sdc 2b651769a7de74f7a7c31b672ff701c1a6afe40fd53328970f803e25033242e8  constraints
    sdc/rel22/tevel_ucm_views.sdc 02eb4e1b5f28a79b41345ec67fba1a1b24265ef5c4c5878d96c3122e260e9563  constraints

The lines of ``manifest.txt`` from run release-2.0:

::

    tevel_ucm.gds            a02f730ae06401de64d4818d4bee29c4b1473ab9d8c56ff56f3abd355db3f322  GDS of the top, tiles merged
    tevel_ucm.v              2e04f39c620756320a9b19d4771fd5f57a0e027850b6b775fee56661b64b0b22  final netlist of the top
    tevel_ucm_scan.v         2e04f39c620756320a9b19d4771fd5f57a0e027850b6b775fee56661b64b0b22  scan-inserted netlist of the top, chains in their final order
    tevel_ucm.spef           42d3ad2db8aade95310599a08de5a939d865a7caa536dac28dd74861a78b8c6a  parasitics of the top
    tevel_ucm.lef            dd5036cb770589c0eaa9ebba5c9e50355e67890f93d18e99f2e7350cb6223bcd  abstract of the top
    tevel_ucm_SS.lib         0d664c729ffdaaea7437d0cf2e97ca46067a6f0d90d0067719e7c97bc4fa091c  timing view of the top, SS
    tevel_ucm_TT.lib         5cf751d051c629bf2563d83b189035c45905af59ba485619c82f64697af030f9  timing view of the top, TT
    tevel_ucm_FF.lib         c679ee8e716a9d336eb06fdcd5ef7255542bc97f59807d781f0210414be47aa0  timing view of the top, FF
    tevel_ucm_func.sdc       03c90e5823bb09c3ce18f1ca19d2d7770700e73be41628a0a698a74f501fd61f  constraints of the top, function, budgets resolved
    tevel_ucm_shift.sdc      7f33d9657fb33e848a482b0ee97192ae2df2612dc1f4189f0f75e9332171cf86  constraints of the top, shift, budgets resolved
    ucm_bank.gds             3520761bc4ff9b943fd0766518b7e39570428f4035195ae6d1e3ea9aa5c172e7  GDS of the tile
    ucm_bank.v               d348ad10dac64b857e2bf652871d075b5f9c477206a9dc1d86329bd711e3f79d  final netlist of the tile
    ucm_bank_scan.v          9934f485efb6e90f163c6ac6172fea9607e528e2596459fda4c8a3b4a35bc593  scan-inserted netlist of the tile
    ucm_bank.spef            6a65d48dcf3f9c9f47963aa795ad815e35c33b35cf2af747e799a8d2d5aaa1a9  parasitics of the tile
    ucm_bank.lef             0dc5edb22fcc9a49d57ad079c1c9abc839aaa809df6c3281d6959a0a65fd3971  abstract of the tile
    ucm_bank_SS.lib          0144555f094e13d1a592966f51ad2d4a2ebf9352de0b6d2a79ee42ca51fb779b  timing view of the tile, SS
    ucm_bank_TT.lib          a46dee5ed119445e4c92e4a666b33b61fb5acd74a3b1dd4987b111f8306f469d  timing view of the tile, TT
    ucm_bank_FF.lib          b90e41f7d25a201fcbc9d488183dddc4556627ed65655a98619b6722f0c3d00b  timing view of the tile, FF
    sdc/tevel_ucm_common.sdc 6a6796d4c3a3f3ccfde0e24b38ef3045622ef840a4fd257149f16070950ff390  constraints
    sdc/tevel_ucm_flow.sdc   39d4349fc2a5f98d604c723d69a4b2dab65a351557a2ab0c737bbbca6e209306  constraints
    sdc/tevel_ucm_func.sdc   f591636a9ae80f5b977941a4e9a113a01eb41415154b9206bcdf6ca0bdb012bd  constraints
    sdc/tevel_ucm_shift.sdc  5ec85248ab323a9ec3522f50fbc6176b932465ad6474ab2b1f7571958a284ca0  constraints
    sdc/tevel_ucm_views.sdc  7978c0d4af9824eb7669bb5a4400706dbecd51950a5857cfd8f8e9333863a0d2  constraints
    sdc/ucm_bank_common.sdc  2a3ecefcb75ec5aa7caf433fab07392adffe397ec78dfde5f9fd6dee820132e7  constraints
    sdc/ucm_bank_flow.sdc    ba8b5647c9ec4ac0f4bbaf7c56e0c0563213a91b9f153e9cc54070d42c1beb57  constraints
    sdc/ucm_bank_func.sdc    412866e0ff492839087fd22705d0bf2119c13d4372b33e82ce364750d6055aa6  constraints
    sdc/ucm_bank_shift.sdc   1cedf0c07a04e816819b161c510e1236c7626789705b96cd6573105e063455b5  constraints
    sdc/ucm_bank_views.sdc   5fadceabdbb2440d0d42686b8c44a33424ba2d18446eed1bb3fc8240901e9866  constraints

The figures that the chip's integration uses, release 1.2's from run
release-1.2 and release 2.0's from run release-2.0:

================================== =================== ===================
figure                             release 1.2         release 2.0
================================== =================== ===================
sign-off setup at SS, tile         +25.2 ps            +25.2 ps
sign-off setup at SS, top          +12.8 ps            +56.8 ps
sign-off hold at FF, tile          +10.8 ps            +10.7 ps
sign-off hold at FF, top           +8.1 ps             +10.3 ps
flat timing, setup / hold          +8.0 / +8.7 ps      +50.90 / +10.39 ps
cells as placed, both levels       121,975             123,432
power on the workload              144.4 mW            145.6 mW
power of a tile                    6.234 mW            6.233 mW
static drop, top / tile / both     1.714 / 0.380 /     1.714 / 0.380 /
                                   2.093%              2.093%
clock skew, insertion at SS        43, 362 ps          45, 350 ps
port registers from the mean       14.6 ps             21.9 ps
DRC stock markers, 183 windows     96,251              97,518
================================== =================== ===================

These are the lines of ``manifest.txt`` that ``make handoff`` wrote for
release 1.2 in run release-1.2, as ``make handoff-1.2`` now writes them.
The crosstalk ECO changed every file of both levels but the
tile's scan-inserted netlist, which it leaves as stitched at placement, and
the constraints; the abstracts keep release 1.1's outline and pins.

::

    tevel_ucm.gds            7d4204c43d039a65ed48a43fc8465efdc85b69e5b83d7dd2a7339d4909c66ad3  GDS of the top, tiles merged
    tevel_ucm.v              da8e4192bc83dd5bc214ace11a9d4c9cc7cd1902b4d585310a069e3489dc6520  final netlist of the top
    tevel_ucm_scan.v         da8e4192bc83dd5bc214ace11a9d4c9cc7cd1902b4d585310a069e3489dc6520  scan-inserted netlist of the top, chains in their final order
    tevel_ucm.spef           444f5582e21728298b36b551324323e66f048752895a778f28a7ff331ddac9dd  parasitics of the top
    tevel_ucm.lef            5a4309040293825b6d6421bcbee71313ef7c53aa5316aa703f637c8020aeca08  abstract of the top
    tevel_ucm_SS.lib         6cbdbf9363cb4be0594797fd9746995192ffa9470e0c89a0e98bdb3cf7d7bde8  timing view of the top, SS
    tevel_ucm_TT.lib         5d094a386bb92184ea92882418a8b45f98a07f08c73adfaf6176cf25476c7a1e  timing view of the top, TT
    tevel_ucm_FF.lib         860a796759b69edb434cfd6a0f4ec0adfce606d7aab694d69d091d0867dbde00  timing view of the top, FF
    tevel_ucm_func.sdc       68440fec28c0739867a2d6bd9775f1d314fb4b6f80c1ff94f7b2998574445364  constraints of the top, function, budgets resolved
    tevel_ucm_shift.sdc      fa1d4aafc7dd85b99268c0076fb63d4798118b018d2c6e47265ae33560ff2dc3  constraints of the top, shift, budgets resolved
    ucm_bank.gds             2108b35fefe4a08c2ed6a97b9aa1cf25fcd4fd729195743a680ad049de1b9b32  GDS of the tile
    ucm_bank.v               001f37b385249b822b02b53059351209993945494c43f81db6fe7f385509bb84  final netlist of the tile
    ucm_bank_scan.v          9934f485efb6e90f163c6ac6172fea9607e528e2596459fda4c8a3b4a35bc593  scan-inserted netlist of the tile
    ucm_bank.spef            bbbfb56b6db9f304d6d6bac80ffe07dfe4d2b42190f2903a2d8471b96b220bec  parasitics of the tile
    ucm_bank.lef             0dc5edb22fcc9a49d57ad079c1c9abc839aaa809df6c3281d6959a0a65fd3971  abstract of the tile
    ucm_bank_SS.lib          3574947ebb7448d66fb1cf2a42ca351be965a316b85f14a04199371cd06c5975  timing view of the tile, SS
    ucm_bank_TT.lib          9e891348235f9e4402edaa66994773cdb2ac181230faa0c9156e1509678df6a5  timing view of the tile, TT
    ucm_bank_FF.lib          e0dcd8ebe4d740f6c8eb240b1dae27c57e606c02b0e118b737fe2dc3bcde2054  timing view of the tile, FF
    sdc/tevel_ucm_common.sdc 6a6796d4c3a3f3ccfde0e24b38ef3045622ef840a4fd257149f16070950ff390  constraints
    sdc/tevel_ucm_flow.sdc   39d4349fc2a5f98d604c723d69a4b2dab65a351557a2ab0c737bbbca6e209306  constraints
    sdc/tevel_ucm_func.sdc   f591636a9ae80f5b977941a4e9a113a01eb41415154b9206bcdf6ca0bdb012bd  constraints
    sdc/tevel_ucm_shift.sdc  5ec85248ab323a9ec3522f50fbc6176b932465ad6474ab2b1f7571958a284ca0  constraints
    sdc/tevel_ucm_views.sdc  7978c0d4af9824eb7669bb5a4400706dbecd51950a5857cfd8f8e9333863a0d2  constraints
    sdc/ucm_bank_common.sdc  2a3ecefcb75ec5aa7caf433fab07392adffe397ec78dfde5f9fd6dee820132e7  constraints
    sdc/ucm_bank_flow.sdc    ba8b5647c9ec4ac0f4bbaf7c56e0c0563213a91b9f153e9cc54070d42c1beb57  constraints
    sdc/ucm_bank_func.sdc    412866e0ff492839087fd22705d0bf2119c13d4372b33e82ce364750d6055aa6  constraints
    sdc/ucm_bank_shift.sdc   1cedf0c07a04e816819b161c510e1236c7626789705b96cd6573105e063455b5  constraints
    sdc/ucm_bank_views.sdc   5fadceabdbb2440d0d42686b8c44a33424ba2d18446eed1bb3fc8240901e9866  constraints

The kit has no layout of the SRAM, ``fakeram_256x128``, so both GDS files
hold it as a cell with its outline only (layer 100/0), and the tile's DRC
and LVS in sign-off took it as a black box. The chip's GDS must supply the
SRAM's layout. Since ASAP7 has no LVS deck, LVS traced the metal and vias to
the cells' pins without extracting devices.
The block's netlist and parasitics refer to ``ucm_bank`` as a macro, so the
tile's files go with the block's wherever the block is timed or tested on
its own. The floorplan note (tevel-ucm floorplan) shows the bank placement
and the crossbar routing.

DRC
---

Sign-off's DRC runs the kit's deck on a sample of the die's windows. In
release-1.1 it ran on 183 of the block's 912 windows and found no violation
of the rules that it judges. In those windows it also marked 95,739 places
in 17 rules that stock ASAP7 blocks break too, which it does not judge
(94,882 on release 1.0's layout, run release-1.0, and 96,251 on release
1.2's, run release-1.2, which gives no count by rule here). The block's GDS carries
them, and the chip's DRC will see them, and more of them in the windows
that were not run. The counts by rule are those of sign-off's marker list
of run release-1.1:

=============== ======= =============== ======= =============== =======
rule            markers rule            markers rule            markers
=============== ======= =============== ======= =============== =======
V5.M6.AUX.2     33,180  M4.S.5          6,270   M4.S.3          57
V4.M5.AUX.2     24,202  V7.M8.AUX.2     4,451   M9.S.8          35
V2.M3.AUX.2     11,923  M5.S.5          1,774   M4.S.4          35
M1.S.2          6,826   V0.S.1          392     M8.S.8          19
LIG.S.4-5       6,281   LIG.LISD.S.7    238     V1.S.4          8
GATE.S.1        44      LIG.SDT.S.8     4
=============== ======= =============== ======= =============== =======

Release 2.0's top is a new layout with markers of its own. Sign-off's
counts by rule in run release-2.0:

=============== ======= =============== ======= =============== =======
rule            markers rule            markers rule            markers
=============== ======= =============== ======= =============== =======
V5.M6.AUX.2     32,092  M4.S.5          6,382   M4.S.3          51
V4.M5.AUX.2     24,453  V7.M8.AUX.2     4,494   M9.S.8          31
V2.M3.AUX.2     12,058  M5.S.5          1,732   M4.S.4          27
M1.S.2          8,809   V0.S.1          443     M8.S.8          19
LIG.S.4-5       6,689   LIG.LISD.S.7    182     V1.S.4          1
GATE.S.1        55
=============== ======= =============== ======= =============== =======

These are 16 rules: release 1.1's 17 but LIG.SDT.S.8, which has no marker
in release 2.0's windows.

Crosstalk
---------

Sign-off times the block without coupling. Release 1.0's layout flow turned
the router's repair against crosstalk off (run size-2), since it added about
24,900 buffers at global route. Release 1.2 analyzes crosstalk at each level
with the router's coupling model and holds the block to its own target
(specification, section Crosstalk). Release 2.0's top repairs its timing
with the same model at global route and after routing, with the model's own
buffering of noisy nets still off, and the analysis now also covers both
levels together (specification, section Release 2.0). Every figure below is
an estimate of that model.

**What is analyzed.** Each level's final layout is extracted once with the
couplings kept by pairs of nets, and each mode is timed at SS and at FF on
that extraction without and with coupling (``scripts/xtalk.py``, ``make
xtalk``; tools notes, section Crosstalk, for the model's options). The run
without coupling equals a run without the model at every end, so the
difference is coupling alone, clock wires' coupling included. The model
delays late edges by each net's coupled share and by the neighbours whose
timing windows meet it, and hastens early ones. An end meets the target
when the lower of the router's and sign-off's slack without coupling, plus
the router's delta at that end, is at least 0, setup at SS and hold at FF,
in both modes. The report of each run (``build/xtalk/tile`` and
``build/xtalk/top``) gives WNS, TNS and failing ends with and without
coupling for each mode and corner, the worst slack and delta of each path
class, the 20 ends that coupling moves most with their victim net, its
layer, length and largest aggressors, the hold ends within 10 ps of the
margin, and a noise screen.

**Across the levels.** The flat analysis (``make xtalk-flat``) puts the
tiles' cells and wiring into the top's DEF, extracts the whole block once
with the couplings by pairs and times both modes at SS and FF, without and
with coupling. Each level end is judged at its own level's judged figure
plus the extra delta that the flat run adds on the same path, and a path
that crosses a tile pin is judged at its end on each side of the pin
(specification, section Release 2.0). The report (``build/xtalk_flat/release``
in ``make signoff``) gives the coupling between the levels, the largest
pairs of top and tile nets, each level's verdicts and the 20 ends that the
coupling across the levels moves most.

**Figures.** Worst ends at each level, in ps, router without coupling /
with coupling / sign-off without coupling, and the target's misses (runs
xtalk-1 on release 1.1, xtalk-3 on release 1.2 and xtalk-5 on release 2.0):

============= ========================= ========================= ==========================
level         setup at SS, function     hold at FF, both modes    target's misses
============= ========================= ========================= ==========================
tile, 1.1     +41.7 / -47.7 / +45.1     +10.9 / -8.2 / +9.4       36 setup, 59 hold
tile, 1.2     +25.7 / +0.9 / +25.2      +11.2 / +9.5 / +10.8      none
tile, 2.0     +25.65 / +0.74 / +25.20   +11.12 / +9.51 / +10.71   none
top, 1.1      +40.8 / -403.7 / +48.3    +8.7 / -2.6 / +8.1        2,838 setup, 14 hold
top, 1.2      +8.1 / -403.8 / +12.8     +8.7 / +1.8 / +8.1        2,809 setup, 5 hold
top, 2.0      +60.66 / +8.53 / +56.82   +10.39 / +5.91 / +10.25   none
============= ========================= ========================= ==========================

In release 2.0 the top's worst judged ends are +8.53 ps of setup at
``u_probe_xbar.g_requester[3].u_requester.queue_valid[0]`` and +5.91 ps of
hold at ``u_control.u_regs.data[13]``. The tile's are +0.29 ps of setup at
``request_valid`` and +4.27 ps of hold at the SRAM's ``wd_in[111]``. In
shift, setup keeps +683.44 ps with coupling at the top and +8,999.66 ps in
the tile. ``signoff/pending`` has no crosstalk row for release 2.0. The
top's path classes with coupling, setup at SS in function, in ps:

==================================== ============== ===========
class                                release 1.2    release 2.0
==================================== ============== ===========
crossbar request, domain tiles       -219.0         +21.76
crossbar request, path tiles         -247.2         +68.05
crossbar response out of the tiles   -264.8         +37.11
register file                        -403.8, with   +82.17
                                     the AXI4-Lite
                                     ports
AXI4-Lite ports                                     +306.81
west region registers                -179.5         +19.10
request port                         -130.5         +33.34
result register D                    -64.2          +64.17
result port                          +273.9         +218.27
scan ports                           -117.9         +20.92
==================================== ============== ===========

With coupling the request port keeps +19.59 ps of hold at FF (release 1.2:
+6.61 ps) and the register file +5.91 ps. The top's extraction holds
244,624 fF of wire, 74.0% of it coupled (release 1.2: 252,403 fF, 73.2%).
The model with all its terms, which the target leaves out, reads -127.23 ps
of setup at SS (1,407 ends) and -24.20 ps of hold at FF on the same layout.

In release 1.2 (run xtalk-3), setup kept at least +441 ps with coupling in
shift at the top and +8,999 ps in the tile. The top's worst deltas were on
the AXI4-Lite register paths (-556 ps), the crossbar's requests into the
tiles (-324 to -380 ps) and responses out of them (-375 ps), and the select
from ``DEFAULT`` into the result register (-325 ps), whose long M6 and M7
nets couple 70 to 85% of their capacitance. The result register's D pins
(``res_tdata`` and ``res_tvalid`` in ``u_result``) kept +40.8 ps without
coupling and reached -64.2 ps with it, from ``u_path_probe``, and from the
result buffer +261.8 ps and from ``DEFAULT`` +115.5 ps with coupling. The
tile met the target after its ECO. The top's setup misses and five hold
ends stayed open in ``signoff/pending`` under ``tevel_ucm_eco2``.

Across the levels, worst judged ends in ps (runs xtalk-4 on release 1.2
and xtalk-6 on release 2.0):

=========== ===================== ================== ========================
level       setup at SS, function hold at FF         misses
=========== ===================== ================== ========================
tile, 1.2   +3.65                 -0.26              1 hold end, both modes
tile, 2.0   +5.96                 +2.39              none
top, 1.2    -406.46               -3.84              2,739 setup, 5 hold
top, 2.0    +8.64                 +5.91              none
=========== ===================== ================== ========================

The tile's miss in release 1.2 was the scan input of ``u_bank_p2``'s first
flop, which release 2.0's tile pads (run tile2-1). In release 2.0 the
tile's worst ends are ``u_bank_d12.request_entry[25]`` in setup (+8.43 ps
at its level, -2.46 ps extra) and ``u_bank_d8.request_entry[57]`` in hold
(+8.94 ps at its level, -6.55 ps extra). Coupling between the levels is
small. It is 1,422 fF in release 1.2 and 1,361 fF in release 2.0, 0.6% of
the flat coupling in both, and none of it runs between tiles. The largest
pairs are top M7 wires straight above a tile's M5 wires where M6 between
them is empty, up to 2.741 fF in release 1.2 and 1.154 fF in release 2.0
(``net79524`` over ``u_bank_d8._0625_``, 21 um side by side). 4,401 of
release 2.0's top nets run over the tile rows, with 60.3 mm of M6, 35.6 mm
of M7 and 47 um of M5 over the tiles (4,457 nets, 67.9 mm and 40.5 mm in
release 1.2), listed by net and layer in the analysis's
``nets_over_tiles.tsv`` (run xtalk-5).

**What is not analyzed.** Glitches: the router gives no glitch analysis.
The noise screen of each level lists, of the signal nets with at least
1 fF on one neighbour (7,706 at the top in release 1.2), the 50 with the
largest share of their capacitance on it, with length, driver and
receivers. Glitch height and its propagation into registers are not
analyzed, and the flat run has no noise screen of its own. Neither analysis
times the TT corner. Sign-off does not time the flat layout, so a flat end
has no sign-off baseline of its own and rests on its levels' baselines
plus the router's extra delta. The setup extras inside a tile, down to
-35.1 ps in release 1.2 (run xtalk-4), lie on paths whose couplings across
the levels are at most 0.05 fF a net, so they most likely come from the
flat run's real input arrivals rather than from the top's wires. The two
were not separated. In release 1.2 coupling across the levels was not
analyzed at all, and the chip's integration was asked to analyze the top's
wires over the tiles against the tiles' M4 and M5. The flat analysis now
does that inside the block.

Pins
----

The floorplan script (``flow/top/floorplan.tcl``, section Pins) places the
pins by edge. The positions below are those of the final DEF of
release-1.0. Every signal pin is a 0.024 x 0.084 um shape at the die edge.

====== ===== =========================================== ===== ====================
edge   layer ports                                       pins  position (um)
====== ===== =========================================== ===== ====================
west   M4    ``req_tvalid``, ``req_tready``,             307   y 80.4 to 160.2
             ``req_tdata[255:0]``, ``req_tkeep[31:0]``,
             ``req_tlast``, ``req_tuser[15:0]``
east   M4    ``res_tvalid``, ``res_tready``,             66    y 108.7 to 126.8,
             ``res_tdata[63:0]``                               within the channel
north  M5    ``s_axil_*``, ``axil_clk``, ``axil_rst_n``  114   x 0.7 to 98.0
south  M5    ``clk``, ``rst_n``, ``scan_en``,            35    x 0.7 to 98.0
             ``scan_in[15:0]``, ``scan_out[15:0]``
top    M9    ``VDD``, ``VSS``                            70    35 straps a rail,
                                                               south to north
====== ===== =========================================== ===== ====================

The north and south pins sit over the west region, where M5 is free of the
tile rows. ``s_axil_awprot`` and ``s_axil_arprot`` are not read, and may be
tied.

Clocks
------

============ ====== ======== ========== ===================== ===============
clock        edge   function scan shift driven by (assumed)   insertion at SS
============ ====== ======== ========== ===================== ===============
``clk``      south  1.0 ns   10.0 ns    ``BUFx4_ASAP7_75t_L`` 280 to 366 ps
``axil_clk`` north  2.0 ns   10.0 ns    ``BUFx4_ASAP7_75t_L`` 325 to 354 ps
============ ====== ======== ========== ===================== ===============

``axil_clk`` must be divided from the source of ``clk``, with each of its
rising edges on a rising edge of ``clk``. The block times every path between
the two as synchronous, in one cycle of ``clk``, and its constraints create
both clocks at time 0 at their pins. Inside the block the clock tree stage
balances ``axil_clk`` against ``clk`` with buffers at the root of
``axil_clk``. In release-1.0 it inserted five, and sign-off then found the
mean arrival at ``axil_clk``'s port registers 7.4 ps after that at
``clk``'s (358.2 against 350.7 ps at SS). The ECO of release 1.1 hung the
sixteen ``DEFAULT`` registers on three leaves of the ``axil_clk`` tree and
added no clock buffer; sign-off then found that mean 10.9 ps after
``clk``'s (361.6 against 350.7 ps at SS, run release-1.1).

The chip must therefore bring the two rising edges to the block's pins
aligned, within 30 ps of each other with either first (specification,
section Clocks and resets). These paths lie inside the block, so the
chip's timing against the views cannot see them. Release 2.2's sign-off
times every path between the two clocks with that offset added to each
clock's own uncertainty, 60 ps for setup and 38 ps for hold, so it covers
an offset of up to 30 ps either way. Releases 1.0 to 2.0 timed them with
30 ps for setup and 8 ps for hold and cover no offset for hold. The
insertion delays in the table are the clock tree arcs of release-1.1's
views for an ideal rising edge (minimum to maximum). A chip tree that
balanced each pin to these figures would not align the two domains inside
the block, so the two pins must be balanced to each other instead.

Port timing
-----------

Every budget counts from the mean clock arrival at the block's own port
registers, so the block's insertion delay is not part of it. A neighbour
clocked at the same time as those registers may use the whole budget.
Minimum delays are 0 ps on every port, and the block meets hold on its side
with buffers at its inputs.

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
``req_tready`` and the result outputs come straight from flops. In sign-off
(release-1.1) the port registers were within 14.5 ps of their clock's
mean at SS (13.3 ps for ``axil_clk``, whose 211 port registers now
include the sixteen ``DEFAULT`` registers behind ``s_axil_wdata``). ``scan_en`` is a constant in each mode, and the resets are
asynchronous and have no budget.

Resets
------

Both resets are active low and asynchronous at their pins. Each goes through
a two-stage ``ucm_sync`` into each clock domain, so the block has four
synchronizers, eight ``DFFASRHQNx1`` flops off the scan chains.

============== ====== ================================ ============
reset          edge   synchronizer                     clock
============== ====== ================================ ============
``rst_n``      south  ``u_control.u_sync_core``        ``clk``
``rst_n``      south  ``u_control.u_sync_core_axil``   ``axil_clk``
``axil_rst_n`` north  ``u_control.u_sync_axil``        ``axil_clk``
``axil_rst_n`` north  ``u_control.u_sync_axil_core``   ``clk``
============== ====== ================================ ============

A reset takes effect at once and is released on the second rising edge of
each clock after the pin rises. Every other flop resets synchronously, so
the clocks must run while a reset is asserted, and each reset must be held
for at least two cycles of ``axil_clk``. The wire from each reset pin to its
synchronizers is bounded to 1,000 ps, and sign-off (release-1.1) found
682 ps of recovery slack at the synchronizers at SS.

The two resets may be asserted and released in either order, but a reset
pin must not fall within three ``axil_clk`` cycles after the other reset pin
rises. After ``rst_n``
is released the block clears both tables, which takes about 258 cycles of
``clk``. Until then ``req_tready`` is low and STATUS shows not ready, and
software must wait for ready before its first command. Note that ``rst_n``
clears the tables, so software has to write them again after any core
reset. What each reset does alone, in the middle of traffic or of a command,
is given in the specification, section Clocks and resets. In short, ``rst_n``
alone drops the requests and results in flight and aborts a command in
progress, and ``axil_rst_n`` alone clears the register file and lets a
command in progress finish.

Timing views and corners
------------------------

Each corner's view of the block comes from its own timing session on the
final database and parasitics, with the views' constraints (functional
clocks, ``scan_en`` free and no port drivers). The views carry the clock
insertion delay as clock tree arcs from ``clk`` and ``axil_clk``, as the
tile's views do.

====== ============== =============== ======================== =========================
corner supply, temp.  used for        block view               tile view
====== ============== =============== ======================== =========================
SS     0.63 V, 100 C  setup, 5% OCV   ``tevel_ucm_SS.lib``     ``ucm_bank_SS.lib``
TT     0.70 V, 25 C   power, slew     ``tevel_ucm_TT.lib``     ``ucm_bank_TT.lib``
FF     0.77 V, 0 C    hold            ``tevel_ucm_FF.lib``     ``ucm_bank_FF.lib``
====== ============== =============== ======================== =========================

Every corner uses the one routed SPEF of each level, so only the cells
change between corners, not the wires. The Liberty area of the block in
release-1.1's views (46,523 um2, 46,483 in release 1.0's) is the sum of
its instances' areas, and
the outline is the LEF's.

The SRAMs are the kit's ``fakeram_256x128``, which has a typical view only,
and that view is read at all three corners. These figures rest on it and are
estimates:

- the timing of every path inside a tile that starts or ends at an SRAM pin,
  and the SRAM's minimum period check (0.843 ns of slack at SS, TT and FF
  alike, release-1.1, tile's sign-off),
- the block's power (144.2 mW) and the tile's (6.227 mW), both of
  release-1.1, and so every static drop figure below.

Both levels register their ports, so apart from ``scan_en``, which is a
constant in both modes, no arc of the block's or the tile's views passes
through an SRAM.

Constraints of the two modes
----------------------------

``tevel_ucm_func.sdc`` and ``tevel_ucm_shift.sdc`` time the block on its own,
with its final netlist and SPEF. ``flow/top/handoff_sdc.tcl`` writes them
from the final database.

======================= ======== ========== ============ ===========
file                    mode     ``clk``    ``axil_clk`` ``scan_en``
======================= ======== ========== ============ ===========
``tevel_ucm_func.sdc``  function 1.0 ns     2.0 ns       0
``tevel_ucm_shift.sdc`` shift    10.0 ns    10.0 ns      1
======================= ======== ========== ============ ===========

The project's constraints place each port budget at the clock's mean
arrival at the port registers, which a script of the sign-off installation
finds once the tree is built, so the files under ``sdc/`` need that
installation. The resolved files give each budget as a delay against a
reference pin instead, the clock pin of the register nearest that mean
(``u_probe_xbar.g_requester[3].u_requester.queue_sig[51]$_DFFE_PP_/CLK`` for ``clk``,
``u_control.u_regs.key_lo[1]$_DFFE_PP_/CLK`` for ``axil_clk``, in
release-1.1's files),
so they stand alone. They also carry the propagated clocks, the uncertainty
(30 ps setup, 8 ps hold), the 5% derate, the port drivers and loads, and the
reset pins' bound. The two files differ only in the clock periods and the
value of ``scan_en``. No run has yet timed the block from these two files
alone.

Abstract and layers
-------------------

The block's LEF is a ``CLASS BLOCK`` of 379.296 x 238.68 um. Its signal pins
are on M4 (west and east, 373 pins) and M5 (north and south, 149 pins).
``VDD`` and ``VSS`` have their pins on M9 only, 35 straps each, 0.8 um wide
and 0.5 um apart, with a pair every 10.8 um, running from y 1.07 to
237.61 um. Every layer from M1 to M9, and the kit's threshold-voltage
layers, is obstructed over the whole block, so the chip routes around it
and lands its supply on the M9 straps.

Inside, signals are routed on M1 to M7 only, and M8 and M9 hold the
block's supply mesh and nothing else. No signal net of the final DEF of
release-1.0 has a wire on either layer, the ECO of release 1.1 routed its
nets on M2 to M7, and sign-off (release-1.1) measured no signal wire length
on M8 or M9 and no net above M7. M8 therefore appears in the LEF only as
obstruction, and M9 as the supply pins and obstruction. The tile's LEF
(28.08 x 88.56 um) has its 217 signal pins and its supply pins on M5 and
obstructs M1 to M5.

Power and supply drop
---------------------

The block has one supply pair. Each SRAM is counted at 3 mW on top of its
Liberty power, and the power comes from the testbench's workload at TT,
one request every four cycles and an insert every 1,000 cycles.

============================== ========================================= ==================
figure                         value                                     run
============================== ========================================= ==================
power of the block             144.2 mW, about 206 mA at 0.70 V          release-1.1
of it, the twenty tiles        124.5 mW, 6.227 mW each (5.83 mW of it    release-1.1, tile's
                               the SRAM)                                 sign-off
static drop, top level         VDD 1.507%, VSS 1.712% (11.98 mV)         release-1.1
static drop, tile              VDD 0.350%, VSS 0.373% (2.61 mV)          release-1.1, tile's
                                                                         sign-off
both levels                    2.085% (1.712% + 0.373%, worst rail of    release-1.1
                               each)
left to the chip               0.915% of the supply a rail, 6.4 mV at
                               0.70 V
============================== ========================================= ==================

Release 1.0's figures were the same to the digits given (run release-1.0).

The limit is 3% of the supply on each rail, from the chip's supply to a
cell's pin, and the drops of the levels add. Sign-off measured the block's
drop from its M9 pins with an ideal supply on all 35 straps of each rail,
and the tile's from its M5 pins. The block takes 2.085% of the 3%, so the
chip's own grid may drop at most 0.915% of the supply up to those pins, and
it should reach every strap to match the measurement.

Scan
----

The block has sixteen chains, from ``scan_in[i]`` to ``scan_out[i]``, and
full scan except for the reset synchronizers. Each tile's chain (388 flops)
is stitched whole into one of the ``clk`` chains, and no chain mixes the two
clocks. The chains are stitched by location at global placement, and the
clock tree stage then reorders each of them so that the registers on one
clock leaf follow each other. A chain keeps its registers, its tiles, its
first and last element and its ports. ``tevel_ucm_scan.v`` is the netlist
of that stage and gives each chain in its final order, which later stages
keep. The ECO of release 1.1 put its sixteen ``DEFAULT`` registers into
chain 0 in front of ``u_control.u_regs.s_axil_rdata[0]``, and that netlist is
the final one (``tevel_ucm_scan.v`` and ``tevel_ucm.v`` are then the same
file). The lengths below are those that the scan shift check
(``make check-scan``) found on the final netlists of release-1.1, equal to
the stitch report.

========================== ============ ===== ====== ========
chains                     clock        tiles flops  inverted
========================== ============ ===== ====== ========
0                          ``axil_clk`` 0     355    yes
1, 2, 4 and 5              ``clk``      2     1,610  no
3                          ``clk``      2     1,611  yes
6, 7, 9 to 12, 14 and 15   ``clk``      1     1,610  no
8 and 13                   ``clk``      1     1,611  yes
========================== ============ ===== ====== ========

The kit's scan flop has an inverted output only, so a chain inverts its data
exactly when its length is odd. The longest chain loads in 1,611 cycles,
16.11 us at 100 MHz. Shift runs with both clocks at 10 ns from the same
source and both resets held high, as in the check.

``scan_en`` is 1 in shift and 0 in function. While it is 1 every SRAM is
disabled and every clock gate is open. The gates are ``ICG`` cells with their
test enable on ``scan_en``, 905 at the top (those of synthesis) and two in
each tile (``ucm_clock_gate``). In the final netlists of release-1.0 each of
these test enables is driven from ``scan_en`` through buffers and repeater
inverters only, with an even number of inverters on every path. The ECO of
release 1.1 added no clock gate.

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
