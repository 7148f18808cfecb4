tevel-ucm specification
=======================

tevel-ucm takes a web request's hostname and path and returns a 16-bit
category. It keeps two cuckoo hash tables in twenty single-port SRAMs: a
domain table in sixteen banks and a path table in four. A request is looked
up as every suffix of its hostname at once, the longest suffix that is in the
domain table wins, and when that entry has path rules, the first four prefixes
of the path are looked up in the path table. The block accepts one request
every four cycles of ``clk`` (1.0 GHz) for hostnames of up to ``LANES``
labels, when no bank takes more than four of a request's probes; a request
that puts k > 4 on one bank takes about k cycles.

Ports, registers and the order of events at the ports are given in the
interface document (Tevel-ucm interface). This document gives the function,
the hash, the pipeline, the floorplan and the clocking.

This document describes release 2.2. Release 1.1 differs from release 1.0
in one register, ``DEFAULT``, which gives a category to good requests that
hit neither table. ``DEFAULT`` was added by an ECO on the routed layout of
release 1.0 (section Release 1.1 below), so the RTL in the repository stays
that of release 1.0 and the change is a patch applied to a copy of it.
Release 1.2 has release 1.1's function. It adds the block's own crosstalk
target and an ECO on release 1.1's routed tile and top for it (section
Crosstalk below). Release 2.0 keeps that function and lays the top out
again in release 1.2's outline and pins, with the crosstalk target designed
into the layout (section Release 2.0 below). Release 2.2 is release 2.0's
layout after one ECO that mends two faults: the register file takes a
write only at its handshake and a command only outside ``axil_rst_n``, and
the paths between ``clk`` and ``axil_clk`` are timed with the offset allowed
between their pins (section Release 2.2 below).

Parameters
----------

=============== ======= =====================================================
name            value   meaning
=============== ======= =====================================================
``LANES``       6       suffix lanes, and labels looked up per pass
``KICK_LIMIT``  8       longest chain of kick-outs in one insert
``STASH``       4       stash entries, held in flops
``MOVE_GAP``    64      core cycles between two dependent table writes
``LOOKUP_SPAN`` 56      longest time from a pass entering the probe queues to
                        its stash compare, in core cycles (asserted)
``OUT_DEPTH``   8       result buffer entries
=============== ======= =====================================================

The plan estimated about 50,000 cells as placed, about 31,000 of them in
the top at eight lanes and about 950 in each tile. Sign-off plans 64,000
cells for the top and bars it at 1.5 times that, 96,000. The first
synthesis (run synth-1) set ``LANES``. Eight lanes gave a top of 103,316
cells, over that bar. Six lanes gave 91,677 and came nearest the target, so
a hostname of up to six labels takes one pass and the four-cycle rate holds
for those. Clock gates inferred in synthesis then took the top to 75,085
cells (synth-2).

The measured size replaces the estimate. As placed the block holds 118,732
cells (run size-4): 91,292 in the top and 1,372 in each tile. The top's
synthesized netlist is 75,085 cells, of which 16,740 are registers and
13,098 the inverters behind their inverted outputs, so the estimate was
missed in the RTL's register count at six lanes and not in the layout. The
layout adds 16,207 cells to the top (repair, hold, clock and port buffers)
and 470 to each tile. Run size-1 gives each level's cells by class at every
stage, and runs size-2 to size-4 the three changes that took the layout's
share from 45,669 to 16,207.

Request
-------

A request is four beats of the request stream. The tag is taken from
``req_tuser`` of the first beat. Beats 0 and 1 carry hostname bytes 0 to 31
and 32 to 63, beats 2 and 3 path bytes 0 to 31 and 32 to 63. Byte ``i`` of a
beat is ``req_tdata[8i+7:8i]`` and is present when ``req_tkeep[i]`` is set.

The fourth beat always ends a request. ``req_tlast`` must be set on it and on
no other beat. A beat with ``req_tlast`` set before the fourth also ends the
request, and the beats that did not arrive count as empty. Both cases are
framing errors.

The hostname length ``n`` is the number of present bytes in beats 0 and 1,
and the path length likewise in beats 2 and 3. Present bytes must form a
prefix of each field (bytes 0 to ``n-1``), otherwise the request has a keep
error.

Normalization
-------------

The hostname is lowercased (``A`` to ``Z`` become ``a`` to ``z``). After
that, every byte must be one of ``a-z``, ``0-9``, ``-``, ``_`` or ``.``. Dots
split the name into labels. An empty name, a name that begins or ends with a
dot, and two dots in a row are errors. A name has at most 32 labels (64
bytes). Label 0 is the rightmost label.

The path is not lowercased. It ends at its first ``?`` or ``#``, if any, and
the bytes from there on are ignored. The path's segments are counted by its
``/`` bytes, up to four. The prefix of depth ``d`` is the path up to, but not
including, its ``d+1``-th ``/``, or the whole path when it has only ``d``.
For ``/news/sports/a.html`` the prefixes are ``/news``, ``/news/sports`` and
``/news/sports/a.html``, and there is no prefix of depth 4. A path with no
``/`` has no prefixes.

A request with an error is not looked up. It still gives a result, in order,
with the error code, kind none and category 0, whatever ``DEFAULT`` holds.

=====  =========  ==========================================================
code   name       cause, in order of priority
=====  =========  ==========================================================
0      ok
1      frame      ``req_tlast`` not on the fourth beat, or on an earlier one
2      keep       present bytes of the hostname or path are not a prefix
3      empty      hostname of length 0
4      char       a hostname byte outside the set above
5      label      an empty label
=====  =========  ==========================================================

Hash
----

Everything below is on 64-bit words, with ``+`` modulo 2\ :sup:`64`,
``^`` exclusive or, and ``rotl(x, r)`` a left rotation by ``r`` bits. A
128-bit chunk ``c`` holds 16 bytes, byte ``i`` in ``c[8i+7:8i]``.

The round mixes one chunk into the state::

    round(s, c):
        a = s ^ c[63:0]
        b = a + (rotl(a, 29) ^ c[127:64])
        return b ^ rotl(b, 17) ^ rotl(b, 43)

The finish takes two rounds with constants::

    finish(s):
        t = round(s ^ K1, 0)
        return round(t ^ K2, 0)

====== ======================
name   value
====== ======================
IV_D   ``6a09e667f3bcc908``
IV_P   ``bb67ae8584caa73b``
K1     ``3c6ef372fe94f82b``
K2     ``a54ff53a5f1d36f1``
====== ======================

**Domain keys.** A suffix of ``m`` labels (``example.com`` for ``m = 2`` of
``www.example.com``) is written right-aligned into a 64-byte buffer ``N``:
the suffix's last byte is ``N[63]``, and every byte left of the suffix is
zero. Chunk ``j`` is ``N[16j+15:16j]``. The suffix state is::

    s = IV_D
    for j in 3, 2, 1, 0:
        s = round(s, chunk j)
    u = finish(s)

The signature is ``u[43:0]``. Bucket 0 is ``u[55:44]``: bank ``u[55:52]``
and row ``u[51:44]``. Bucket 1 is ``bucket0 ^ alt(sig)``::

    alt(sig):
        x = sig[11:0] ^ sig[23:12] ^ sig[35:24] ^ {4'b0, sig[43:36]}
        return x if x != 0 else 12'h001

``alt`` depends on the signature alone and is never zero, so an entry's
buckets differ and each can be found from the other. About one domain key in
sixteen has both buckets in one bank.

**Path keys.** The prefix of depth ``d`` is written left-aligned into a
64-byte buffer ``Q`` (its first byte is ``Q[0]``, bytes after it are zero),
and with ``S`` the signature of the domain suffix that won::

    p = IV_P
    for j in 0, 1, 2, 3:
        p = round(p, Q chunk j)
    v = finish(p ^ {20'b0, S})

The path signature is ``v[43:0]``. Both buckets are rows of path bank
``d-1``: row 0 is ``v[51:44]`` and row 1 is ``row0 ^ alt8(sig)``, where
``alt8`` folds ``h = alt(sig)`` to ``h[7:0] ^ {4'b0, h[11:8]}`` and takes
``8'h01`` when that is zero.

The reference model (``model/ucm_model.py``) computes both and prints a
worked example with ``python3 model/ucm_model.py example``. For the hostname
``www.example.com`` and the path ``/news/sports/a.html`` it gives these keys,
with the path keys seeded by the signature of ``example.com``:

======================= ==================== =============== ======== ========
key                     ``u`` or ``v``       signature       bucket 0 bucket 1
======================= ==================== =============== ======== ========
``com``                 ``e6caea9bd74c6937`` ``a9bd74c6937`` ``cae``  ``a21``
``example.com``         ``0ffbe881870933af`` ``881870933af`` ``fbe``  ``d8d``
``www.example.com``     ``f1f9b0f20cf108be`` ``0f20cf108be`` ``f9b``  ``a36``
``/news``               ``c75b1ee2d77211a2`` ``ee2d77211a2`` ``0b1``  ``00f``
``/news/sports``        ``a04f2dad27adcbc5`` ``dad27adcbc5`` ``1f2``  ``11a``
``/news/sports/a.html`` ``8b2918a2ff4d70e4`` ``8a2ff4d70e4`` ``291``  ``2d1``
======================= ==================== =============== ======== ========

Buckets are written as bank and row in hex (``cae`` is bank 12, row
``0xae``). A path key's bank is its depth less one.

Tables
------

Each bank has 256 rows of 128 bits. A row holds two entries, slot 0 in bits
63 to 0 and slot 1 in bits 127 to 64. An entry is:

=======  ========  =========================================================
bits     field     meaning
=======  ========  =========================================================
43:0     sig       signature of the key
59:44    category  returned on a hit
60       valid     the slot holds an entry
61       paths     domain entry only: the path table has rules for it
62       exact     domain entry only: hits only when the suffix is the
                   whole hostname
63       spare     stored and returned, no function
=======  ========  =========================================================

The domain table is banks 0 to 15 (tiles D0 to D15) and the path table banks
16 to 19 (P0 to P3, path bank ``d-1`` for depth ``d``). A key is present when
an entry with its signature and the valid flag is in one of its two buckets,
or in the stash. A stash entry belongs to its table, and a path entry to its
path bank; it answers lookups and commands of that table and bank only. The
engine keeps at most one copy of each key.

Lookup
------

For a hostname of ``L`` labels, every suffix ``m = 1 .. L`` is a domain key.
A suffix hits when it is present and, if its entry has the exact flag,
``m = L``. The hit with the largest ``m`` wins: its category is the result,
the kind is domain and ``m`` is the number of labels matched.

When the winning entry has the paths flag and the path has at least one
prefix, the prefixes of depth 1 to ``min(4, segments)`` are path keys,
seeded with the winner's signature. The deepest present one wins: its
category replaces the domain category, the kind is path and its depth is
reported. With no path hit the domain result stands.

With no domain hit the kind is none and the category is that in ``DEFAULT``
(0 after reset), or 0 when the request has an error.

Result
------

======  ==============  ======================================================
bits    field           meaning
======  ==============  ======================================================
15:0    tag             ``req_tuser`` of the request's first beat
31:16   category        category of the winner; for kind none, ``DEFAULT``
                        on a good request and 0 on an error
33:32   kind            0 none, 1 domain, 2 path
39:34   labels          ``m`` of the domain winner, or 0
42:40   depth           ``d`` of the path winner, or 0
43      stash           the domain winner is a stash entry (not the engine's
                        entry in flight)
47:44   error           error code, 0 for a good request
53:48   total labels    labels in the hostname, or 0 on an error
56:54   segments        prefixes in the path, 0 to 4, or 0 on an error
60:57   flags           bits 63 to 60 of the domain winner's entry, or 0
63:61   zero
======  ==============  ======================================================

Results leave in request order, one for each request.

Pipeline
--------

A request passes through these stages, one request at a time in each:

1. ``ucm_req_in`` captures every request input in a flop at the west pins,
   with nothing ahead of it, and assembles the four beats. ``req_tready`` is
   a flop. It is low in reset (from the first rising edge of ``clk`` after
   ``rst_n`` falls), during the table clear, while the stage
   holds a request that the normalizer has not taken, and while the result
   buffer has no room for one more request (step 8).
2. ``ucm_normalizer`` lowercases and checks the hostname, aligns it to its
   last byte, finds its dots and gives each byte the number of dots at or
   right of it. It also ends the path and finds its prefixes. It takes two
   cycles.
3. The ``LANES`` suffix lanes (``ucm_lane``) work on one request at a time,
   in four-cycle slots. In pass ``p`` lane ``k`` holds the suffix of
   ``m = LANES*p + k + 1`` labels: its byte mask keeps the bytes whose dot
   count is below ``m``. Each cycle of the slot it masks one chunk and
   applies one round, chunk 3 first, so the labels enter right to left. Two
   more cycles finish the state, and the lane's signature and both buckets
   go into its two probe requesters. A name of ``L`` labels takes
   ``ceil(L / LANES)`` passes in consecutive slots, and ``req_tready`` stays
   low for the extra slots. The four path lanes (``ucm_path_lanes``) hash the
   four prefixes in the first slot.
4. Each lane has two requesters (``ucm_requester``), one for each bucket,
   each with a two-entry queue and its own request register. A bank arbiter
   (``ucm_arbiter``) for each domain bank grants one requester each cycle,
   the oldest first and the lower lane number among equals. The insert
   engine is granted only cycles that no probe wants, except that after 16
   cycles of waiting it takes the next one. Lanes start a pass only when
   every requester has room in its queue.
5. The domain probe takes four cycles (next table).
6. ``ucm_resolve`` takes the passes in order, once each of their probes is
   back. It compares every lane's signature with the stash and the engine's
   entry in flight, keeps the longest hit over the passes, and after the
   last pass seeds the path keys.
7. ``ucm_path_probe`` finishes the four path keys and probes each path bank
   twice, in cycles 0 and 2 of a four-cycle slot that starts when the request
   is ready. The engine is granted every path bank cycle that no path probe
   takes, cycles 1 and 3 of every slot among them. A request with no path
   lookup takes no slot and still leaves in order.
8. ``ucm_result`` formats the result and queues it in an ``OUT_DEPTH``-entry
   buffer ahead of the output register. ``res_tvalid`` and ``res_tdata``
   are flops at the east pins, and ``res_tready`` drives their load enable
   and the buffer's read pointer through one level of logic. A request is
   accepted only when the buffer has room for it and every request ahead of
   it. While ``res_tready`` stays low the block takes at most
   ``OUT_DEPTH`` + 3 requests (11 with ``OUT_DEPTH`` = 8): ``OUT_DEPTH``
   counted against the buffer, one in the output register, and two held in
   ``ucm_req_in``'s assembly register and skid. None is lost.

The time from a request to its result is not fixed: it varies with the
four-cycle slots and with bank conflicts. Results keep request order.

Domain probe
~~~~~~~~~~~~

===== =============================== ================================= ==============
cycle from                            to                                where
===== =============================== ================================= ==============
1     requester's request register    tile request register             crossbar
2     tile request register           SRAM address, enable, write data  tile
3     SRAM read data, 218 ps typical  tile response register, after     tile
                                      the signature compare
4     tile response register          requester's result register       crossbar back
===== =============================== ================================= ==============

A granted probe loads its requester's request register with the row, the
signature and a one-hot bank select. The tile takes its request from the one
requester that selects it. The response (hit, slot, category and flags, 22
bits) returns to every requester, and each takes the one from the bank it
selected three cycles earlier.

A requester that sees its queue head equal to its last probe (signature and
bucket), with the result of that probe back and no engine write to that bank
and row since, takes the last result again without a bank cycle. A write
elsewhere cannot change that row, so the reused result always equals a fresh
read. Without this, a client that
repeats one hostname whose probes put five on one bank would hold every
request to five cycles.

Insert engine
-------------

Software writes a key (signature, bucket 0), its category and flags, and a
command into the register file. The command crosses to ``clk`` by a toggle
handshake and is carried out by ``ucm_insert_engine``, one command at a time.
The engine reaches a bank through that bank's arbiter, with two kinds of
grant:

- read: the tile loads the row into its row register, compares both slots
  with the engine's signature, and returns the hit, the hit slot, both valid
  flags and the entry of the slot that the engine named;
- write: the tile writes its row register with one slot replaced by the
  engine's entry (or cleared, for a delete).

The engine reads a row again just before it writes it, with no other
engine grant between the two, so the row register always holds the row being
written, even when both buckets of a key are in one bank. Reads made earlier
to decide or to plan a path do not count for this. The table clear is the
only write without a read, since it writes whole rows of zeros.

**Insert or update.** The engine first drains the stash (below). It reads
both buckets and compares the stash. A key that is present is rewritten in
place with its new category and flags (updated). Otherwise the first free
slot of bucket 0, then of bucket 1, takes it (inserted). Otherwise it plans a
kick-out path with reads alone: the victim in bucket 0 (slot ``i mod 2`` at
step ``i``) is to move to its other bucket; if that is full, the victim there
is to move on, and so on. The path ends at a free slot, or in the stash when
it reaches ``KICK_LIMIT`` moves or would visit a row twice. A path that ends
in a full stash is refused with nothing changed. The moves are then made from
the far end backwards: the last victim is copied to its free slot or the
stash, then each earlier victim is written over the slot of the victim
copied before it, and last the new key over the first victim. Dependent
writes are at least ``MOVE_GAP`` cycles apart, and from the first write of a
move until ``MOVE_GAP`` cycles after its last, the entry being moved is the
engine's entry in flight.

**Counts and order.** Each victim moved counts one kick-out, so ``RESULT``
shows at most ``KICK_LIMIT`` (8). A new stash entry takes the lowest free
index. A command that the engine has not yet taken when ``rst_n`` is asserted
is dropped and reads as aborted, like one in progress.

**Delete.** The engine reads both buckets and compares the stash, clears the
slot or stash entry (deleted) or reports not found, and then drains the
stash.

**Read row.** The engine reads the row in ``BUCKET`` of the table named,
slot 0 and then slot 1, and returns its 128 bits.

**Stash drain.** Each stash entry keeps the bucket where its kick-out path
ended, which is one of its own two buckets. In index order, the engine reads
that bucket of each stashed entry and then the other one. If one has a free
slot, the entry is written there and its stash entry is cleared ``MOVE_GAP``
cycles later.

``LOOKUP_SPAN`` is shorter than ``MOVE_GAP``, so no lookup can see one
write of a dependent pair and miss the other. Every key that is present
before and after a command is found by every lookup during it. For the key
that the command changes, a lookup gets either the old or the new state.

**Table clear.** After ``rst_n`` the engine writes zeros to all 256 rows of
all twenty banks, every bank in parallel. Each bank's arbiter grants the
clear every cycle, so it takes about 258 cycles. Until it finishes,
``req_tready`` is low and commands are refused.

Clocks and resets
-----------------

====== ============ ============ ===========
mode   ``clk``      ``axil_clk`` ``scan_en``
====== ============ ============ ===========
func   1.0 ns       2.0 ns       0
shift  10.0 ns      10.0 ns      1
====== ============ ============ ===========

``axil_clk`` is divided from the source of ``clk``, its rising edges fall on
rising edges of ``clk``, and the two are timed as one synchronous system.
Each reset pin is asynchronous. Each goes through a two-stage ``ucm_sync``
into each clock domain (four synchronizers), and every other flop resets
synchronously, since the kit's scan flop has no reset pin.

**rst_n alone.** Everything on ``clk`` returns to its reset state: requests
in flight and results not yet sent are dropped, ``res_tvalid`` falls, and the
tables are cleared. A command that the engine has taken is abandoned and
reads as done with the result aborted. The register file keeps its contents.

**axil_rst_n alone.** The register file returns to its reset values and any
AXI4-Lite transfer in progress is dropped. A command that the engine has
taken goes on to its end and its result is then written to ``RESULT``.
No new command is taken until it ends.

**Both.** Both sides of the command handshake start from zero. Both resets
count as asserted together whenever the two reset pins overlap.

The command handshake is a request toggle on ``axil_clk`` and an
acknowledge toggle on ``clk``. Neither is reset alone by its own domain's
reset: the request toggle keeps its value through ``axil_rst_n`` alone, and
the acknowledge toggle is loaded from the request toggle on ``rst_n`` alone,
so no reset makes an edge or loses one. Both clear when both resets are
asserted.

A reset must be held for at least two ``axil_clk`` cycles with both clocks
running, so that all four synchronizers see it. A reset pin must not fall
within three ``axil_clk`` cycles after the other reset pin rises. The last
synchronizer of a reset lets go at most 5 ns after its pin rises (1,000 ps
of wire and two ``axil_clk`` edges), so three cycles (6 ns) leave 1 ns.
Within that window one clock domain would take the second reset for both
resets and the other for one alone, and the two sides of the command
handshake would disagree.

The rising edges of ``clk`` and ``axil_clk`` must reach the block's pins
within 30 ps of each other, either first. Every path between the two clocks
is timed with that offset on top of each clock's own uncertainty, so with
60 ps for setup and 38 ps for hold, in both directions and in every mode
and corner. Releases 1.0 to 2.0 timed these paths with the clocks' own 30
and 8 ps, which leaves their hold between the clocks no room for the
offset.

Scan
----

Every flop but the synchronizers' is a scan flop. The top has sixteen chains,
which pass through the tiles' own chains, and each tile has one. No chain
mixes ``clk`` and ``axil_clk``, and none ends on a synchronizer. Clock gates
are ``ICGx1`` cells, behind ``ucm_clock_gate`` where the RTL places them.
Synthesis also turns every register word with a load enable and no reset
into gated flops, one gate for each 16 bits or fewer (905 gates at the top).
Registers with a synchronous reset keep a hold mux. The
layout's scan swap puts the test enable of every gate on ``scan_en``, so
that every flop shifts.

Sizes and margins
-----------------

**Outline.** The core holds the standard cells of both levels and the twenty
SRAMs at a starting utilization of 48%, with a side ratio of 1.6:1. The cell
areas are those of the second synthesis (run synth-2, six lanes, clock
gating), before scan, taps and repair:

=========================================== ============
item                                        area (um2)
=========================================== ============
cells of the top                            11,513
cells of the tiles, 20 x 167.8              3,356
SRAMs, 20 x 16.72 x 84.0 um                 28,090
total                                       42,958
core, total / 0.48                          89,497
=========================================== ============

A core of 89,497 um2 at 1.6:1 is 378.4 um wide and 236.5 um high. Rounded to
the rows and tracks, the core is 378.432 x 236.52 um (48.0%, 1.600:1) and
the die 379.296 x 238.68 um. This outline was frozen with the RTL. The height
is two tile rows and the channel (2 x 88.56 + 59.40 um) and the width is the
west region and ten tiles (97.632 + 10 x 28.08 um). The first estimate, of
6,500 um2 of cells, had given 340 x 212 um. Each 1,000 um2 of cells adds
about 2,080 um2 of core. The floorplan note (tevel-ucm floorplan, section
Outline) gives the rounding.

**Bank tile.** The SRAM is 16.72 x 84.0 um. It blocks M1 to M4 over its whole
area and has all its pins on one long edge, on M4, so the tile's logic sits
in a strip along that edge and most of its signals run the strip's length.
About 250 do (read data to the compare and the row register, the row register
to the write data, the request registers to the address pins). The tile's
vertical layers give these tracks across a strip 10 um wide, at the kit's
pitches:

======= ========= ========= ===========
layer   direction pitch     tracks
======= ========= ========= ===========
M3      vertical  36 nm     277
M5      vertical  48 nm     208
both                        485
======= ========= ========= ===========

The 250 signals take about half of them, which leaves room for the cells' own
pin access on M3 and for the supply straps on M5. The tile is then about
16.72 + 10 + 1.3 = 28 um wide and 84 + 4 = 88 um high, with its ports on the
short edge that faces the channel. As laid out it is 28.08 x 88.56 um (the
floorplan note, section Bank tile). It draws nothing above M5, so the top
can route M6 and M7 across it.

**Channel.** The frozen outline leaves 59.4 um between the tile rows.
Across it M4 (48 nm) gives 1,237 horizontal tracks and M6 (64 nm) gives 928,
2,165 in all. The floorplan note (section Track budget) finds 1,900 of
them free at a supply column and 1,662 along the whole length, because the
supply's via pads and the tiles' M4 obstruction take 210 of M4's tracks and
55 of M6's. Each domain tile has 56 request bits (valid, operation, row,
signature and slot) and 23 response bits, and the engine's write data and
read-back buses add another 133 at every tile. The requesters' request
registers sit in the west region and at the channel's west end, so the
buses of nearly every tile, with the path probe's keys, run the length of
the channel's west half, and the global route ends above its derated
capacity there, with no gcell edge short of real tracks (the floorplan
note, section Crossbar routing). M6 over each tile
row gives another 1,383 tracks, less the via stacks down to the tiles'
supply straps. The same section counts 1,384 tracks over a row, of which
1,307 to 1,309 are free at a stack column.

**Farthest crossbar wire.** The plan put the requesters' registers at about
x = 120 to 135 um, at the west end of the channel, next to the lanes in the
west region and to ``ucm_resolve``. The farthest domain tiles are then D7
and D15, at the east end of the domain field, with their channel edges from
x = 294.6 to 322.7 um. Their ports lie 160 to 203 um from the requesters
along the channel and at most 59.4 um across it, a route of up to about
260 um. With ``BUFx8`` repeaters every 50 to 65 um of M6, the kit's SS
Liberty and the platform's layer resistance and capacitance (11.9 ohm and
0.18 fF per um) give 37 to 42 ps a stage, about 0.7 ps per um, so 260 um
takes about 190 ps with the 5% derate. The floorplan note (section
Repeater pitch) finds that this pitch lies below the ``BUFx8``'s optimum,
which is 130 to 135 um on M6 that couples 70 to 85% of its capacitance, and
that with coupling the 260 um route takes 225 to 259 ps at the planned
pitch and about 200 to 210 ps at the fastest.

In the release layout (run size-4) placement has split each requester's
registers by direction instead. The registers that start the request paths
are placed in the west region beside the lanes (median x = 87 um, 90% of
them west of x = 144 um), and those that end the response paths at the east
end of the domain field, in the channel between D7 and D15 (x = 308 to
330 um). Each direction therefore crosses the whole field in its cycle. The
longest request route is 361 um, to D7, and the longest response route
282 um, from D0. Every crossbar path keeps at least 105 ps of setup at SS
(the floorplan note, section Crossbar routing).

**Probe cycles at SS.** The figures below are for LVT cells at SS with the 5%
derate. The tile registers its inputs at its ports and drives its outputs
from flops, and its constraints give each port a budget of 730 ps outside
the tile and 270 ps inside it (30 ps of uncertainty and 100 ps of margin
included), so cycles 1 and 4 are split at the tile's ports. The SRAM's
figures rest on its typical-only view with a 10% derate and are estimates.

===== ==================================================== ======
cycle part                                                 ps
===== ==================================================== ======
1     requester register, clock to output                  80
1     select of 13 sources (AND-OR, three levels)          120
1     wire, up to 260 um                                   190
1     top's part, against 730                              390
2     tile request register, clock to output               80
2     row merge into the write data                        40
2     wire along the strip to the SRAM pins, up to 85 um   65
2     SRAM setup, 50 + 10% (estimate)                      55
2     uncertainty                                          30
2     total, against 1,000                                 270
3     SRAM clock to output, 218 + 10% (estimate)           240
3     read data to the compare                             25
3     44-bit compare of both slots                         130
3     hit and slot select, driving 20 bits                 80
3     response register input and wire                     70
3     setup and uncertainty                                60
3     total, against 1,000 (estimate)                      605
4     wire from the tile's port, up to 260 um              190
4     fan-out to the 12 requesters                         40
4     select of 16 banks (AND-OR, three levels)            120
4     setup                                                30
4     top's part, against 730                              380
===== ==================================================== ======

Every cycle has a few hundred ps to spare on these figures. As laid out the
margins are smaller, because repair, hold buffers and detours around the
crowded channel add to the paths. In flat timing of the routed design (run
flat-1) cycle 1 into the farthest tile, D15, keeps 88 ps at SS and cycle 4
keeps 110 ps. In the routed tile (run bank-1) cycle 3 takes 587 ps of logic
after the SRAM's 240 ps and keeps 135 ps, and it is the tile's longest path
between registers. In the release layout (run size-4) the farthest tile is
D7, and flat timing keeps 101.7 ps into the tiles and 132.5 ps out of them
at SS.

**Port budgets.** Budgets count from the mean clock arrival at the port
registers, so the clock tree's latency cancels, and those registers must
stay within sign-off's bound of that mean. Uncertainty is taken from what is
left inside.

============================= ====== ========= ======= ======= ===================================
ports                         edge   clock     delay   inside  used by
============================= ====== ========= ======= ======= ===================================
``req_t*`` (306 inputs)       west   clk       650 in  320     hold buffers (about 65 at SS), wire,
                                                               capture flop setup (30)
``req_tready``                west   clk       450 out 520     clock to output (80), output buffer
``res_tvalid``, ``res_tdata`` east   clk       400 out 570     clock to output (80), output buffer
``res_tready``                east   clk       450 in  520     hold buffers, one gate, a buffer tree
                                                               to 65 load enables and the read
                                                               pointer, setup
``s_axil_*`` inputs           north  axil_clk  800 in  1,170   hold buffers, capture flop
``s_axil_*`` outputs          north  axil_clk  800 out 1,170   clock to output, output buffer
tile inputs                   tile   clk       730 in  270     see the probe cycles
tile outputs                  tile   clk       730 out 270     see the probe cycles
============================= ====== ========= ======= ======= ===================================

**Hold at FF.** Every minimum input delay is 0 ps. An input path must then
cover the capturing flop's hold time, the hold uncertainty and how late that
flop's clock may be against the mean:

=============================================== ======
part                                            ps
=============================================== ======
``SDFHx1`` hold at FF, worst case               8
hold uncertainty                                8
port register late on the mean, at most         30
less the port's driver (``BUFx2`` at FF)        -12
delay to add in the path                        34
=============================================== ======

A ``BUFx2`` gives 11 to 13 ps at FF, so each input takes three buffers, or two
where the port registers' measured spread is under about 15 ps. That is about
1,100 buffers (80 um2) for the 306 request inputs, ``res_tready`` and the 65
AXI4-Lite inputs that reach a flop.

Inside the tile the SRAM wants 50 ps of hold, 55 ps with its derate
(estimate), against data that the tile's request registers launch on the
same edge. Clocking the SRAM early against those registers removes hold
cells at its 138 inputs, and cycle 2, which uses 270 of its 1,000 ps, gives
the time for that. Run bank-1 measured it on one placement of the tile:

=========================================== ============== ================
SRAM clock                                  SRAM ahead of  hold cells at
                                            the registers  the SRAM inputs
                                            at SS (ps)
=========================================== ============== ================
own branch of the tree                      76             0
buffer on the tree's root net (chosen)      44             101
buffer at the clock port                    -5             204
=========================================== ============== ================

The tile uses the buffer on the root net, 44 ps ahead at SS and 16 ps at
FF, because it keeps the registers' tree at 131 ps instead of 179 ps, and
the top balances its own tree to that delay.

**Power and IR drop.** Each SRAM is counted at 3 mW on top of its Liberty
power, 60 mW for the twenty (estimate, since the view is typical-only). The
static drop allowed on each rail is 3% of the supply, divided between the
levels because their drops add. Sign-off measures it at the typical corner
by default, where the supply is 0.70 V:

========= ======= =========== ===================================================
level     share   at 0.70 V   measured from
========= ======= =========== ===================================================
top       2%      14 mV       the block's M9 pins to every cell and tile M5 pin,
                              with each tile's power at its pins
tile      1%      7 mV        the tile's M5 straps to its cells and SRAM
========= ======= =========== ===================================================

Floorplan and clocking
----------------------

The block is laid out along its data flow, west to east, and around the
crossbar. The regions are those of the frozen outline, and the floorplan
note (tevel-ucm floorplan, sections Bank placement and Crossbar routing)
shows the bank placement and the crossbar routing. No region is fenced, so
for the logic the table gives where placement puts it.

================ ================================ =============================================
region           place (um)                       holds
================ ================================ =============================================
west region      x 0.43 to 98.06, full height     request capture flops at the west pins,
                                                  ``ucm_req_in``, ``ucm_normalizer``, the lanes,
                                                  most of ``ucm_resolve`` (median x 90), the
                                                  requesters and their request registers
                                                  (x about 66 to 144, into the channel)
north tile row   y 149.04 to 237.60,              D0 to D7, then P0 and P1, each tile
                 x 98.06 to 378.86                28.08 um wide
central channel  y 89.64 to 149.04,               arbiters, crossbar, stash
                 x 98.06 to 378.86                and insert engine, the requesters' response
                                                  registers between D7 and D15 (x about 308 to
                                                  330), and toward the east end
                                                  ``ucm_path_probe`` and ``ucm_result``
south tile row   y 1.08 to 89.64,                 D8 to D15, then P2 and P3, mirrored about the
                 x 98.06 to 378.86                x axis
================ ================================ =============================================

Every tile has its ports on the edge that faces the channel. Pins are placed
by edge:

====== ========================================================== =====
edge   ports                                                      pins
====== ========================================================== =====
west   ``req_t*``, ``req_tready``                                 307
east   ``res_t*``, within the channel's height                    66
north  ``s_axil_*``, ``axil_clk``, ``axil_rst_n``                 114
south  ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out`` 35
====== ========================================================== =====

The north and south pins stay over the west region, where M5 is free.

**Clocks.** ``clk`` enters at the south edge and drives the top's flops and
the twenty tiles' clock pins. Each tile builds its own tree, and the top's
tree is balanced to the insertion delay that the tile's timing views give.
``axil_clk`` enters at the north edge and drives the register file and the
AXI4-Lite slave. Its rising edges fall on every second rising edge of
``clk``, and crossings between the two are timed as single-cycle paths of
``clk``, so the two trees are balanced against each other where they meet.
The port registers at the west, east and north pins are kept close to the
mean arrival of their clock, because the port budgets count from it. In
shift mode both clocks run at 10 ns.

**Resets.** Each reset pin goes through a two-stage ``ucm_sync`` into each
clock domain. From there the reset is a synchronous signal and is timed as
data in one cycle, including its branch into every tile.

**Scan.** The sixteen top chains shift at 100 MHz. Fifteen hold the flops
on ``clk`` and one holds those on ``axil_clk`` (the register file and the
AXI4-Lite slave). Each tile's chain (388 flops, from the tile's registers)
is stitched whole into one of the fifteen, so five of them carry two tiles
and ten carry one, and the top's ``clk`` flops fill each to the same length.

The top has 16,748 scan flops, the 16,756 registers of release 1.1's
synthesis less the eight synchronizer stages, and 355 of them are on
``axil_clk``. With the tiles' 20 x 388 = 7,760 that is 24,508 flops on
chains, 24,153 of them on ``clk``. Chain 0 holds the 355 (339 in release
1.0, before the sixteen ``DEFAULT`` flops), and the fifteen ``clk`` chains
hold 1,610 flops each, three of them 1,611. A load of the longest chain
takes 1,611 cycles of 10 ns, 16.11 us. Run checks-1 shifted data through every chain of
the final netlists and found all sixteen at these lengths.

Release 1.1
-----------

``DEFAULT`` (0x024, RW, reset 0) holds the category that a good request of
kind none returns. Its sixteen flops are on ``axil_clk`` in the register
file. Like the other RW registers they reset synchronously, so synthesis
gives them a hold mux and no clock gate. The result stage selects them in
place of the category as a result moves into its output register (the
interface document, section Default category, gives what the ports see).
The select reads the flops directly, as a single-cycle path of ``clk``, like
the command registers.

The select is made in each arm of the output register's input: once for a
result that bypasses the buffer, from ``fin_kind`` and the error code, and
once for the buffer's read word, from its stored kind and error. The
buffer's empty flag then chooses between the two arms, as in release 1.0.
That flag settles last, and a select behind it, fed by the output word's
kind and error bits and driving sixteen muxes, missed setup by 103 ps in
the first ECO (run eco1-1). In each arm the new logic works beside the
empty flag instead, and the worst path through it keeps +40.8 ps (run
eco1-3).

The change was made as an ECO on the routed database of release 1.0, so
that the layout, its timing and its sign-off could be kept. The RTL,
testbench and model changes are a patch in ``eco/default_category``. The
patched RTL is synthesized as release 1.0 was, the fan-in cones of the new
and changed registers are copied from that netlist into the routed database,
and gates that no longer drive anything are removed. Only the new cells are
placed, every other cell keeps its place, and the changed nets are routed
again. The new flops join chain 0, the ``axil_clk`` chain, which grows from
339 to 355 flops.

The ECO added 521 cells, 16 registers, 357 gates of the patched netlist and
148 repair buffers, and removed 211 gates, so the block holds 119,042 cells
as placed. The patched synthesis has 75,030 top cells and 16,756 registers
(run eco1-3).

Crosstalk
---------

Sign-off times the block without coupling. The block's own target, which
no other target moves and which is no limit of sign-off, is that with
coupling, in both modes, no end misses setup at SS or hold at FF, with the
constraints as they stand (30 ps and 8 ps of uncertainty, 5% OCV, the port
budgets), at both levels.

Coupling is estimated with the router's model, its sign-off aim with its
fitted terms left out, on one extraction of the routed layout that keeps
the couplings by pairs of nets (tools notes, section Crosstalk; integration
notes, section Crosstalk). An end meets the target when the lower of two
slacks without coupling, the router's and sign-off's own on its parasitics
of the same layout with the committed constraints, plus the router's
coupling delta at that end (its slack with coupling less its slack
without), is at least 0. The lower of the two is taken end by end: the
router reads the top's setup up to 7.5 ps below sign-off and its hold up to
8 ps above it at single ends, so neither a worst-end offset nor one timer
bounds every end. Every figure of the target is an estimate of the router's
model. ``scripts/xtalk.py`` judges it (``make xtalk``), and ``make signoff``
runs it on the final layouts after sign-off of the same layouts.

Release 1.1 missed the target at both levels (run xtalk-1). The tile missed
setup at 36 ends in function (worst -47.7 ps) and hold at 59 ends in both
modes (worst -9.6 ps), all on nets from its input ports to their capture
flops, where a weak input buffer drives 40 to 53 um of wire of which 82 to
90% is coupled, and on the chain's output ``scan_out``. The top missed hold
at 14 ends (worst -10.1 ps), eleven of them from ``req_tuser``, two scan
inputs and one ``u_lanes`` register in the west region, and setup in function at 2,838 ends (worst -403.7 ps): the
AXI4-Lite register paths, the crossbar's requests and responses, the
result port and the ports' paths, whose long M6 and M7 nets couple 70 to
85% of their capacitance, up to 13 fF of it to one parallel neighbour.

Release 1.2 is an ECO on release 1.1's routed databases, first on the tile
(``eco/crosstalk/ucm_bank.nets``, 105 treated nets), whose new views then
feed the top's (``eco/crosstalk/tevel_ucm.nets``, 32 nets), in the ECO
stage of the floorplan note (section Crosstalk ECO). Start cells keep their
size and place, no clock net is rerouted, and the treated nets are routed
with every other net held. In the tile, a buffer after the input buffer of
each treated input net drives its long wire, the hold repair pads the ends
that then meet hold narrowly, and the chain's output net takes a wider
spacing rule: the tile adds 146 cells and meets the target (run eco2-3).
Wiring alone did not serve: the spacing rule cut a victim's largest
coupling from 1.44 to 0.42 fF but its coupled capacitance only from 7.55
to 6.91 fF, since most of it couples to crossing wires on the layers above
and below (run eco2-2). The top adds 13 hold cells on its treated nets,
which leaves five ``req_tuser`` ends 3.8 ps short of hold (run eco2-4):
their input budget of 650 ps left about 100 ps of setup at SS, a hold cell
there adds about 95 ps at SS, and coupling takes about 30 ps of hold and
60 ps of setup at these ends. The cells took the top's setup slack at
sign-off from +48.3 to +12.8 ps. The top's setup
misses in function stay, 2,809 ends from -403.8 ps: closing them needs
repeaters along the long buses, and with them new routes through the
channel at the scale of a new layout, not an ECO that keeps the placement.
Both open items stand in ``signoff/pending`` with their figures.

Release 2.0
-----------

Release 1.2 met the crosstalk target in the tile and missed it at the top,
where the setup misses needed repeaters along the long buses and new routes
through the channel, more than an ECO that keeps the placement can give
(section Crosstalk). Release 2.0 lays the top out again from its floorplan on,
with the crosstalk target designed in. Its function is release 1.1's, the
RTL with the ``DEFAULT`` patch, unchanged and synthesized as before. The
outline, the tiles' places, the supply grid and the ports, pins and pin
order are those of release 1.2's final top, which the chip's integration
holds. The tile is release 1.2's with one hold cell added (run tile2-1).

Targets
~~~~~~~

Every target of the block stands. Release 2.0 adds these, so that no margin
of release 1.1 is given away:

================================ =================================== ===============================
target                           figure                              judged by
================================ =================================== ===============================
sign-off of the tile             SIGNOFF PASS                        ``signoff/ucm_bank_2.toml``
sign-off of the top              SIGNOFF PASS, with release 1.2's    ``signoff/tevel_ucm_2.toml``
                                 ports, pins, pin order and outline
                                 kept (``[frozen]``)
top's setup slack at SS          at least +48.3 ps, release 1.1's    a goal of ``tevel_ucm_2``
flat timing, setup at SS         at least +40.8 ps, release 1.1's    ``make top2-checks``
flat timing, hold at FF          at least +8.68 ps, release 1.1's    ``make top2-checks``
crosstalk at each level          no miss, both modes                 ``make xtalk``
crosstalk across the levels      no miss, both modes                 ``make xtalk-flat``
function                         release 1.1's                       equivalence of both final
                                                                     netlists
================================ =================================== ===============================

Release 1.1's flat margins are those of run eco1-3. Release 2.0 is reported
against release 1.2 in cells as placed by class, power, static drop at each
level and for both, clock skew and insertion delay, global route overflow
at the 25% derate, the router's DRC and sign-off's DRC markers by rule.

Crosstalk across the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The per-level analysis (section Crosstalk) sees the tiles from the top as
obstructions, and no top wire from inside a tile. The flat analysis
(``make xtalk-flat``) puts each tile's cells and wiring into the top's DEF
in its place and orientation (``scripts/merge_def.py``), extracts the
result once with the couplings by pairs, and times both modes at SS and FF
without and with coupling, as the per-level analysis does.

Sign-off times nothing flat, so a flat end has no sign-off slack of its
own. We judge each level end instead at its own level's judged figure plus
the flat run's extra delta, which is the flat run's coupling delta less the
levels' deltas on the same path. A path that crosses a tile pin has a level
end on each side of the pin. Into a tile these are the top's end at the
tile's input pin and the tile's register behind it, and out of a tile the
tile's output port and the top's register that takes it. The extra of such
a path is its flat delta less the sum of both levels' deltas, and it is
added to the judged figures of both ends. The target is met across the
levels when no end judged this way misses, setup at SS and hold at FF, in
both modes.

The flat run of release 1.2 (run xtalk-4) sizes the margin that a tile end
needs for the top's wires at 10.2 ps of hold, the worst extra on a tile
end. It found one tile end 0.26 ps short, the first scan flop of
``u_bank_p2`` (``request_sig[2]``), whose scan input comes from another
tile through the top. Setup needs no margin in the tile. The worst setup
extras inside a tile, down to -35.1 ps, lie on paths with over 200 ps of
slack, and on the tile's port registers the extra is -4.8 to +10.6 ps.
Release 2.0's tile therefore pads that scan input to 20.2 ps of hold, the
ECO's 10 ps plus 10.2 ps (run tile2-1). Note that the margin is a figure of
one layout, not a bound. In release 2.0 the largest hold extra on a tile
end is -10.86 ps, at the same padded input in ``u_bank_p3``, which its own
level judges at +22.74 ps, so it holds by +11.88 ps (run xtalk-6).

Sizes
~~~~~

**Repeater pitch.** Placement and the repair at global route allow at most
130 um of wire between repeaters (``REPEATER_PITCH``). That is the fastest
``BUFx8`` pitch on M6 with 70 to 85% of its capacitance coupled, which the
floorplan note derives at 130 to 135 um (section Repeater pitch), and it
replaces the 50 to 65 um of section Sizes and margins. The limit itself
added 3 repeaters, because slew repair already splits most long nets more
often (run layout2-7). No repeater can stand over a tile row, so a trunk there should
stay within about 200 um of a repeater site, M7 legs included. Release 2.0
guides no route over the rows.

**Channel tracks.** West-east trunks run on M4 and M6 in the channel and on
M6 over a tile row. M7 is vertical and serves crossings only. The floorplan
note (section Track budget) counts the tracks that the supply leaves free:

============== ========= ======= ================ ================ ===========
region         layers    tracks  free at a supply free along the   free after
                                 column           whole length     the 25%
                                                                   derate
============== ========= ======= ================ ================ ===========
channel        M4 and M6 2,165   1,900            1,662            1,425
each tile row  M6        1,384   1,307 to 1,309   1,230 to 1,235   980
============== ========= ======= ================ ================ ===========

In the channel's west half the trunks on M4 and M6 alone exceed the derated
tracks, by 197 at x = 150 um in release 1.2, so no bus there can take a
wider spacing, and no net of release 2.0 got one.

**Placement regions.** The register file, the path probe's order and
result registers and the request port's sixteen ``pin_user`` capture
registers are placed in regions beside the pins or tiles that they serve.
Every other cell, the crossbar's registers included, is left to placement
(floorplan note, section Release 2.0 layout). Regions that held both
directions of the crossbar together, in the middle of the domain field or
at the channel's west end as section Sizes and margins planned, failed at
global route (runs layout2-1 and layout2-4). Placement splits the crossbar
by direction, as in release 1.0, and in run layout2-7 the farthest request
path runs 366 um, to D7, against the 260 um planned.

**Size.** Release 2.0 holds 123,432 cells as placed, 93,052 in the top and
1,519 in each tile (release 1.2: 121,975, with 91,615 and 1,518). The top's
cells by class and its buffers and repeater inverters by origin, at the
final stage of run layout2-7:

=================== ======= ====================== =======
class               cells   buffer or repeater     cells
                            inverter, from
=================== ======= ====================== =======
registers           16,756  synthesis              64
clock gates         905     port buffering         511
inverters           12,687  slew repair            3,923
logic               44,603  wire length limit      3
ties                195     setup repair           7,128
buffers             12,609  hold repair            5,118
repeater inverters  5,297   clock tree             1,154
                            scan                   5
all                 93,052  all                    17,906
=================== ======= ====================== =======

The repair with coupling at global route took the top from 88,988 cells
after the clock tree to 92,200. After routing the repairs with coupling
added 248 cells (223 buffers, 20 repeater inverters and 5 gates) and the
plain repair 604 hold cells.

Release 2.2
-----------

Release 2.2 mends two faults of releases 1.0 to 2.0 by one ECO on release
2.0's routed top, and keeps release 2.0's tile. In the register file a
COMMAND write was carried out at the edge after ``awready`` and ``wready``
rose, whether or not the valids were still high and whether or not
``axil_rst_n`` had fallen in between. The command registers and the
request toggle are outside that reset, so a command whose handshake the
reset cut off ran after it, with the key registers as they were before.
The patch in ``eco/write_handshake``, applied after release 1.1's, takes a
write only at the edge where ``awvalid``, ``awready``, ``wvalid`` and
``wready`` are all high, and a command only outside ``axil_rst_n``. The
valids matter as well as the reset, since the reset reaches its
synchronizers up to 1,000 ps after the pin, later than the valids that the
master drops with it. The constraints of ``constraints/rel22`` time every
path between the two clocks with the pins' offset (section Clocks and
resets).

Targets
~~~~~~~

Every target of release 2.0 stands, judged on release 2.2's configuration
``signoff/tevel_ucm_22.toml`` and release 2.0's ``signoff/ucm_bank_2.toml``.
Release 2.2 adds these:

================================ =================================== ===============================
target                           figure                              judged by
================================ =================================== ===============================
paths between the clocks         60 ps setup and 38 ps hold          ``constraints/rel22``, sign-off
                                 uncertainty, both directions        and ``make top22-checks``
ECO                              release 2.0's final top as the      ``[frozen]`` and the goals of
                                 start, no start cell moved or       ``tevel_ucm_22``
                                 resized, goals from run eco3-4
cut-off COMMAND write            no command, STATUS idle, RESULT 0   the patched ``reset`` run,
                                                                     and ``make bench-22-unmended``
                                                                     without the mend
================================ =================================== ===============================

ECO
~~~

``make layout-top22`` runs two stages on release 2.0's repaired top, ahead
of its fill. The first times the block under release 2.2's constraints and
buffers every end below release 2.0's repair margins (50 ps setup, 10 ps
hold). Layout keeps 15 ps more hold from ``clk`` to ``axil_clk`` than
sign-off does, for the coupling on those short paths, so the 67 ends that
it buffers are all the register file's copies of the engine's result
(``row`` and ``result``), with 168 cells. The second copies the changed
cones of the register file's 174 registers from the patched synthesis (242
gates, 276 old gates swept, no register added) and repairs their nets with
the router's coupling estimate on the global routes and, after detailed
routing, on the extracted wires, where the held nets of every path below
the margin with coupling are opened to buffers. Sign-off counts 449 cells
added, 276 removed, none moved or resized and 1,289 nets rerouted (run
eco3-4).

The crosstalk target is missed at four engine ends (``state[0]``,
``state[1]``, ``state[4]``, ``outcome[3]``), worst -9.56 ps with coupling,
and at two across the levels, worst -4.93 ps. Their worst paths start at
the command registers, and the 30 ps of offset takes from them what the
coupling had left. An ECO that keeps release 2.0's cells in place and size
cannot close them (run eco3-4).

