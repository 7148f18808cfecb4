Design review
=============

Before any RTL was written, the plan of tevel-ucm was checked against its
requirements by working concrete requests, resets and layouts through it
cycle by cycle and recomputing its budgets. Every fault listed here was shown
with a failing case. The specification was then changed to remove it, no
target was eased, and each fix has a testbench run, an assertion or a layout
run that covers it. Section names in the tables are those of the
specification (tevel-ucm specification), and runs are the testbench's, as the
verification document (Verification, section Runs) describes them.

A fault is rated high when it gives a wrong or lost result, loses or
duplicates a table entry, can stop the block, or misses a target outright. It
is rated medium when it costs rate or margin and has a local fix.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - case
     - failing case
     - severity
     - fix in the specification
     - covered by
   * - R1
     - Every slot sends 16 probes (two per lane) to 16 single-port banks. In
       about 3.7% of slots five or more land on one bank and cannot all be
       served inside the slot, and with one request register per lane a grant
       is wasted whenever two banks grant the same lane in one cycle. With
       eight-label names that gives 4.04 to 4.18 cycles per request against
       the limit of 4.0.
     - high
     - Each requester (one per lane and bucket) has its own request register
       and a two-entry queue, so a probe can finish up to one slot late.
       ``ucm_resolve`` takes a pass once all of its probes are back instead of
       after a fixed delay (Pipeline, steps 4 and 6).
     - The ``workload`` run, with names of up to ``LANES`` labels
       (``bench_cycles_per_request`` at most 4.0), and the ``conflict`` run,
       whose names put six probes of one slot on one bank.
   * - R2
     - The engine is granted bank 5 in cycle 10, has the row at the end of
       cycle 11 and would write it at the end of cycle 13, when a probe
       granted in cycle 12 also reaches the SRAM. Either the probe takes five
       cycles or the write is lost. The path banks, read twice in every slot,
       could hold the write off indefinitely.
     - high
     - The read and the write are two separate engine grants, and the tile
       keeps the row in its row register between them. Path probes use slot
       cycles 0 and 2 and leave cycles 1 and 3 to the engine (Insert engine,
       and Pipeline, step 7).
     - The ``kickout`` run, in which the moved keys are looked up back to
       back during the kick-outs. Tile assertions that a write and a probe
       never meet in one SRAM cycle and that every probe answers in its
       cycle.
   * - R3
     - ``q.p.o.n.m.l.k.j.i.h.g.f.e.d.c.b.a.example.com`` has 19 labels in 45
       bytes, and a 63-byte name can have 32. Two passes of eight lanes never
       look up the suffixes of 17 to 19 labels, so an entry for the whole name
       is never found.
     - high
     - A name of ``L`` labels takes ``ceil(L / LANES)`` passes in consecutive
       slots, and ``req_tready`` stays low for the extra slots (Pipeline,
       step 3, and change D1 below).
     - The ``long`` run, with names of 17, 19 and 32 labels and keys on
       both sides of every pass boundary of six lanes (6 and 7, 12 and 13,
       18 and 19, 24 and 25, 30 and 31 labels) and at the limit of 32,
       checked against the reference model.
   * - R4
     - After a completed insert both handshake toggles are 1. With the plan's
       resets, ``axil_rst_n`` alone returned the request toggle to 0 and the
       engine took the edge as a new command built from the cleared register
       file. ``rst_n`` alone returned the engine's toggles to 0 and the last
       insert ran again into the freshly cleared table.
     - high
     - Neither end of the handshake is reset by its own domain alone. The
       request toggle keeps its value through ``axil_rst_n``, the acknowledge
       toggle is loaded from the request toggle on ``rst_n``, and both clear
       only when both resets are asserted. A command that the engine holds
       when ``rst_n`` is asserted reads as done with outcome aborted (Clocks
       and resets).
     - The ``reset`` run, with ``rst_n`` alone in mid-traffic and during an
       insert, and ``axil_rst_n`` alone during an insert, each followed by a
       request and a register access in the first cycle after the reset
       ends.
   * - R5
     - ``example.com`` is held in its bucket 1 with category 12. An update to
       category 40 finds a free slot in bucket 0 and writes the key there, so
       a lookup gets two hits and its result depends on arbitration. At one
       million updates a second the 8,192 domain slots fill in about 7 ms.
     - medium
     - The engine reads both buckets and compares the stash before it writes.
       A present key is rewritten in place (outcome updated), and a delete
       command removes a key (Insert engine).
     - The ``update`` run. Two rounds of updates of a fixed set of keys
       leave one copy of each and the stash count unchanged, and deletes and
       lookups follow.
   * - R6
     - A 22 um tile leaves a 5.28 um strip beside the SRAM, which blocks M1 to
       M4. About 206 signals run along the strip, and M3, its only vertical
       layer there, gives 146 tracks.
     - high
     - The strip is about 10 um wide and the tile routes signals on M1 to M5,
       with M3 and M5 vertical, which gives about 485 tracks. Tiles are about
       28 x 88 um, in two rows of ten around the central channel (Sizes and
       margins).
     - The tile's global route has no overflow (run bank-1). The top's
       global route ends 3,178 tracks over its capacity derated by 25% and
       over the real tracks of no gcell edge (run top-5). The detailed route
       is clean at both levels (runs bank-1 and top-5).
   * - R7
     - Result R0 is transferred at edge k. An output register that sees only
       ``res_tready`` registered at edge k-1, when it was low, keeps R0 with
       ``res_tvalid`` high, so R0 is sent twice, or ``res_tvalid`` falls
       without a transfer.
     - high
     - ``res_tvalid`` and ``res_tdata`` come from flops, and ``res_tready``
       drives their load enable and the result buffer's read pointer through
       one level of logic, within its 450 ps budget (Pipeline, step 8).
     - The ``backpressure`` run, with random ``res_tready``, in which the
       result monitor checks every result exactly once and in order.
       Sign-off timing of ``res_tready``.
   * - R8
     - Taking the input delay from the clock pin gives about -80 ps of hold
       slack at FF on each of the 306 request inputs. Counted from the mean
       clock arrival at the port registers the tree latency cancels, but a
       0 ps minimum delay still leaves the flop's hold time, the 8 ps
       uncertainty and the skew among port registers to cover.
     - medium
     - Port budgets count from the mean clock arrival at the port registers,
       and every request input and ``res_tready`` has hold buffers, sized in
       Sizes and margins.
     - Hold at FF in sign-off on every port path.

Second review
-------------

The plan as corrected above was worked through again, with these results.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - case
     - failing case
     - severity
     - what the specification does
     - test
   * - S1
     - The tile has one row register. An insert has bucket 0 in bank 3 row 10
       (holding A and a free slot) and bucket 1 in bank 3 row 77 (holding B
       and C). Reading row 77 after row 10 replaces the held row, so the write
       to row 10 merges into {B, C} and stores {B, new}. A is lost and B is
       held twice.
     - high
     - Every write is the second of a read and a write of the same row, with
       no other engine grant between them, so the row register always holds
       the row being written (Insert engine).
     - Keys whose two buckets share a bank, entered through the engine in
       the ``conflict`` run, the ``kickout`` run, and the tile's assertion
       that every write follows a read of the same row.
   * - S2
     - In the chained lanes of the plan, a name of 32 labels re-enters lane 0
       in slots 8, 16 and 24 while 21 younger requests pass through the chain
       behind it. Their results must wait to leave after it, the small result
       buffer fills, and the lanes that the long name still needs are
       stopped. The pipeline deadlocks.
     - high
     - The lanes work in parallel on one request (D1), so passes of one
       request follow in consecutive slots and nothing overtakes it. A request
       is accepted only when the result buffer has room for it and for every
       request ahead of it (Pipeline, steps 3 and 8).
     - The ``long`` run for passes in order, and the ``backpressure`` run
       for the result buffer's credit.
   * - S3
     - A client that repeats one hostname sends the same 16 probes in every
       slot. For about one name in five some bank gets four or more of them,
       which uses every cycle of that bank and starves the insert engine. A
       name that puts five on one bank holds every request to five cycles.
     - medium
     - A requester whose queue head equals its last probe (signature and
       bucket), with that result back and no write to that row since, reuses the
       result without a bank cycle. After 16 cycles of waiting at a bank the
       engine takes the next cycle (Pipeline, step 4, and Domain probe).
     - The second part of the ``workload`` run, 320 requests of one
       ``LANES``-label name whose five bucket-0 probes share a bank, held to 4.0
       cycles per request with inserts running.
   * - S4
     - Both toggles are 0. Insert 1 sets the request toggle to 1 and the
       engine starts a long kick-out. A short ``axil_rst_n`` loads the request
       toggle from the acknowledge, 0. Insert 2 sets it to 1 again. The engine
       finishes insert 1 and sets the acknowledge to 1, so insert 2 reads as
       done but never ran. Without the second write, request 0 against
       acknowledge 1 looks like a new command.
     - high
     - The request toggle keeps its value through ``axil_rst_n`` alone, and
       no new command is taken until the engine's acknowledge matches it. Both
       clear when both resets are asserted (Clocks and resets).
     - The ``reset`` run, with ``axil_rst_n`` alone during an insert (the
       insert ends and reports, and busy holds off a new command).
   * - S5
     - A kick-out of more than one move can hide a key that is present
       throughout. Victim V1 moves from A to B and overwrites V2 there before
       V2 has been written to C. A lookup of V2 that reads C before that
       write and B after the overwrite misses it.
     - high
     - The engine plans the whole kick-out path with reads first, then makes
       the moves from the far end backwards, so each victim is written to its
       new place before its old place is reused. Dependent writes are
       ``MOVE_GAP`` (64) cycles apart, longer than any lookup
       (``LOOKUP_SPAN``, 56 cycles, asserted in the RTL) (Insert engine).
     - The ``kickout`` run, in which no key present before and after a
       kick-out may be missed by the lookups sent during it.
   * - S6
     - Entries never leave the stash, so after four overflows every insert
       whose kick-out path ends in the stash is refused for good, even after
       deletes have freed slots.
     - high
     - Each stash entry keeps the bucket where its kick-out path ended, one
       of its own two buckets, and the engine drains the stash into free
       slots before every insert and after every delete (Insert engine).
     - The ``stash`` run, in which a kick-out into the full stash is refused,
       deletes follow, the stash drains into the freed slots and the refused
       key then goes in.

Architecture change
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 43 19

   * - change
     - the plan
     - the specification
     - covered by
   * - D1
     - The suffix lanes formed a chain. Lane k absorbed label k into the state
       of lane k-1 and handed it on, so one request passed through eight slots
       of lanes. The 512-bit name and its masks travelled with it through
       eight slot stages (about 4,600 flops), and with repeated passes a long
       name that re-entered lane 0 held its own result behind younger ones
       (S2).
     - The suffix lanes work in parallel. The key of each suffix is the hash
       of that suffix alone, right-aligned in a 64-byte buffer, so all
       ``LANES`` lanes work on one request in the same slot, passes follow in
       consecutive slots, and results leave in order without a reorder
       buffer. A suffix's signature depends on the suffix string alone, and
       software computes it directly. Throughput is unchanged at one request
       every four cycles for up to ``LANES`` labels and one more slot for
       each extra pass (Hash, and Pipeline, step 3).
     - The ``long`` and ``workload`` runs.

Release 1.1
-----------

Release 1.1 adds ``DEFAULT`` by an ECO on the routed layout of release 1.0
(specification, section Release 1.1). The plan of the ECO was worked through
against the requirements and the documents of release 1.0 (E1 to E4; E5
was found by a release run), and
the interface change was reviewed on its own, with only the specification,
the interface document and the RTL change in hand (I1 to I11). Runs named
here are those of the patched testbench (Verification, section Release 1.1),
and layout runs those of the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - case
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E1
     - The plan took ``DEFAULT`` to be gated like every 16-bit word. Copied
       without its gate, or without the hold mux that stands in for one, the
       register reloads on every ``axil_clk`` edge, so a write of ``KEY_LO``
       after ``DEFAULT`` = 0x0055 turns ``DEFAULT`` into the key's low bits. A
       gate copied with its test enable low would keep the sixteen flops
       still in shift.
     - high
     - Synthesis gates only words with a load enable and no reset. The RW
       registers reset synchronously, so ``DEFAULT`` has a hold mux and no
       gate, and the ECO copies that mux with the register's cone. No gate
       is added, so there is no test enable to tie.
     - ``errors`` run (``KEY_LO``, ``KEY_HI``, ``BUCKET`` and ``DATA``
       written after 0x0055); equivalence of the ECO netlist; the scan
       check through chain 0; sign-off's clocks check on the new sinks.
   * - E2
     - Stitched into the nearest chain, the new ``axil_clk`` flops could
       land in a ``clk`` chain near the result logic, which mixes clocks in
       one chain.
     - high
     - The ECO stitches them in front of the nearest start register that has
       no clock gate and sits on a leaf of the ``axil_clk`` tree, which is
       always in chain 0, and gives them that register's clock leaf.
     - The floorplan check of the chains and the scan check on the ECO's
       layout (run release-1.1).
   * - E3
     - Repair that resizes a start cell moves it in detailed placement, and a
       retry after a pin-access fault reroutes untouched nets, so goals of
       zero moved cells and of nets rerouted counted from the patch both
       fail.
     - medium
     - Start cells and untouched nets are held by dont_touch and start
       cells are locked through repair and legalization. Nets rerouted is
       bounded by the first recorded ECO run (eco1-3), not by the patch.
     - ``[frozen]`` placement and clock tree with cells moved and resized 0;
       the nets-rerouted goal (runs eco1-3 and release-1.1).
   * - E4
     - CI that runs only the bench on the ECO's configuration lets a new
       branch below 90% coverage or a surviving mutant through until
       ``make signoff``.
     - medium
     - CI runs coverage and mutants on the ECO's configuration, in place of
       release 1.0's frozen RTL.
     - The CI step on the ECO's configuration.
   * - E5
     - Found by the first clean release run (eco1-4). The ECO created its
       registers under the netlist's plain names, with bare brackets, where
       the database keeps a bracket in a name escaped. The DEF then gave the
       sixteen names as bus bits, and a reader of the DEF found their pins
       on none of the 53 nets that reach them, so sign-off's parasitics
       check failed and its power and drop runs stopped. The ECO's own
       netlist and parasitics, and the checks that read them, were right.
     - high
     - The ECO script gives new cells the escaped names. The layout is the
       same but for the sixteen names.
     - Sign-off's parasitics, power and drop checks on the ECO's layout
       (runs eco1-4 and release-1.1).
   * - I1
     - The ECO takes its cones from the synthesized netlist, which has no
       scan. Without a swap, a stitch and a test enable the new flops would
       be plain flops, chain 0 would stay at 339, or shift would stall behind
       a closed gate.
     - medium
     - The ECO swaps each new register for its scan twin, ties its scan
       enable to the neighbour's, stitches it into chain 0 and reports the
       chain at 355. No gate is added (E1).
     - The scan check on the ECO's layout (chain 0 at 355).
   * - I2
     - The reset paragraphs said that results after a reset carry 0 or the
       old value even when ``DEFAULT`` is written after the reset, during
       the clear, or in the cycles before the synchronized reset arrives.
     - low
     - Each rule holds until ``DEFAULT`` is written again, a write then
       follows the table, and the master keeps its valids low while
       ``axil_rst_n`` is asserted (Default category).
     - ``reset`` run.
   * - I3
     - "The third rising edge at the latest" missed a reset that falls inside
       the first synchronizer stage's setup window, which clears ``DEFAULT``
       one edge later.
     - low
     - "By the fourth rising edge". The 8-cycle rule for requests still
       holds.
     - ``reset`` run (0 from 8 cycles after the fall).
   * - I4
     - ``B`` was the first ``clk`` edge with ``bvalid`` high, which is never
       ``E + 2``, as the text claimed.
     - low
     - ``E`` and ``B`` are the ``axil_clk`` edges at which the write and its
       response are taken.
     - ``random_1``, ``random_2``, ``errors``, ``reset`` and
       ``backpressure`` runs, which check each result against ``E`` and
       ``B`` at the pins.
   * - I5
     - A result that leaves at ``E + 1`` was loaded by ``E`` and always
       carries the old value, but the table allowed either.
     - low
     - The old-value row reads "at or before ``E + 1``".
     - As I4; the testbench also holds a result in the output register
       across ``E`` and requires the old value.
   * - I6
     - The Scan section gave release 1.0's flop and chain counts.
     - low
     - The section gives release 1.1's counts, 355 flops in chain 0.
     - The scan check (run release-1.1).
   * - I7
     - Checked, no fault: a write against results in flight, including
       results held by ``res_tready`` low and results waiting in the buffer,
       which take the old or the new value as they move.
     - none
     - none
     - ``backpressure`` run (a result held across ``E``), ``random_1``,
       ``random_2``, ``errors`` and ``reset`` runs.
   * - I8
     - Checked, no fault: each reset alone in mid-traffic. ``axil_rst_n``
       clears ``DEFAULT`` and the streams go on; ``rst_n`` keeps it and
       drops the results in flight.
     - none
     - none
     - ``reset`` run.
   * - I9
     - Checked, no fault: a read of ``DEFAULT`` and a request in the first
       cycle after each reset ends.
     - none
     - none
     - ``reset`` run.
   * - I10
     - Checked, no fault: the new registers' scan. Chain 0 stays on
       ``axil_clk`` alone and no ``clk`` chain grows.
     - none
     - none
     - The scan check and the floorplan check of the chains (run
       release-1.1).
   * - I11
     - Checked, no fault: the crossing. One ``axil_clk`` edge launches all
       sixteen bits and one ``clk`` edge captures them, so no mixed value is
       seen, and the path is timed in one ``clk`` cycle like the command
       registers. Hold is timed with 8 ps of uncertainty, not with the
       30 ps by which the pins' edges may differ, so the margin was read:
       the paths from ``DEFAULT`` to the result register keep 73.9 ps of
       hold at FF (run eco1-3).
     - none
     - none
     - Sign-off's slack and crossings checks on the ECO's layout (run
       release-1.1).

Release 1.2
-----------

Release 1.2 adds the block's crosstalk target and an ECO for it on release
1.1's routed tile and top (specification, section Crosstalk). Its plan was
worked through against the requirements, the documents, configurations and
flow of release 1.1, and the router's and sign-off's help, twice, the second
time with the first's fixes in hand (X7 and X9 correct those of X5 and X2).
G1 and G2 were found by a reading of release 1.1's records.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - case
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - X1
     - An added delay cell listed under ``[frozen]`` ``except`` matches no
       change that sign-off counts, so the frozen check fails.
     - medium
     - ``except`` names only start cells that the ECO removes or moves and
       cells added on a clock network. The crosstalk ECO does none of
       these, so neither level's configuration has an ``except``; added
       cells are bounded by the cells-added goal.
     - Sign-off's frozen check and goals on both levels' ECO layouts (runs
       eco2-3, eco2-4 and release-1.2).
   * - X2
     - The aim's coupling factor at 1 also changes clock reconvergence
       pessimism and the charge at output ports, so a delta taken that way
       is not coupling alone.
     - high
     - The run without coupling keeps the aim and turns off its crosstalk
       terms alone, with its fitted terms off in both runs (tools notes,
       section Crosstalk).
     - The analysis fails unless the run without coupling equals a run
       without the aim at every end (X9); it did at all 36,789 setup and
       36,781 hold ends of the top and 1,009 of the tile (runs xtalk-1 and
       xtalk-3).
   * - X3
     - Neither level's SPEF holds couplings across the levels, and
       couplings read from a SPEF are timed as ground, so flat timing shows
       no coupling there.
     - medium
     - Coupling across the levels stays not analyzed, and the integration
       notes say so, with the top's nets over the tile rows listed by layer
       and length.
     - The integration notes, section Crosstalk; the analysis's
       ``nets_over_tiles.tsv`` (4,457 nets, run xtalk-3).
   * - X4
     - A tile hold end that coupling breaks can't be fixed from the top.
     - high
     - The tile is analyzed on its own and has its own ECO, configuration
       (``signoff/ucm_bank_eco2.toml``) and goals; its new views feed the
       top's ECO and analysis. The ``request_entry`` ends from ``wr_entry`` missed by up to 9.6 ps in
       release 1.1 and meet the target after the tile's ECO.
     - The tile's analysis (runs xtalk-1 and xtalk-3) and sign-off of
       ``ucm_bank_eco2`` (run release-1.2).
   * - X5
     - The router reads the top's hold 0.6 ps above sign-off, so an end can
       pass in the router and fail on sign-off's baseline.
     - high
     - Each end is judged on the lower of the router's and sign-off's slack
       without coupling (X7).
     - The analysis's judgement, seen to fail on a faster clock (``make
       xtalk-bad``). At the top's ``req_tuser`` ends the router reads hold
       up to 8 ps above sign-off, and those ends fail on sign-off's
       baseline (run xtalk-3).
   * - X6
     - Every mode timed from a SPEF read back times couplings as ground,
       so the runs with and without coupling are equal and the target reads
       as met.
     - high
     - Each session times the extraction that kept the couplings. The
       analysis fails when the design's kept couplings sum to 0, when the
       coupling report lacks a net on a listed path, when the sessions'
       extractions differ, and when the worst paths through the 20 most
       coupled signal nets do not move with coupling.
     - ``make xtalk-bad``: the tile timed from its SPEF read back fails on
       the first two (the router's model still moved its ends, by a share
       of wire without neighbours); in every level, mode and corner of runs
       xtalk-1 and xtalk-3, 18 of 18 to 20 of 20 timed probe paths moved.
   * - X7
     - A flat offset from the router to sign-off taken from two worst ends
       adds 7.5 ps of the router's setup pessimism to every end, so a
       request end at -4.8 ps reads as met.
     - high
     - No offset: the lower of the two slacks is taken end by end, from
       sign-off's own per-end report of the same layout.
     - The analysis's judgement; a faster clock fails it (``make
       xtalk-bad``).
   * - X8
     - A spacing rule on a channel victim makes the router move neighbours
       and clock trunks, which the frozen check of the clock tree does not
       see.
     - high
     - The changed nets are routed in a session where every other net is
       held as special wiring. Signal nets over a new cell are released so
       that its pins can be reached; clock nets never are.
     - ``scripts/def_net_diff.py --clocks-held`` on both levels' final DEFs
       against release 1.1's (0 of 20 and 0 of 1,615 clock nets changed,
       runs eco2-3 and eco2-4), seen to fail on a hand-made pair of DEFs.
   * - X9
     - Clock wires couple too, so a path between ``clk`` and ``axil_clk``
       rightly moves, and a zero-delta demand there fails a correct pair or
       hides clock coupling.
     - medium
     - No end is required to stay still; the pair is shown to be coupling
       alone by the equality of the run without coupling and the run
       without the aim.
     - As X2.
   * - X10
     - The worst end, ``u_result``'s ``res_tdata[21]`` D pin at +40.8 ps, is
       in no path class, and the result port itself has hundreds of ps.
     - medium
     - The analysis has a class for the result register's D pins, and
       classes for its paths from ``u_path_probe``, the result buffer and
       ``DEFAULT``.
     - Runs xtalk-1 and xtalk-3: the class keeps +40.8 ps without coupling
       and -64.2 ps with it, from ``u_path_probe``; the result port
       +273.9 ps with coupling.
   * - G1
     - The ECO's cone script of release 1.1 runs an SMT solver (Z3) that
       neither the README nor the tools notes named; a machine without it
       fails ``make eco``.
     - medium
     - Both name it with its version, and the stage and the script stop
       with a message that names it when it is missing.
     - The script's own check, seen to fail with a solver name that is not
       installed.
   * - G2
     - The stage summary of run eco1-3 called 296.69 ps the
       register-to-register slack, though the block's worst end, +40.8 ps,
       runs from register to register.
     - low
     - The summary read the first path group's worst end, ``axil_clk``'s;
       it now takes the worst over every group. Run eco1-3's record says
       what its figure measured.
     - The stage logs of release 1.2's runs (``register to register
       40.82 ps`` at the top).

Release 2.0
-----------

Release 2.0 lays the top out again with the crosstalk target designed in
(specification, section Release 2.0). H1 to H3 come from a reading of
release 1.2's records and set what the new layout had to do. The plan of
release 2.0 was then read against the requirements, release 1.2's
documents, configurations and scripts, and the router's and sign-off's
help (L1 to L8). M1 and M2 were found by release 2.0's layout runs, and M3
and M4 by the floorplan note's budgets (sections Repeater pitch and Track
budget). Run layout2-7 is the layout of release 2.0's flow, and runs
xtalk-5 and xtalk-6 are its analyses.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - case
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - H1
     - Release 1.2's crosstalk ECO at the top put 13 hold cells on long
       nets for ends short of hold, and took sign-off's setup slack from
       +48.3 to +12.8 ps. One ``HB1xp67`` adds 95.5 ps at SS on the path
       to ``u_req_in.pin_user[9]``, whose 650 ps input budget left about
       100 ps. Five ``req_tuser`` ends still missed hold, by up to 3.84 ps
       (run xtalk-3).
     - high
     - The sixteen ``u_req_in.pin_user`` capture registers are placed in
       a region beside the ``req_tuser`` pins (``request_user``), so that
       hold is padded there without long wire. ``tevel_ucm_2`` has a goal
       of at least +48.3 ps of setup slack at SS.
     - Run xtalk-5: the request port keeps +19.59 ps of hold at FF with
       coupling. Sign-off's setup slack at SS is +56.82 ps on run
       layout2-7's layout (run xtalk-5), and the goal is checked in run
       release-2.0.
   * - H2
     - With coupling the crossbar missed setup by 219.0 ps into the domain
       tiles, 247.2 ps into the path tiles and 264.8 ps out of them (run
       xtalk-3). Placement splits each requester's registers by direction,
       so both directions cross the whole domain field in their cycle.
     - high
     - No region for the crossbar, because both regions tried cost more
       than they gained. In the middle of the domain field (run
       layout2-1) the global route stopped at 77,608 tracks of overflow.
       At the channel's west end, as the specification planned (run
       layout2-4), it ended 18,916 tracks over and setup with coupling at
       -170.0 ps. Each requester's other buses then cross the channel's
       west half, which the track budget shows full (floorplan note,
       section Track budget). The crossbar's registers stay where
       placement puts them, and repeaters at the coupled pitch and the
       repairs with coupling close its paths.
     - Run xtalk-5: with coupling at SS the crossbar keeps +21.76 ps into
       the domain tiles, +68.05 ps into the path tiles and +37.11 ps out
       of them.
   * - H3
     - Coupling across the levels was not analyzed (X3). The top's
       extraction sees the tiles as obstructions and the tile's sees no
       top wire, while 4,457 top nets run over the tile rows (run
       xtalk-3).
     - high
     - The flat analysis (``make xtalk-flat``) merges both levels into
       one DEF, extracts it with couplings by pairs and judges each level
       end as L3 describes. Where a tile end falls short, the tile takes
       its own ECO.
     - Run xtalk-4 on release 1.2 (one tile hold end at -0.26 ps,
       ``u_bank_p2.request_sig[2]`` SI), run tile2-1 (its hold cell) and
       run xtalk-6 on release 2.0 (met at both levels, both modes).
   * - L1
     - A track budget that counts M7 along the channel like M6 and leaves
       M4 out doubles M6's 928 tracks to 1,856, though M7 is vertical. A
       spacing rule halves M6 to 464 ruled trunks, against 4,036 long nets
       (run trunks-1). A trunk guided over a tile row can get no repeater,
       since no cell stands over a tile.
     - high
     - West-east trunks are budgeted on M4 and M6 in the channel and on M6
       over a row, less the supply's pads, with M7 for crossings only
       (floorplan note, section Track budget). A trunk over a row stays
       within about 200 um of a repeater site (section Repeater pitch).
       Route guides over the rows were not used.
     - The budget in the floorplan note. Global route overflow at the 25%
       derate, 2,849 tracks in run layout2-7 (release 1.0: 2,669). The
       crossbar classes of run xtalk-5 (H2).
   * - L2
     - The analysis named its items and pending rows by design
       (``xtalk/tevel_ucm/...``) and fails a row that covers no failing
       item. If release 2.0 meets the target, release 1.2's rows are stale
       and ``make signoff`` fails. Without them, ``make signoff-1.2``
       fails 2,809 ends with no row.
     - high
     - Items and rows are keyed by sign-off configuration
       (``xtalk/<configuration>/...``), and make passes the name. Release
       1.2's rows stay under ``tevel_ucm_eco2``, and release 2.0's items
       are judged under ``tevel_ucm_2``.
     - ``tests/cases/bad_xtalk_keys`` in CI: the same misses fail under
       another configuration's name, and a name that is no configuration
       fails before anything is judged. ``make signoff`` in run
       release-2.0. ``make signoff-1.2`` has not been run since the keys
       changed.
   * - L3
     - Sign-off times nothing flat, so a flat end has no sign-off
       baseline, and the router alone reads hold up to 8 ps high. At
       ``u_req_in.pin_user[12]`` of release 1.1 the target reads
       -10.08 ps and the router alone -2.20 ps (run xtalk-1), so release
       1.2's five hold misses would read as met on the router's flat
       figures. The plan also timed the flat run in function only.
     - high
     - Each level end is judged at its own level's judged figure plus the
       extra delta that the flat run adds on the same path, at the ends
       on both sides of a tile pin, in both modes. Each session extracts
       the flat layout itself.
     - Runs xtalk-4 and xtalk-6. ``make xtalk-flat-bad``, which catches a
       tile DEF without a net, a flat DEF without one tile's wiring and a
       faster clock.
   * - L4
     - The lock of ``tb/`` holds release 1.0's testbench. Release 1.1's
       function is ``rtl/`` with the ``DEFAULT`` patch, which also adds
       the ``DEFAULT`` checks to the top testbench, so a lock of ``tb/``
       alone passes any change to those checks.
     - high
     - The lock holds the patch (``eco/default_category``) too. Release
       2.0 has no new patch and changes nothing under ``rtl/`` or
       ``tb/``.
     - Sign-off's lock check on every configuration, in CI and in run
       release-2.0.
   * - L5
     - The tile meets the target by +0.43 ps of setup and +4.27 ps of
       hold on an extraction without the top's wires (run xtalk-3). Its
       strip signals run under the top's M6 and M7, and its port paths
       lose up to 100.4 ps to coupling on their own short wires
       (``request_entry[43]``, run xtalk-1), so a small share of the
       top's wire over a tile can take an end below 0.
     - high
     - The flat run of release 1.2 comes first and sizes the tile's margin
       for the top's wires. The tile end that it found short is padded by
       an ECO on release 1.2's tile, with 20.2 ps of hold margin, under
       its own configuration (``ucm_bank_2``).
     - Run xtalk-4: one tile hold end at -0.26 ps. Run tile2-1: the hold
       cell. Run xtalk-6: the tile meets across the levels, setup +5.96 ps
       and hold +2.39 ps.
   * - L6
     - Capture flops at the pins still need the request port's hold
       padding, about 34 ps at FF (specification, section Sizes and
       margins), so a flow that bars every delay cell there cannot meet
       hold.
     - low
     - No hold cell is barred. The request port keeps its hold repair,
       with a hold margin of 10 ps in the plain repair after routing, on
       the short wires of H1.
     - Run xtalk-5: request port hold +19.59 ps with coupling. Sign-off's
       hold at FF, +10.25 ps on run layout2-7's layout (run xtalk-5).
   * - L7
     - Release 1.1's flat hold slack is +8.68 ps (run eco1-3), so a
       margin of +8.7 ps would fail an exact rebuild of release 1.1.
     - low
     - The margins are +40.8 ps of setup and +8.68 ps of hold, given to
       ``scripts/flat_timing.py`` as ``--min-setup`` and ``--min-hold``
       in ``make top2-checks``.
     - ``make top2-checks``, which fails a hold margin of 100 ps. Flat
       timing of run layout2-7's layout: +50.90 ps of setup at SS and
       +10.39 ps of hold at FF.
   * - L8
     - The clock-net diff against release 1.1 (X8) fails on any new
       layout, since every clock net of the new top is routed anew.
     - low
     - ``make signoff`` runs it on release 1.2's ECO layouts alone, which
       it rebuilds on the way, and runs it on release 2.0's tile against
       release 1.2's tile.
     - ``make signoff`` in run release-2.0.
   * - M1
     - With SS and FF in one session the ports' virtual clock takes a
       latency between the two corners' trees, so output ports read 16 ps
       better at SS than sign-off and the analysis read them. The repair
       saw ``scan_out[13]`` at +11.6 ps with coupling where a session of
       SS alone gives -23.5 ps (run layout2-6).
     - medium
     - The repairs with coupling run in sessions of SS alone, with
       ``scan_en`` held at 0, and the plain repair at both corners after
       them. Release 1.0's and 1.1's flows read their output ports the
       same way, but their sign-off times one corner a session and was
       not affected.
     - Run layout2-6: no end below 0 with coupling at SS.
   * - M2
     - The router's repair of the routed layout with coupling ends before
       its first round when the ends lie far below its target. At -140.4
       ps in its own reading it changed nothing, and the misses with
       coupling stayed as they were (run layout2-3).
     - medium
     - The passes with coupling keep any gain (tools notes, section
       Release 2.0's top).
     - Run layout2-3: setup with coupling from -126.4 to -10.7 ps in
       three rounds.
   * - M3
     - The specification placed a ``BUFx8`` every 50 to 65 um of M6. That
       lies below the buffer's optimum, 175 um on an uncoupled wire and
       130 to 135 um at 70 to 85% coupling, and scaling it down for
       coupling makes a route slower. With coupling the planned 260 um
       route takes about 200 to 210 ps at the fastest pitch, against the
       190 ps planned.
     - medium
     - The layout allows at most 130 um between repeaters
       (``REPEATER_PITCH``), and the specification points to the
       floorplan note (sections Sizes and margins and Release 2.0).
     - Floorplan note, section Repeater pitch (``make repeater-pitch``).
       Run layout2-5: the routed repair with coupling started from
       -54.7 ps instead of -140.4 ps and left 4 ends below 0 instead of
       39.
   * - M4
     - The specification counted 2,165 tracks across the channel. The
       supply's via pads and the tiles' M4 obstruction leave 1,900 of them
       free at a supply column and 1,662 along the whole length.
     - low
     - The specification points to the floorplan note's count (sections
       Sizes and margins and Release 2.0).
     - Floorplan note, section Track budget (``make track-budget``).
