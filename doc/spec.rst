tevel-ucm specification
=======================

tevel-ucm takes a web request's hostname and path and returns a 16-bit
category. It keeps two cuckoo hash tables in twenty single-port SRAMs: a
domain table in sixteen banks and a path table in four. A request is looked
up as every suffix of its hostname at once, the longest suffix that is in the
domain table wins, and when that entry has path rules, the first four prefixes
of the path are looked up in the path table. The block accepts one request
every four cycles of ``clk`` (1.0 GHz) for hostnames of up to ``LANES`` labels.

Ports, registers and the order of events at the ports are given in the
interface document (Tevel-ucm interface). This document gives the function,
the hash, the pipeline, the floorplan and the clocking.

Parameters
----------

=============== ======= =====================================================
name            value   meaning
=============== ======= =====================================================
``LANES``       8       suffix lanes, and labels looked up per pass
``KICK_LIMIT``  8       longest chain of kick-outs in one insert
``STASH``       4       stash entries, held in flops
``MOVE_GAP``    64      core cycles between two dependent table writes
``LOOKUP_SPAN`` 56      longest time from a pass entering the probe queues to
                        its stash compare, in core cycles (asserted)
``OUT_DEPTH``   8       result buffer entries
=============== ======= =====================================================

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
with the error code, kind none and category 0.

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
        b = a + (rotl(a, 32) ^ c[127:64])
        return b ^ rotl(b, 17) ^ rotl(b, 41)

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
``com``                 ``b7d69969b7d49b68`` ``969b7d49b68`` ``d69``  ``269``
``example.com``         ``390966fa390966fa`` ``6fa390966fa`` ``096``  ``cac``
``www.example.com``     ``98deb36b98dcb16a`` ``36b98dcb16a`` ``deb``  ``ae4``
``/news``               ``756cfca8756efea9`` ``ca8756efea9`` ``0cf``  ``036``
``/news/sports``        ``3e4d292c3e4f2b2d`` ``92c3e4f2b2d`` ``1d2``  ``1a2``
``/news/sports/a.html`` ``e2e4bae4e2e4bae4`` ``ae4e2e4bae4`` ``24b``  ``2a8``
======================= ==================== =============== ======== ========

Buckets are written as bank and row in hex (``d69`` is bank 13, row
``0x69``). A path key's bank is its depth less one.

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
or in the stash. The engine keeps at most one copy of each key.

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

With no domain hit the kind is none and the category 0.

Result
------

======  ==============  ======================================================
bits    field           meaning
======  ==============  ======================================================
15:0    tag             ``req_tuser`` of the request's first beat
31:16   category        category of the winner, or 0
33:32   kind            0 none, 1 domain, 2 path
39:34   labels          ``m`` of the domain winner, or 0
42:40   depth           ``d`` of the path winner, or 0
43      stash           the domain winner was found in the stash
47:44   error           error code, 0 for a good request
53:48   total labels    labels in the hostname, or 0 on an error
56:54   segments        path prefixes found, 0 to 4
60:57   flags           bits 63 to 60 of the domain winner's entry, or 0
63:61   zero
======  ==============  ======================================================

Results leave in request order, one for each request.

Pipeline
--------

A request passes through these stages, one request at a time in each:

1. ``ucm_req_in`` captures every request input in a flop at the west pins,
   with nothing ahead of it, and assembles the four beats. ``req_tready`` is
   a flop. It is low in reset, during the table clear, and while the stage
   holds a request that the normalizer has not taken.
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
   twice, in slot cycles 0 and 2. Cycles 1 and 3 are the engine's.
8. ``ucm_result`` formats the result and queues it in an ``OUT_DEPTH``-entry
   buffer. ``res_tvalid`` and ``res_tdata`` are flops at the east pins, and
   ``res_tready`` drives their load enable and the buffer's read pointer
   through one level of logic. A request is accepted only when the buffer
   has room for it and every request ahead of it.

Domain probe
~~~~~~~~~~~~

===== =============================== ================================= ==============
cycle from                            to                                where
===== =============================== ================================= ==============
1     requester's request register    tile request register             crossbar
2     tile request register           SRAM address, enable, write data  tile
3     SRAM read data (218 ps)         tile response register, after     tile
                                      the signature compare
4     tile response register          requester's result register       crossbar back
===== =============================== ================================= ==============

A granted probe loads its requester's request register with the row, the
signature and a one-hot bank select. The tile takes its request from the one
requester that selects it. The response (hit, slot, category and flags, 22
bits) returns to every requester, and each takes the one from the bank it
selected three cycles earlier.

A requester that sees its queue head equal to its last probe (signature and
bucket), with the result of that probe back and no table write since, takes
the last result again without a bank cycle. Without this, a client that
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

Every write is the second of a read and a write of the same row, with no
other engine grant between them, so the row register always holds the row
being written.

**Insert or update.** The engine first drains the stash (below). It reads
both buckets and compares the stash. A key that is present is rewritten in
place with its new category and flags (updated). Otherwise the first free
slot of bucket 0, then of bucket 1, takes it (inserted). Otherwise it plans a
kick-out path with reads alone: the victim in bucket 0 (slot ``i mod 2`` at
step ``i``) is to move to its other bucket; if that is full, the victim there
is to move on, and so on. The path ends at a free slot, or in the stash when
it reaches ``KICK_LIMIT`` moves or would visit a row twice. A path that ends
in a full stash is refused with nothing changed. The moves are then made from
the far end backwards: the last victim is written to its free slot or the
stash, and each earlier victim over the slot just vacated, and last the new
key. Dependent writes are at least ``MOVE_GAP`` cycles apart, and from the
first write of a move until ``MOVE_GAP`` cycles after its last, the entry
being moved is the engine's entry in flight.

**Delete.** The engine reads both buckets and compares the stash, clears the
slot or stash entry (deleted) or reports not found, and then drains the
stash.

**Read row.** The engine reads the row in ``BUCKET`` of the table named and
returns its 128 bits.

**Stash drain.** Each stash entry keeps its bucket 0. In index order, the
engine reads both buckets of each stashed entry. If one has a free slot, the
entry is written there and its stash entry is cleared ``MOVE_GAP`` cycles
later.

``LOOKUP_SPAN`` is shorter than ``MOVE_GAP``, so no lookup can see one
write of a dependent pair and miss the other. Every key that is present
before and after a command is found by every lookup during it. For the key
that the command changes, a lookup gets either the old or the new state.

**Table clear.** After ``rst_n`` the engine writes zeros to all 256 rows of
all twenty banks, every bank in parallel, in 256 cycles. Until it finishes,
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

**Both.** Both sides of the command handshake start from zero.

The command handshake is a request toggle on ``axil_clk`` and an
acknowledge toggle on ``clk``. Neither is reset alone by its own domain's
reset: the request toggle keeps its value through ``axil_rst_n`` alone, and
the acknowledge toggle is loaded from the request toggle on ``rst_n`` alone,
so no reset makes an edge or loses one. Both clear when both resets are
asserted.

Scan
----

Every flop but the synchronizers' is a scan flop. The top has sixteen chains,
which pass through the tiles' own chains, and each tile has one. No chain
mixes ``clk`` and ``axil_clk``, and none ends on a synchronizer. Clock gates
are ``ICGx1`` cells behind ``ucm_clock_gate``, with the test enable on
``scan_en``.
