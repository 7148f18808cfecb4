Module interfaces
=================

These are the signals between the RTL units of tevel-ucm. Every module is in
``rtl/``, one to a file, named as the module. All of them run on ``clk``
unless the table says otherwise, and take a synchronous, active-high core
reset ``core_rst`` from ``ucm_control``. ``LANES`` and the hash functions are
in ``ucm_pkg``.

Hierarchy
---------

::

    tevel_ucm
      ucm_req_in          west capture and beat assembly
      ucm_normalizer
      ucm_lanes           LANES x ucm_lane, ucm_path_lanes, pass sequencing
      ucm_probe_xbar      2*LANES x ucm_requester, 16 x ucm_arbiter, both crossbar directions
      ucm_resolve
      ucm_path_probe
      ucm_result          formatter, result buffer, east flops
      ucm_control         ucm_axil_regs, ucm_insert_engine, 4 x ucm_sync
      ucm_bank x 20       u_bank_d0 .. u_bank_d15, u_bank_p0 .. u_bank_p3
        ucm_sram
        ucm_clock_gate

ucm_pkg
-------

``LANES`` (6), ``IV_D``, ``IV_P``, ``K1``, ``K2``, and the functions
``hash_round(s[63:0], c[127:0])``, ``hash_finish_1(s)`` and
``hash_finish_2(t)`` (the two rounds of ``finish``, so that each can take a
cycle), ``alt12(sig[43:0])`` and ``alt8(sig[43:0])``, exactly as the
specification's hash section defines them. ``PASSES`` is the most passes a
request can take, ``ceil(MAX_LABELS / LANES)`` with ``MAX_LABELS`` = 32, and
``PASS_BITS`` the width of a pass number, ``ceil(log2(PASSES))``. At
``LANES`` = 6 they are 6 and 3.

ucm_req_in to ucm_normalizer
----------------------------

A valid/ready hand-over of one assembled request. The ``raw_*`` data come
straight from the assembly register of ``ucm_req_in``.

==================== ===== ===================================================
signal               width meaning
==================== ===== ===================================================
raw_valid, raw_ready 1     hand-over
raw_host             512   hostname bytes as received, byte i in [8i+7:8i]
raw_host_keep        64    their keep bits, 0 for beats that never came
raw_path             512   path bytes as received
raw_path_keep        64
raw_tag              16    ``req_tuser`` of beat 0
raw_frame_err        1
==================== ===== ===================================================

``raw_ready`` depends on registers of ``ucm_normalizer`` alone, and once it
is high it stays high until a request is taken. ``ucm_req_in`` counts on this
to let the beats of the next request in while a finished one waits.

``ucm_req_in`` also takes ``accept_ok`` (1: ``ucm_result`` has room for one
more request, and ``ucm_control`` reports the core ready). A request is
counted when the normalizer takes it, not at its first beat, which keeps the
result buffer's count short by the four cycles of assembly:

============== ====================================================================
signal         timing
============== ====================================================================
req_accepted   one-cycle pulse from a flop, in the cycle after the ``raw_valid`` and
               ``raw_ready`` hand-over, once for each request
accept_ok      must count a ``req_accepted`` pulse from the next cycle on, as a flop
               loaded with the count that includes the pulse does. ``ucm_req_in``
               registers it and hands nothing over in the two cycles after a pulse.
============== ====================================================================

``req_tready`` is low while the registered ``accept_ok`` is low. In a stream of
four-beat requests, ``req_accepted`` comes six cycles after a request's first
beat is taken at the pins.

ucm_normalizer to ucm_lanes
---------------------------

The lanes read the ``norm_*`` signals in place during every pass of the
request, so the hand-over ends the request's use of them rather than starting
it. ``norm_ready`` comes from a flop of ``ucm_lanes`` and is high in the last
fetch cycle of the request's last pass. The normalizer keeps ``norm_*`` stable
while ``norm_valid`` is high and ``norm_ready`` is low, and gives the next
request in the cycle after the hand-over. ``norm_valid`` rises three cycles
after the ``raw_valid`` and ``raw_ready`` hand-over when nothing is waiting
ahead.

====================== ========= ===============================================
signal                 width     meaning
====================== ========= ===============================================
norm_valid, norm_ready 1         hand-over, at the end of the request's passes
norm_name              512       hostname, lowercased, right-aligned, zero left
norm_dots              64 x 6    per byte, the dots at or right of it (0 to 32),
                                 so the zero bytes left of the name have them all
norm_labels            6         labels, 0 on an error
norm_error             4         error code
norm_tag               16
norm_path              512       path, left-aligned, cut at ``?`` or ``#``, zero
                                 after its end
norm_prefix_len        4 x 7     entry d-1: length in bytes of the prefix of
                                 depth d, 0 where d is over ``norm_segments``
norm_segments          3         prefixes present, 0 to 4, 0 on an error
====================== ========= ===============================================

ucm_lanes to ucm_probe_xbar and ucm_resolve
-------------------------------------------

One pass is handed over in one cycle, ``pass_valid``. A pass starts as soon
as the normalizer has a request and the lanes' finish units will be free for
it, and its keys then wait in the finish units until ``pass_room`` lets them
go. ``pass_valid`` is high only when ``pass_room`` was high in the cycle
before and ``pass_valid`` was low then. The consumers' room must fall only
through ``pass_valid`` itself, so ``pass_room`` is still high in the cycle of
``pass_valid``. Passes leave in order, one request's passes in consecutive
slots while ``pass_room`` stays high, and at most one pass every four cycles.
A pass that is not held back gives ``pass_valid`` seven cycles after it
starts, nine cycles after ``req_accepted`` for a request of one pass.
Requests with an error or no labels take one pass with no lane active.

================== ========= ===============================================
signal             width     meaning
================== ========= ===============================================
pass_valid         1         a pass's keys are handed over, one cycle
pass_room          1         in: the consumers can take one more pass
pass_active        LANES     lane k has a suffix this pass
pass_sig           LANES x44 signature of lane k's suffix
pass_bucket0       LANES x12 bucket 0 (bank, row)
pass_bucket1       LANES x12 bucket 1
pass_index         PASS_BITS pass number p, so lane k holds m = LANES*p+k+1
pass_last          1         last pass of the request
req_tag            16        these five are the request's, with every pass
req_error          4
req_labels         6
req_segments       3
req_path_state     4 x 64    entry d-1: state p of the prefix of depth d
                             before the finish
================== ========= ===============================================

All of these come from flops, except ``pass_valid`` (two gate levels) and
``pass_bucket1``, which is ``pass_bucket0`` XOR ``alt12(pass_sig)`` (about
six gate levels).

ucm_probe_xbar to ucm_resolve
-----------------------------

Each requester returns its results in the order its probes were queued.
Requester ``2k`` probes lane k's bucket 0, ``2k+1`` its bucket 1. An inactive
lane queues no probe and returns nothing. ``ucm_resolve`` keeps a record for
each pass that has not finished, at most four, indexed by the pass number
modulo four, and counts each record's results against its ``pass_active``.
The crossbar tags every probe with that index and arbitrates by it, so
``ucm_resolve`` also tells it which records are in use. ``pass_room`` is
``resolve_room`` and a free queue entry in every requester.

=================== ===== ===== ===============================================
signal              dir   width meaning
=================== ===== ===== ===============================================
probe_done[r]       out   1     a result of requester r, one cycle
probe_hit[r]        out   1     with it: hit
probe_category[r]   out   16    category of the hit
probe_flags[r]      out   4     flags of the hit (entry bits 63 to 60)
probe_pass[r]       out   2     record index of the probe's pass
resolve_room        in    1     ``ucm_resolve`` can take one more pass
pass_head           in    2     record index of the oldest pass not finished
pass_tail           in    2     record index that the next pass will take
=================== ===== ===== ===============================================

Directions are those of ``ucm_probe_xbar``. ``pass_head`` and ``pass_tail``
come from flops, and ``resolve_room`` falls only through ``pass_valid``.

Tiles
-----

``ucm_bank`` has the same ports in all twenty places.

=============== ===== ===== =================================================
port            dir   width meaning
=============== ===== ===== =================================================
clk             in    1
rst_n           in    1     synchronous, active low (``~core_rst``)
scan_en         in    1
scan_in         in    1
scan_out        out   1
req_valid       in    1     a request this cycle
req_op          in    2     0 probe, 1 read, 2 write, 3 clear row
req_row         in    8
req_sig         in    44    compared with both slots (probe, read)
req_slot        in    1     read: the slot whose entry returns; write: the
                            slot replaced
wr_entry        in    64    write: the new entry (all zero to delete)
resp_valid      out   1     probe or read response, cycle 3
resp_hit        out   1
resp_slot       out   1
resp_category   out   16
resp_flags      out   4
rb_valid        out   1     read-back, cycle 3, all zero unless a read
rb_hit          out   1
rb_hit_slot     out   1
rb_used         out   2     valid flags of slots 1 and 0
rb_entry        out   64    entry of req_slot
=============== ===== ===== =================================================

The tile registers every input at its ports (cycle 1 ends there), drives
the SRAM from those registers (cycle 2), and registers the compare and the
read-back (cycle 3). A read also loads the row register, and a write writes
the row register with ``req_slot`` replaced by ``wr_entry``. A clear writes
zeros.

A request at the ports in cycle k is answered in cycle k+3 when ``rst_n`` is
high in cycles k and k+1. Otherwise, and in every cycle without a response,
each ``resp_*`` and ``rb_*`` output is zero. A write or clear changes the row,
and a read loads the row register, only when ``rst_n`` is high in its own
cycle. When both slots hit, slot 0 wins and ``resp_slot`` and ``rb_hit_slot``
give it.

Engine and arbiters
-------------------

The engine drives one request at a time on ``eng_req`` (20 bits, one per
bank, every bit during the table clear) with ``eng_op``, ``eng_row``,
``eng_sig``, ``eng_slot`` and ``eng_entry``, and holds them until the cycle
after ``eng_grant`` shows its bank. The tile takes the engine's fields in
the cycle after the grant, as it takes a requester's. ``eng_entry`` goes to
every tile's ``wr_entry``. The twenty tiles' read-back outputs are ORed into
``tile_rb_*`` for the engine. A domain bank's arbiter grants the engine a
cycle that no probe wants, or any cycle after 16 cycles of waiting. A path
bank grants it in every cycle that no path probe takes. The path probes of a
request take cycles 0 and 2 of a four-cycle slot, so cycles 1 and 3 are
always the engine's, and between slots every cycle is.

During the table clear ``eng_op`` is 3 and each bank's ``eng_req`` bit
falls once that bank is granted, until every bank has been granted for the
row. All bits then rise again for the next row, while ``eng_row`` keeps the
old row through the cycle after that last grant and then steps, so the
fields in the cycle after any grant are those of the row that the grant
clears. The engine drops ``eng_req`` in the cycle after a grant.
It waits for ``tile_rb_valid`` rather than counting cycles, so the top may
register the ORed read-back.

Engine to lookups
-----------------

================== ========= ===============================================
signal             width     meaning
================== ========= ===============================================
stash_valid        4
stash_path         4         the entry belongs to the path table
stash_entry        4 x 64
stash_bucket       4 x 12    the bucket where its kick-out path ended
flight_valid       1         the entry in flight
flight_path        1
flight_entry       64
flight_bucket      12        the bucket it is written to, or its stash bucket
core_ready         1         out of reset and the tables are clear
================== ========= ===============================================

A stash entry's bucket is one of its own two buckets, and the drain tries
it first. A stash or in-flight entry hits a domain key when it is a domain
entry, its valid flag is set and its signature is equal. It hits a path key
when it is a path entry of the same path bank (bucket bits 9 and 8), with its
valid flag set and an equal signature.
