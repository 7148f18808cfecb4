Verification
============

The block is checked at its ports by a self-checking testbench,
``tb/tevel_ucm_tb.sv``, written from the specification and the interface
document without reference to the RTL. It drives the request stream and the
AXI4-Lite port, takes results from the result stream and compares each one
with the result that the reference model (``model/ucm_model.py``) computed
for the same table contents. The model implements the hash, the
normalization and its error codes, both tables with their buckets, the
stash, the insert engine's outcomes (update in place, first free slot,
kick-out paths, refusal, delete, read row and stash drain) and the lookup.

The testbench reads its inputs from ``tests/cases``. The generator
``model/gen_cases.py`` writes them from the model with fixed seeds, four files
for each run: the run's counts (``.info.hex``), the hostname and path strings
as sent (``.str.hex``), the requests with their expected results
(``.req.hex``) and the table commands with their expected ``RESULT``, stash
count and row (``.cmd.hex``). After a change to the model or to a run, the
files are written again with ``python3 model/gen_cases.py`` and committed
with it.

How a run works
---------------

``clk`` runs at ``+period_ns`` (1.0 ns when not given) and ``axil_clk`` at
twice that, with rising edges together. Both resets are asserted at the start
and released mid-cycle. The testbench changes its inputs on the falling edge
of ``clk`` and samples the outputs a quarter period later, so it never races
the block's flops.

A run first carries out its fill commands over AXI4-Lite, one at a time. For
each command it writes ``KEY_LO``, ``KEY_HI``, ``BUCKET`` and ``DATA``, then
``COMMAND``, polls ``STATUS`` until busy falls, and checks ``RESULT`` (and
``ROW0`` to ``ROW3`` after a read row) and the stash count in ``STATUS``. It
then sends its requests, back to back unless the case asks for a gap, and
issues its other commands when a given request has been taken. The tag of
each request is its sequence number, placed on the first beat only.

The result monitor checks every result exactly once and in order, and that
``res_tvalid`` stays high and ``res_tdata`` unchanged while ``res_tready`` is
low. A command that runs while requests are in flight can change one key, so
a request sent between 24 requests before the command and the command's end
may match the model's state before or after it. The stash bit is not
compared in that window, because a moving entry can be found as the engine's
entry in flight. A request that must see the new state is held back until
the command has ended, the stash count has settled and 80 more cycles have
passed.

Every run checks the reset state of the ports, that ``req_tready`` stays low
for the 256 cycles of the table clear, and that ``COMMAND`` answers
``SLVERR`` during it. A watchdog ends a run that makes no progress for 30,000
cycles.

Probe latency rule
------------------

The four-cycle domain probe is inside the block, so the testbench checks
what the ports show of it. An isolated lookup is sent only when every earlier
result has left and the block has been idle for 24 cycles, with
``res_tready`` held high. All isolated lookups of a single-label name take
the same number of cycles from the transfer of their last beat to
``res_tvalid``, whichever of the sixteen domain banks holds the key, whether
it is found through bucket 0 or bucket 1, and when it misses. All isolated
lookups with four path prefixes likewise take one number of cycles, whichever
of the four path banks holds the hit. A bank that took longer would show as
a different count. A name looked up a second time, isolated, is answered from
every requester's last result without a bank cycle, so such repeats take one
number of cycles too, whatever the name's label count up to ``LANES``, and
fewer than a fresh lookup (17 against 21 on the frozen RTL, commit 2f15ac3).
A requester that probed again would show as a longer count for the names
whose lanes reach it. The run prints the three numbers.

The ``conflict`` run applies the same rule to a lookup two passes behind a
slow one. After 24 idle cycles it sends a name of six labels whose twelve
probes all go to bank 5, a one-label name on bank 9 and a one-label name on a
third bank, back to back, once for each of the other fourteen banks. The
third name is pushed while the first still waits for bank 5, so it is the
youngest of three passes in flight and the only one that wants its own bank.
The arbiter must grant it at once, so its latency from last beat to result
is one number whichever bank it uses (28 cycles on the frozen RTL, commit
2f15ac3). An arbiter that held back a pass two behind the oldest would add
four cycles on that bank.

Runs
----

================ ==============================================================
run              what it checks
================ ==============================================================
``random_1``,    Random names with uppercase letters, repeats and varied paths
``random_2``     against a table of about 70 domain keys and their path keys,
                 while inserts, updates, deletes, path inserts and row reads run
                 over AXI4-Lite.
``banks``        A hit through bucket 0 and one through bucket 1 in each of the
                 sixteen domain banks, a hit in slot 1 of bucket 0 in each, a
                 hit in each of the four path banks, and misses, first isolated
                 under the latency rule above, then back to back. Every row
                 that holds two entries is read back, so a write that merged
                 into anything but the row that the engine read shows. Then a
                 winner found through bucket 1 on each of the lanes and in a
                 second pass, and the isolated repeats of the latency rule.
                 Last, four one-label names whose two buckets share a bank,
                 each sent twice right after a hit through bucket 1, so that
                 the second copy reaches the head of its requester while the
                 first probe is still in flight.
``conflict``     Names whose three suffixes put all six probes of a slot on one
                 bank, and six-label names whose six bucket-0 probes share a
                 bank, back to back, alternated and repeated. Then the bursts
                 of the latency rule above, and 24 pairs of distinct present
                 six-label names whose bucket-0 probes share bank 11, each
                 pair followed by four other names. The pairs fill the
                 requester queues, so later passes wait in the finish units
                 while the next name is ready, and a pass started too early
                 would find the wrong key.
``kickout``      An eight-move kick-out that ends in the stash, a two-move path
                 that comes back to its first row, a three-move path that ends
                 at a free slot, and a drain after a delete, while the moved
                 keys are looked up back to back. No key present before and
                 after may be missed. Row reads check where each entry went.
``long``         Names of 17, 19 and 32 labels and a 64-byte name, with keys of
                 1, 2, 8, 9, 16 to 19, 24, 25 and 32 labels, the exact flag on
                 a 32-label name and path keys seeded by a long suffix. Then 40
                 names of 26 to 64 bytes in mixed case with digits, ``-``,
                 ``_`` and dots anywhere, and paths of up to 64 bytes with
                 ``/`` at every position from 1 to 63, with their path keys,
                 whole, cut short and swapped for another path. And a path key
                 at every prefix length of every depth, each the deepest
                 present, a quarter of them in their second row. Last, a name
                 of 32 labels in 64 bytes with keys on both sides of every
                 pass boundary of six lanes (6 and 7, 12 and 13, 18 and 19, 24
                 and 25, 30 and 31 labels) and at 32. Each of its suffixes is
                 looked up alone and with one more label in front, whose key
                 is absent, so a key at the end of a pass also wins from a
                 name that takes one more pass (``j.i.h.g.f.p6`` and
                 ``a.j.i.h.g.f.p6`` both win at 6). The key at 13 has the
                 exact flag, and those at 6 and 31 seed path keys. The
                 generator places these keys from ``LANES`` of the model. The
                 results leave under random ``res_tready``.
``reset``        ``rst_n`` alone in mid-traffic and during an eight-move insert
                 (the insert reads aborted, the tables are clear, the register
                 file keeps its contents), ``axil_rst_n`` alone during an insert
                 with traffic running (no result lost, the insert ends and
                 reports, registers read zero, busy holds off a new command),
                 ``axil_rst_n`` with a write response pending, both resets
                 during an insert (no command left, ``RESULT`` 0, tables clear),
                 and both resets for the shortest allowed time after an odd
                 number of commands (no command starts). Last, staggered
                 resets after an odd number of commands: ``rst_n`` for three
                 ``axil_clk`` cycles, then ``axil_rst_n`` falls and ``rst_n``
                 rises 0.1 ns later, so the core leaves its reset before the
                 cleared request toggle reaches it, and then the same with the
                 two resets swapped. No command may start and ``RESULT`` must
                 read 0.
                 After each, a request and a register access start in the first
                 cycle after the reset ends.
``update``       Two rounds of updates of twelve keys, two of them in the stash:
                 every update reports updated, the stash count stays at two,
                 rows hold one copy and lookups follow the new category and
                 flags. Then deletes of a present, an absent and a stashed key,
                 a second delete, and a re-insert. Last, an update of a key in
                 slot 1 of a row of domain bank 0 found through bucket 0, and a
                 delete of one found through bucket 1, each beside a key in
                 slot 0, with row reads and lookups of all four keys.
``backpressure`` Random ``res_tready`` with a long stall every 512 cycles, and
                 gaps inside requests, with a few inserts.
``errors``       Every error code, their priority, ``req_tlast`` early on each
                 beat and missing, keep holes in each field, a control byte and
                 another invalid byte at every hostname position, and legal
                 edge cases. The register map: ``ID``, ``SLVERR`` for unlisted
                 and inexact addresses, read-only registers and partial strobes
                 on every register, bits outside the fields, reads of
                 ``COMMAND``, operation 3, writes with the address first and
                 with the data first, and a ``COMMAND`` write while busy that
                 changes nothing.
``stash``        Four keys pushed into the stash, a fifth kick-out refused with
                 its rows unchanged, an update of a stashed key, drains after
                 deletes, stash hits flagged in the result, and path keys
                 seeded by a winner from the stash. Then waves of four keys
                 that put a key of every label count up to ``LANES`` in every
                 stash entry, so that each lane's compare with each entry
                 decides a result.
``workload``     Names of up to ``LANES`` labels back to back (2,048 requests) with
                 an insert every 1,000 cycles, then 320 requests of one
                 name of ``LANES`` labels whose five bucket-0 probes share a bank.
                 Then 128 names that take two passes and 128 that take three.
                 Prints ``FIGURE cycles_per_request`` from the first part,
                 measured between the first beats of requests 64 and 2,047,
                 and fails when the first two parts are above 4.0 cycles per
                 request, or the names of two and three passes above 8.0 and
                 12.0 (one slot for each pass).
================ ==============================================================

A run is started with ``+test=NAME``. ``+test=random +seed=N`` is the same
as ``+test=random_N``, and ``+cases=DIR`` reads the case files from another
folder than ``tests/cases``. A run that fails stands in ``signoff/pending``
with its figures, as an open item of the sign-off command's bench check.

The last line that a run prints itself is its verdict, ``BENCH PASS`` or
``BENCH FAIL (N errors)``. A passing run then ends with ``$finish`` and exit
status 0, and a failing one with ``$stop``, which exits with status 1 in the
simulator and in Verilator. We use ``$stop`` and not ``$fatal`` because
``$fatal`` makes the simulator print a message of its own after the verdict.
Verilator follows ``$stop`` with its own ``%Error: ... Verilog $stop`` and
``Aborting...`` lines, and sign-off still quotes the verdict: a copy of the
project whose bench list held the ``banks`` run with one expected category
changed failed the bench check with ``fail run/test=bad_banks: BENCH FAIL (1
errors)``. The tile testbench ends in the same way.

``make bench`` runs every run of both testbenches in the simulator, as
``design.json`` and the tile's sign-off configuration list them, and a run
passes only with exit status 0 and ``BENCH PASS`` as its last line, so make
stops at the first run that fails. With ``BENCH_CASES`` set to a copy of
``tests/cases`` in which the ``banks`` run expects category 0101h instead of
0100h for its first request, ``random_1`` and ``random_2`` passed, the
``banks`` run exited with status 1 and ``BENCH FAIL (1 errors)``, and make
stopped there with ``Error 1`` on ``bench-top-banks``.

``make bench-bad`` makes that change with
``tests/cases/bad_bench/make_bad_case.py`` and passes only when the run exits
non-zero with ``BENCH FAIL (1 errors)`` as its last line.

The testbench was seen to fail against a behavioral stand-in of the block
with one fault planted at a time: a stash bit stuck at 0 failed the ``stash``
run, kick-out victims always taken from slot 0 failed the ``kickout`` run on
``RESULT``, the stash count and a row read, and ``req_tready`` high during
the table clear failed every run. The later checks were seen to fail on
single faults in a copy of the RTL. An arbiter of bank 2 that held back a
pass two behind the oldest gave one burst a latency of 32 cycles against 28.
A start rule that let a pass start while the state ahead of it waited for
the finish unit returned misses for three present names. An engine that
cleared its handshake toggles only on ``rst_n`` ran a stray row read after
the staggered resets, and ``RESULT`` read 7.

Tile testbench
--------------

The top's testbench reaches a tile only through the crossbar, which takes a
response only from the bank that it selected three cycles earlier, so a tile
that answers out of turn or sets a field of an idle output is not seen there.
``tb/ucm_bank_tb.sv`` therefore tests ``ucm_bank`` alone, with the SRAM model
``tb/fakeram_256x128.sv``. It is a second testbench of the tile's sign-off
configuration, run with ``+seed=1``, ``+seed=2`` and ``+seed=3``.

The testbench drives the tile as the top does. After reset it clears every
row, then fills a small set of rows through reads and writes, and then sends
random probes, reads, writes, clears and idle cycles. Every write of a row
follows a read of that row by at least two cycles, with only probes and idle
cycles between them, as the insert engine does. Signatures come from a pool
of twelve, so probes often hit and a row can hold one signature in both
slots. Idle cycles carry random values on every input except ``req_valid``.
About once in 340 cycles ``rst_n`` falls for one to three cycles in the
middle of this traffic.

A cycle model of the tile follows every request and checks every output in
every cycle:

- A probe or read at the ports in cycle ``k`` is answered in cycle ``k+3``
  with ``resp_valid`` set. The hit is the valid entry with an equal
  signature, slot 0 winning when both slots hit, and ``resp_slot``,
  ``resp_category`` and ``resp_flags`` are those of the winner.
- A read also sets ``rb_valid`` in that cycle, with ``rb_hit``,
  ``rb_hit_slot`` (the winner's slot), ``rb_used`` (the valid flags of
  slots 1 and 0) and ``rb_entry`` (the entry of ``req_slot``), and loads the
  row that the next write merges its entry into.
- In every other cycle all of ``resp_*`` and ``rb_*`` are zero, and
  ``scan_out`` is always zero.
- A request is answered only when ``rst_n`` is high in its own cycle and in
  the next. A write or clear taken with ``rst_n`` high changes the row.

The run fails unless it has seen hits in each slot, a hit in both slots and
at least one reset. Each seed runs 20,000 cycles in well under a second.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
the testbenches must catch at least 26 and 14 of them. The top is checked with
its own testbench. The tile is checked with the top's testbench, in which
the mutated tile stands in all twenty copies (``u_bank_d0`` to ``u_bank_d15``
and ``u_bank_p0`` to ``u_bank_p3``), and with the tile testbench, but a
release counts only the top's testbench, so the tile must reach the bar
through the top alone.

========================================  ============  ============
check                                     all modules   control
========================================  ============  ============
top, whole run of commit 1326b5f          27 of 30      17 of 20
top, cases of commit 1ca77ec              27 of 30      18 of 20
tile, both testbenches                    30 of 30      20 of 20
tile, top's testbench alone, 1326b5f      25 of 30      18 of 20
tile, top's testbench alone, 1ca77ec      26 of 30      18 of 20
tile, top's testbench alone, c335344      26 of 30      18 of 20
========================================  ============  ============

Every survivor was worked through from the RTL to find an input that makes
it visible at the ports. Those that can be seen now have stimulus in the runs
above. The others cannot be seen at the ports for the reasons below, and stay
as survivors.

===========================================  ====================================================
survivor                                     outcome
===========================================  ====================================================
``ucm_path_probe`` line 389, bit 1 of        Not visible. ``order_category`` is read only for an
``order_category`` of queue entry 1          entry decided in an earlier cycle. An entry with path
inverted while held                          lookups is always at the head when its winner is
                                             chosen, because the slots are decided in order at
                                             least four cycles apart and the three entries ahead
                                             of it leave one per cycle before that. It leaves in
                                             the same cycle, so the held value is never used.
``ucm_path_lanes`` line 29, bit 2 of         Not visible. The mutated compare is the one for
depth 1's prefix length inverted in the      byte 15 of a chunk, whose bounds are 16, 32, 48 and
compare for byte 15 of a chunk               64. Whether the length reaches a multiple of 16 does
                                             not depend on its bit 2.
``ucm_normalizer`` line 54, bit 6 of host    Not visible. It changes the lowercased byte only for
byte 26 stuck at 1 in ``c >= 8'h41``         a byte from 01h to 1Fh, which the separate check of
                                             the same byte reports as an invalid character. A
                                             request with an error has no labels, so no lane
                                             hashes its name.
``ucm_requester`` line 100, requester 1      Caught by the ``banks`` run, four results wrong.
(lane 0, bucket 1) counts only its return    The second copy of a name takes the earlier name's
stage as in flight                           hit from the result register.
``ucm_probe_xbar`` line 156, a tile's        Not visible. The tile then probes row 0 with
``tile_req_valid`` stuck at 1                signature 0 in idle cycles. The return crossbar takes
                                             a tile's response only under the select of a probe
                                             sent three cycles before, and a probe is not a read,
                                             so the read-back outputs stay zero.
``ucm_path_probe`` line 141, a request       Not visible in results. Such a request waits for the
without path lookups waits for phase 0       end of a running slot, at most three cycles, and the
                                             order queue holds the results in order anyway. Only a
                                             burst of requests at the path stage can then delay a
                                             later path lookup by one cycle, and the testbench has
                                             no rule for the latency of a burst.
tile line 58, ``request_valid`` stuck at 1   Not visible through the top, for the reason given
                                             for ``tile_req_valid`` above.
tile line 107, a write also sets             Not visible through the top. A write takes the
``compare_valid``                            tile's port for its cycle, so no requester selects
                                             the response that it raises.
tile line 138, ``resp_slot`` wrong           Not visible through the top, which leaves
                                             ``resp_slot`` of every tile unconnected.
tile line 174, ``rb_hit_slot`` stuck at 0    Caught by the ``update`` run. The update and the
                                             delete of a key in slot 1 change slot 0 instead.
tile line 184, ``rb_hit_slot`` is ``hit1``   Not visible through the top. It differs only when
                                             both slots of a row hold one signature, and the insert
                                             engine never writes a signature that either of its
                                             buckets or the stash already holds.
tile line 46, ``reset_held`` stuck at 0      Not visible through the top from a start of zeros,
                                             which is how sign-off's runs start. The tile's
                                             ``request_valid`` takes the reset at the first edge,
                                             so the mutant differs only at the second, where the
                                             tile still shows the response or read-back of a
                                             request taken just before the reset. By then
                                             ``core_rst`` has cleared the return selects of every
                                             requester and of the path stage, and the engine takes
                                             read-back only under the top's ``tile_rb_valid``,
                                             which stays reset while ``core_rst`` is high (at
                                             least five cycles for a reset of two ``axil_clk``
                                             cycles). The top's read-back data registers load
                                             zero again one cycle later. From a random start the
                                             mutant shows, see below.
tile line 102, ``compare_valid`` stuck at 1  Not visible through the top. The tile then raises
                                             ``resp_valid`` in every cycle out of reset and
                                             compares the SRAM output with the registered
                                             signature in idle, write and clear cycles too. Only
                                             the top's checks read ``resp_valid``. Hit, category
                                             and flags are taken only under the return select of
                                             a requester or of the path stage, which is set three
                                             cycles after that requester's own probe of the tile,
                                             when the unmutated tile answers that probe anyway.
                                             The tile takes one request a cycle, so an idle, write
                                             or clear cycle is never under a select. The read-back
                                             follows ``compare_read``, which the mutant leaves
                                             alone.
===========================================  ====================================================

The requester and ``rb_hit_slot`` survivors were first run alone on the
``banks`` and ``update`` runs with the new cases, and failed there, while the
unmutated build passed both. Sign-off's own mutants check then ran on the
cases of commit 1ca77ec. The top reached 27 of 30 and 18 of 20 (bench, coverage,
gate simulation and mutants only), and a whole run of the tile with the
release bars (``--release``, where only the top's testbench counts) passed
with 26 of 30 and 18 of 20. Its survivors are the four tile mutants marked
not visible above and the two in control logic at lines 46 and 102.

Those two were then run by hand in the simulator, each written into a copy
of the RTL with the tile's own assertions taken out, as sign-off's mutated
tile has none. The results on the cases of commit c335344:

==================================  ===============  ===============  =================
build                               top's testbench  tile testbench   top's, update run,
                                    (12 runs)        (3 seeds)        tiles from random
                                                                      starts (3 seeds)
==================================  ===============  ===============  =================
unmutated copy                      all pass         all pass         all pass
``reset_held`` stuck at 0           all pass         all fail         all fail
``compare_valid`` stuck at 1        all pass         all fail         all pass
==================================  ===============  ===============  =================

Every failing run ended with ``BENCH FAIL (8 errors)`` and exit status 1,
and every passing one with ``BENCH PASS`` and status 0. The tile testbench
sees the ``reset_held`` mutant as a response to a request whose next cycle
had ``rst_n`` low, which its model drops, and the ``compare_valid`` mutant
as ``resp_valid`` set in idle cycles. With random
starts the ``reset_held`` mutant fails the first insert of the ``update``
run, whose ``RESULT`` reads 2 (updated) against 1 (inserted). A tile whose
``rb_valid`` and ``compare_read`` start low never clocks its read-back
registers until its own first engine read, and the top ORs their start
values into every other tile's read-back. No input of the RTL can give the
block such a start and a testbench cannot set one, so the survivor stays. It
does mean that reset must clear the tile's read-back registers from any
power-up state, which only a run from a random start checks.

No case was added for either mutant, since no input sequence makes either
one visible at the ports from a start of zeros. The row of commit c335344 in
the first table comes from a whole run of the tile with the release bars on
the cases of that commit and the testbench with its exit status (``signoff
run signoff/ucm_bank.toml --release``). The command refuses a release with
``--only`` (``a release runs every check: drop --only``), so the mutants
could not be run alone. The run gave ``SIGNOFF PASS ucm_bank`` with the same
six survivors as before. The top's mutants check was not run again for this
change.

Release 1.1
-----------

``DEFAULT`` was added by an ECO, so release 1.0's testbench, model and cases
stay as they are and the patched ones live in the patch in
``eco/default_category``. ``make eco-source`` applies it to a copy in
``build/eco_default_category/src`` and writes that copy's cases with its own
generator. Sign-off runs the patched bench through the ECO's configuration
(``signoff/tevel_ucm_eco1.toml``). The patched bench keeps the twelve runs,
and seven of them (``banks``, ``conflict``, ``kickout``, ``long``,
``update``, ``stash`` and ``workload``) have the same cases as in release
1.0, since ``DEFAULT`` stays 0 there and every result is as before.

The case files gain three things. Info word 6 holds the run's first
``DEFAULT`` value. Bits 135 to 128 of a request word number the ``DEFAULT``
change that it belongs to, with its result before and after the change in
bits 79 to 0 and 127 to 80. A command word can be a ``DEFAULT`` write among
the traffic: bit 267 marks it, bit 268 asks for a no-hit result to be held
at the output across it, bits 279 to 272 number it, and the value written
and the value read back after it are in bits 127 to 96 and 255 to 224.

=====================  =======================================================
run                    what it checks of ``DEFAULT``
=====================  =======================================================
``errors``             Reset value 0, all ones read back as ``0x0000ffff``,
                       rewrites with address and data in either order, a read
                       taken with a write (old value), each partial strobe and
                       the neighbouring addresses answering SLVERR. Then
                       ``DEFAULT`` = 0x0055 and writes of ``KEY_LO``,
                       ``KEY_HI``, ``BUCKET`` and ``DATA`` and of read-only
                       registers, after which it still reads 0x0055 and
                       no-hit results carry it. Error results of every code
                       keep category 0, and hits are unchanged, under 0x0055,
                       0xffff and 0xaaaa. Two writes during traffic.
``random_1``,          No-hit results under five values each (0x5a3c, 0xa5c3,
``random_2``           0xffff, 0x0001, 0x8000; 0xc3a5, 0x3c5a, 0, 0x7ffe,
                       0x00ff), four writes during traffic in each run.
``backpressure``       Three writes, each with a no-hit result held in the
                       output register by ``res_tready`` low across the write,
                       which must keep the old value; error results and hits
                       through the output buffer.
``reset``              ``axil_rst_n`` alone in mid-traffic (old value before
                       the fall, 0 for requests from 8 cycles after it, the
                       streams going on); ``rst_n`` alone in mid-traffic
                       (``DEFAULT`` kept, results in flight dropped); a
                       no-hit request and a read of ``DEFAULT`` in the first
                       cycle after each reset ends; both resets and the short
                       and staggered resets clearing a non-zero value.
=====================  =======================================================

Each write's edges are taken at the pins. The register file takes the write
at the ``axil_clk`` edge ``E`` after ``awvalid``, ``awready``, ``wvalid``
and ``wready`` are seen high. A result loaded into the output register at
``E`` or before must carry the old value, and a request whose first beat is
taken after ``E`` the new one. That is tighter than the interface's table,
which leaves the results between ``E + 1`` and ``B + 1`` free, so every
result near a write is checked exactly. A run fails unless each change has
been seen from both sides by no-hit results, and the held result in
``backpressure`` on the old side.

On the unpatched RTL every run fails, first on the read of ``DEFAULT``
(SLVERR) and then on no-hit results with category 0. Faults planted in
copies of the patched RTL were all caught: the error or kind term dropped
from either arm's select, either select inverted, a bit of ``DEFAULT``
stuck, the reset lost, partial strobes taken, ``DEFAULT`` cleared by
``rst_n``, the address moved, a held result following ``DEFAULT``, and the
new value taking effect 32 cycles late. Ignoring bit 3 of the error code
was not caught and cannot be, since codes stop at 5.

Sign-off on the ECO's configuration gave coverage of 98.6% of lines and
97.9% of branches and caught 27 of 30 and 18 of 20 mutants (run eco1-3, on
the patch before its last change to the edges of a write). The five
survivors are those of release 1.0, described above. No mutant was drawn in
the ``DEFAULT`` logic.

Not checked: a ``DEFAULT`` write with ``bready`` held low, and one while a
command is busy. The held result in ``backpressure`` comes from the bench's
own hold of ``res_tready``, not from its random stalls.

Release 2.2
-----------

Release 2.2's patch (``eco/write_handshake``) is applied after release
1.1's, so its testbench is release 1.1's with one case more, at the end of
the ``reset`` run. After both resets it writes ``KEY_LO`` = 0x23456789,
``KEY_HI`` = 0x001, ``BUCKET`` = 0x345 and ``DATA`` = 0x777, then shows an
insert on ``COMMAND`` with ``bready`` low. 1.3 ns after the ``axil_clk``
edge at which the register file sees both valids, it checks that
``awready`` and ``wready`` are high and drops ``axil_rst_n`` together
with both valids, so no handshake takes place. The reset is held for about
7 ns. After it, STATUS must read ready and idle for 80 cycles, ``RESULT``
must read 0, and a read row of bank 3 row 0x45 must find the row empty.

``make bench-22-unmended`` runs the patched testbench on release 1.1's
register file and passes only when the run fails on this case alone. It
fails there with three errors:

::

    STATUS 00000003 9 cycles after a register reset cut off a COMMAND write, expected ready and idle
    read of 020 gave 00000001 00, expected 00000000 00
    domain bank 3 row 45 holds 00000000000000001077700123456789 after a cut-off insert, expected empty

The case covers one timing only: the reset 1.3 ns after the edge, with
both valids shown together. A write cut off with its address shown ahead
of its data, or the other way, and a cut-off write to a register other
than ``COMMAND`` are not tested. The check that no write response follows
passed on the unmended register file too, so it guards the case rather
than the fault.

Sign-off on release 2.2's configuration (``signoff/tevel_ucm_22.toml``)
gave coverage of 98.6% of lines and 97.9% of branches and caught 27 of 30
and 18 of 20 mutants (run eco3-2), the survivors being those of release
1.0.

Readings of the specification
-----------------------------

The model and the testbench take these points, which the specification does
not state in so many words:

- ``segments`` in the result is the number of path prefixes of a good
  request (0 to 4) whatever the lookup found, and 0 on an error.
- A kick-out path counts one move for each victim. When the eighth victim
  finds its other bucket full, it goes to the stash, so ``RESULT[7:4]`` is
  at most 8.
- A new stash entry takes the lowest free index. The cases never let two
  stash entries compete for one freed slot, so the drain order is not tested.
- A hit on the engine's entry in flight may or may not set the stash bit of
  the result.

What is not checked
-------------------

- The four-cycle probe as such, and the timing of bank conflicts inside the
  block. The ports show only the rule above.
- The stash bit of a result during a command's window, and the kick-out count
  of an aborted command.
- A command written just before ``rst_n`` that the engine has not yet taken.
- Scan: ``scan_en`` and ``scan_in`` are held at 0.

Own checks beyond sign-off
--------------------------

Sign-off does not trace scan chains, and its testbenches start every run
with a reset, so two checks of our own cover what it leaves out. Both run
in the simulator with ``make check-scan`` and ``make check-reset``, and each
has a bad case (``make check-scan-bad``, ``make check-reset-bad``) that passes
only when its check fails.

**Scan shift.** The top's latest netlist (``final``, else ``gplace``) runs
with the tile's netlist in all twenty tile instances, the SRAM model and the
kit's functional cell models, from an unknown state. The kit ships RVT
models only, so the check writes a copy under ``build/checks`` with each
model renamed for the LVT and SLVT cells, and gives each flop 20 ps from
clock to output so that no flop behind a deeper clock branch takes its
neighbour's new value. ``ICGx1_ASAP7_75t_L`` has a latch model of our own in
``tests/scan``. With ``scan_en`` at 1 and both clocks at the 10 ns shift
period, each ``scan_in`` takes its own 31-bit pseudo-random stream for twice
the longest chain plus 200 cycles. The check then looks for the first offset
at which ``scan_out`` repeats its input, straight or inverted, over every
later cycle. That offset must equal the length in the stitch report, and the
polarity must follow the length's parity, since each ``SDFH`` inverts. The
scan flops counted in each netlist must also match the stitch report (16,732
at the top, 388 in the tile).

=====================  ==========  ======  ======  =========  =======
chains                 clock       tiles   length  inverted   result
=====================  ==========  ======  ======  =========  =======
0                      axil_clk    0       339     yes        pass
1, 2, 4, 5             clk         2       1,610   no         pass
3                      clk         2       1,611   yes        pass
6, 7, 9 to 12, 14, 15  clk         1       1,610   no         pass
8, 13                  clk         1       1,611   yes        pass
=====================  ==========  ======  ======  =========  =======

The bad case bypasses one scan flop of the top's netlist (its neighbour's
``SI`` takes the bypassed flop's own input), and the check then fails chain
12 at 1,609 against 1,610.

**Unknowns after reset.** The RTL runs in four states with every register
unknown. Both resets fall just after time zero and are held for exactly two
cycles of ``axil_clk``, the minimum of the specification. After that, on
every cycle of ``clk``, ``req_tready``, ``res_tvalid``, ``s_axil_awready``,
``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_arready`` and
``s_axil_rvalid`` must be known, and ``s_axil_bresp`` and ``s_axil_rresp``
whenever their valid is set. A register write and a read follow each reset,
so that both responses are seen. Then ``rst_n`` alone and ``axil_rst_n``
alone are applied in turn, each with a read response left waiting on
``rready``. Every phase checks about 320 cycles and saw no unknown output.
The bad case takes the reset of ``s_axil_bvalid`` out of a copy of the
register file, and every phase then fails on ``s_axil_bvalid``.

Not checked here: capture (``scan_en`` low between shifts) and any test
pattern, the netlist at its real delays, a reset alone from an unknown state
(the other domain's outputs are then rightly unknown), a reset with a request
in flight, and ``res_tdata`` and ``s_axil_rdata``.
