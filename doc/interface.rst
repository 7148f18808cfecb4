Tevel-ucm interface
===================

Top-level ports
---------------

================== ====== ===== ========== ==========================================
port               dir    width clock      use
================== ====== ===== ========== ==========================================
``clk``            in     1                core clock, 1.0 GHz
``rst_n``          in     1                core reset, asynchronous, active low
``axil_clk``       in     1                register clock, 500 MHz, from ``clk``'s source
``axil_rst_n``     in     1                register reset, asynchronous, active low
``req_tvalid``     in     1     clk        request stream
``req_tready``     out    1     clk
``req_tdata``      in     256   clk
``req_tkeep``      in     32    clk
``req_tlast``      in     1     clk
``req_tuser``      in     16    clk        tag, taken from the first beat
``res_tvalid``     out    1     clk        result stream
``res_tready``     in     1     clk
``res_tdata``      out    64    clk
``s_axil_awvalid`` in     1     axil_clk   AXI4-Lite write address
``s_axil_awready`` out    1     axil_clk
``s_axil_awaddr``  in     12    axil_clk
``s_axil_awprot``  in     3     axil_clk   ignored
``s_axil_wvalid``  in     1     axil_clk   write data
``s_axil_wready``  out    1     axil_clk
``s_axil_wdata``   in     32    axil_clk
``s_axil_wstrb``   in     4     axil_clk
``s_axil_bvalid``  out    1     axil_clk   write response
``s_axil_bready``  in     1     axil_clk
``s_axil_bresp``   out    2     axil_clk
``s_axil_arvalid`` in     1     axil_clk   read address
``s_axil_arready`` out    1     axil_clk
``s_axil_araddr``  in     12    axil_clk
``s_axil_arprot``  in     3     axil_clk   ignored
``s_axil_rvalid``  out    1     axil_clk   read data
``s_axil_rready``  in     1     axil_clk
``s_axil_rdata``   out    32    axil_clk
``s_axil_rresp``   out    2     axil_clk
``scan_en``        in     1                scan shift enable, 0 in function
``scan_in``        in     16               chain inputs
``scan_out``       out    16               chain outputs
================== ====== ===== ========== ==========================================

Register map
------------

Addresses are byte addresses of 32-bit registers and must match exactly
(0x011 is not listed). ``wstrb`` must be all ones. A write with other
strobes, or to an address not listed, or to a read-only register, changes
nothing and answers SLVERR. A read of an address not listed answers SLVERR
with data 0. A read of COMMAND answers OKAY with data 0. Bits outside a
register's fields are ignored on a write and read as 0.

The register file raises ``awready`` and ``wready`` together in the cycle
after it sees ``awvalid`` and ``wvalid`` both high, and takes the write at
the next rising edge, where all four are high. It takes a read likewise,
raising ``arready`` in the cycle after it sees ``arvalid``. It holds one
write and one read at a time: the next is taken after the master has taken
the response. When a read and a write are taken in the same cycle, the read
returns the value from before the write. While ``axil_rst_n`` is asserted,
and for the two ``axil_clk`` cycles after it is released, ``awready``,
``wready`` and ``arready`` are low.

Flop outputs (``req_tready``, ``res_tvalid`` and ``res_tdata``, and the
AXI4-Lite readies and valids) take their reset values at the first rising
edge of their clock after the reset pin falls, and a result taken at that
edge has left. The request master keeps ``req_tvalid`` low while ``rst_n``
is asserted, as AXI4-Stream requires.

======= ========== ==== =====================================================
address name       kind fields
======= ========== ==== =====================================================
0x000   ID         RO   ``0x55434d31``
0x004   STATUS     RO   [0] busy, a command is in progress; [1] ready, the
                        core is out of reset and the tables are clear;
                        [4:2] stash entries in use, exact while not busy
0x008   COMMAND    WO   [1:0] operation: 0 insert or update, 1 delete,
                        2 read row; [2] table: 0 domain, 1 path
0x010   KEY_LO     RW   signature bits 31:0
0x014   KEY_HI     RW   [11:0] signature bits 43:32
0x018   BUCKET     RW   [11:0] bucket 0: domain bank [11:8] and row [7:0];
                        path bank [9:8] and row [7:0] (bits [11:10] are
                        ignored for the path table)
0x01c   DATA       RW   [15:0] category; [16] valid (forced to 1 on
                        insert); [17] paths; [18] exact; [19] spare
0x020   RESULT     RO   [3:0] outcome of the last command; [7:4] kick-outs
                        made; [8] the kick-out path ended in the stash (its
                        last victim went there)
0x024   DEFAULT    RW   [15:0] category of a good result of kind none
0x030   ROW0       RO   row read, bits 31:0
0x034   ROW1       RO   row read, bits 63:32
0x038   ROW2       RO   row read, bits 95:64
0x03c   ROW3       RO   row read, bits 127:96
======= ========== ==== =====================================================

RW and RO registers reset to 0 (ID and STATUS excepted).

======= ==========================================================
outcome meaning
======= ==========================================================
0       no command has finished since reset
1       inserted
2       updated in place
3       deleted
4       not found (delete)
5       refused: the kick-out path ended in a full stash
6       aborted by ``rst_n``
7       row read, in ROW0 to ROW3
======= ==========================================================

Commands
--------

A write to COMMAND is taken, and answered OKAY, only when STATUS shows ready
and not busy. The register file then copies KEY_LO, KEY_HI, BUCKET, DATA and
the operation into its command registers, sets busy before the write
response, and toggles the request to the engine. Writes to KEY_LO, KEY_HI,
BUCKET and DATA while busy are taken and act on the next command. A COMMAND
write while busy or not ready, or with operation 3, changes nothing and
answers SLVERR. Busy falls in the cycle in which the engine's result is
written to RESULT (and ROW0 to ROW3 for a read row). A refused or
aborted command reports 0 kick-outs and RESULT[8] 0. An insert or update of a key that is in the stash
rewrites the stash entry.

While ``rst_n`` alone is asserted STATUS shows not ready, and a command that
was taken before is ended and reported as aborted (outcome 6), so busy
falls. Ready returns when the table clear ends. When ``axil_rst_n`` alone is asserted during a
command, the command goes on, STATUS shows busy after the reset until it
ends, and its result is then written to RESULT (and the row to ROW0 to
ROW3). A command that ended before the reset leaves RESULT at 0. After both
resets RESULT is 0 and no command is in progress.

A write is taken only at its handshake, so a COMMAND write whose handshake
``axil_rst_n`` cuts off (``awready`` and ``wready`` high, the valids dropped
with the reset) starts no command. Releases 1.0 to 2.0 carry such a write
out after the reset, with the key registers as they were before it.

Default category
----------------

Release 1.1 adds ``DEFAULT``, as an ECO on the layout of release 1.0. A
good request (error 0) whose lookup ends with kind none returns the
category in ``DEFAULT`` in ``res_tdata[31:16]``. Its kind stays none and
every other field is as before. Results with an error keep category 0, and
domain and path hits are unchanged. With ``DEFAULT`` at its reset value of 0
every result is that of release 1.0, bit for bit.

The result stage reads ``DEFAULT`` as a result moves into the output
register. A result held there by ``res_tready`` low keeps the value it was
loaded with. A write to ``DEFAULT`` therefore splits the results as below.
``E`` is the rising edge of ``axil_clk`` at which the write is taken
(``awvalid``, ``awready``, ``wvalid`` and ``wready`` all high), and ``B``
the rising edge of ``axil_clk`` at which its response is taken (``bvalid``
and ``bready`` high). Both are rising edges of ``clk`` too, and cycles are
counted in ``clk``, so ``B`` is ``E + 2`` when the master holds ``bready``
high.

=============================================== ===========================
result                                          category of kind none
=============================================== ===========================
left (``res_tvalid`` and ``res_tready`` high)   old value
at or before ``E + 1``
request's first beat taken at ``B + 1`` or      new value
later (N = 1 ``clk`` cycle)
every other result                              old or new value
=============================================== ===========================

Every result carries one of the two values. The rule for later requests
counts from ``B`` so that software can apply it. The hardware is tighter,
since a request spends many cycles in the pipeline before its result reaches
the output register, but only the table is promised.

**axil_rst_n alone.** The master must keep ``awvalid``, ``wvalid`` and
``arvalid`` low while ``axil_rst_n`` is asserted, as AXI4-Lite requires.
``DEFAULT`` returns to 0 by the fourth rising edge of ``axil_clk`` after
``axil_rst_n`` falls at the pin, since the reset passes a two-stage
synchronizer first. The request and result streams go on. Results that left
before ``axil_rst_n`` fell carry the old value, every request whose first
beat is taken 8 or more ``clk`` cycles after it fell carries 0 until
``DEFAULT`` is written again, and the results between carry either. A read
of ``DEFAULT`` in the first cycle after ``axil_rst_n`` is released is taken
once ``arready`` rises, two ``axil_clk`` cycles later, and answers OKAY
with 0. A request in that first cycle is taken as usual, and a result of
kind none carries 0 unless ``DEFAULT`` is written meanwhile, in which case
the table above applies to that write.

**rst_n alone.** ``DEFAULT`` keeps its value, as the whole register file
does, and the results in flight are dropped. The tables are cleared, so
after the clear every good request has kind none and carries ``DEFAULT``.
A request shown in the first cycle after ``rst_n`` is released waits for
``req_tready``, which rises when the clear ends, and its result carries the
value that ``DEFAULT`` holds then. Writes to ``DEFAULT`` are taken during
the clear, and the table above applies to them. A read of ``DEFAULT`` in
the first cycle after ``rst_n`` is released answers OKAY with its value.

**Crossing.** The sixteen ``DEFAULT`` flops are on ``axil_clk`` in the
register file, and the category select ahead of the result output register
reads them directly. There is no copy register on ``clk`` and no
synchronizer. The path is timed as a single-cycle path of ``clk``, like the
command registers, because ``axil_clk`` is divided from the source of
``clk`` and its rising edges fall on rising edges of ``clk``.
