Enschede-MF specification
=========================

Enschede-MF is the LZ match finder of one compression engine in a storage
controller. It compares each block of input bytes against the 4 KB of history
that precedes it and emits one match record for every block. It is built in
ASAP7 for a 943 ps core clock and is signed off as two levels: the tile
``mf_tile``, hardened once and placed eight times, and the top ``enschede_mf``,
which holds the tiles, four SRAMs and the top's own logic.

Parameters
----------

All sizes follow from ``TILE_BYTES`` (T), a localparam of package ``mf_pkg``.
The tile is instantiated without parameter overrides.

============================  ==========  ===============================
name                          value       derivation
============================  ==========  ===============================
``TILE_BYTES`` (T)            16          input bytes held by one tile
``TILES``                     8           blocks in a pass
``PASS_BYTES``                128         8T
``CHUNK_BYTES``               32          window bytes compared a cycle
``WINDOW_BYTES``              4096        history window
``WINDOW_CHUNKS``             128         chunk slots, one pass cycle each
``PASS_CHUNKS``               4           T/4 chunks appended by a pass
``RUN_BITS``                  6           run values up to 2T
``EDGE_BITS``                 5           exit and lead values up to T
============================  ==========  ===============================

T must be a multiple of 4 between 12 and 20. Throughput is T/16 bytes a cycle.

Stream and passes
-----------------

Input bytes arrive on ``in_tdata`` eight to a beat, byte lane k (bits
``8k+7:8k``) before lane k+1. A stream is the sequence of beats up to and
including the beat with ``in_tlast``. Every beat without ``in_tlast`` carries
eight valid bytes and its ``in_tkeep`` is ignored. On the last beat the valid
bytes are lanes 0 to n-1, where n is the number of consecutive ones in
``in_tkeep`` counted from lane 0 (0 to 8). The first beat after reset, after
MBIST, or after a beat with ``in_tlast`` starts a new stream.

Stream byte i belongs to pass p = i div 8T, row R = i mod 8T, block
b = R div T. A pass starts when its 8T bytes are staged, or when its stream
ends with at least one of its bytes staged. Bytes after the end of the stream
are invalid.

The window of pass p is stream bytes 8Tp-4096 to 8Tp-1, column w = 0 to 4095
oldest first. A window byte before the start of the stream is invalid. Because
4096 and 8T are multiples of 32, a chunk (columns 32c to 32c+31) is either
wholly valid or wholly invalid. The window is emptied at the start of every
stream and after MBIST.

Matches and records
-------------------

A match of block b is a start row R in block b, a window column w and a length
L >= 1 such that ``X[R+i] == W[w+i]`` for every i < L, where every ``X[R+i]``
is a valid input byte, every ``W[w+i]`` is a valid window byte with
w+i <= 4095, and R+i lies in block b or block b+1 (block 7 stops at row 8T-1).
L is therefore at most 2T. Its distance is ``d = 4096 + R - w`` (1 to 4095+8T)
and its offset is R - Tb.

The record of block b carries its longest match. Equal lengths are resolved
by the smaller distance, then the smaller offset. When the longest length is
below the pass's ``MIN_LEN``, or the pass ran with ``ENABLE`` at 0, the record
carries length 0, distance 0 and offset 0.

Every block that holds at least one valid byte gets exactly one record, in
block order, and passes keep their order. Note that one diagonal can count in
the records of two blocks: a run that crosses the edge from block b into b+1
counts whole for block b and from the edge onward for block b+1.

A match is never longer than 2T. Each block reports its own longest match, so
the records of a longer repeat need not share a distance.

Record format
-------------

==========  =========  =============================================
bits        field      meaning
==========  =========  =============================================
5:0         length     0 or ``MIN_LEN`` to 2T
18:6        distance   0, or 1 to 4095+8T
23:19       offset     start row within the block, 0 to T-1
26:24       block      block index b
27          end        last record of the stream
28          marker     stream end marker, carries no match
31:29       zero
==========  =========  =============================================

``rec_tlast`` is asserted exactly with records whose end bit is set.

Stream end
----------

The last record of a stream has the end bit and ``rec_tlast``. It is the
record of the last block with a valid byte in the stream's last pass.

A marker record (marker 1, end 1, block 0, other fields 0) is sent when the
beat with ``in_tlast`` holds no valid byte and the stream's valid byte count is
a multiple of 8T, including 0. It follows the records of the stream's last
full pass. This holds whatever the timing of the empty beat, so the number of
records depends only on the stream's bytes. An empty last beat after a partial
pass adds bytes to nothing and ends that pass, whose last record carries the
end bit.

The next pass after a marker starts five cycles later than it would after a
stream that ends on a valid byte. Where passes follow each other without a
wait, its first record then comes 133 cycles after that of the pass before the
marker instead of 128.

Configuration sampling
----------------------

Every pass carries a tag with ``MIN_LEN`` and ``ENABLE`` as sampled in the
cycle in which the pass starts, and its end-of-stream flag. The record stage
applies the tag, so a register written while a pass is under way changes only
passes that start later.

Pass schedule and window
------------------------

A pass reads the 128 chunk slots base, base+1, ..., base+127 (mod 128) on 128
consecutive cycles, oldest first, and the next pass may start in the cycle
after the last read. Slot s lives in bank s mod 2 at word s div 2, so the two
window banks alternate and the bank not read in a cycle is free. The T/4 chunks
of the pass are written into slots base to base+T/4-1 in free cycles of their
banks, each after the pass has read that slot, and base then advances by T/4.
A slot that has not been written in the current stream is broadcast as invalid.

The staging SRAM is single ported. It holds 256 div T pass slots (16 at T=16,
12 at T=20), and every pass, short or full, and every marker takes one slot. It
serves, in this order of priority, window-write reads, block-load reads and
input writes.
``in_tready`` is low in a cycle in which the staging port is taken or the
staging SRAM is full.

A pass starts only when its bytes are staged and loaded into the tiles' next
block registers. A pass or a marker starts only when the entries in use plus
the records still in flight are at most 247. A started pass never stalls.

Pipeline and latency
--------------------

Cycle 0 is the cycle in which the bank registers the address of chunk 127.

=====  ====================================================================
cycle  stage
=====  ====================================================================
0      window bank read
1      bank select and broadcast into the tile input registers
2      compare, run values and diagonal carry into the run register
3      lead completion (leads of chunk c leave with chunk c+1, exits delayed
       to match), max tree first half
4      max tree second half, merge add and first two compare levels
5      last three merge compare levels
6      best per block
7      record of block 0 at the port (``rec_tvalid``)
14     record of block 7 at the port
=====  ====================================================================

From the cycle in which the last window chunk of a pass is read to the cycle
in which its eighth record (or the last record of a pass with fewer blocks)
is valid at ``rec_tdata`` takes at most 14 cycles
while ``rec_tready`` is high and the record FIFO is empty. An RTL assertion
checks this bound.

The latency seen at the ports counts from the cycle in which a pass's last
beat is taken to the cycle in which its first record is valid at ``rec_tdata``.
For a pass that starts from idle (no other pass, marker or record staged, in
flight or in the record FIFO when its last beat is taken) it is exactly the
figure below while ``rec_tready`` is high.

=====  ======
T      cycles
=====  ======
12     157
16     157
20     165
=====  ======

Tile function
-------------

In one cycle a tile compares its T block bytes (rows r = 0 to T-1) with the 32
bytes of chunk c (columns j = 0 to 31). Cell (r, j) is window column w = 32c+j.
Its match bit is set when the block byte is valid, the chunk is valid and the
bytes are equal. Its run value is the number of consecutive set match bits
ending at the cell along its diagonal, counted from row 0 at most: the diagonal
of (r, j) continues from (r-1, j-1), and from (r-1, 31) of the previous chunk
when j = 0. The run values of column 31 are registered as the diagonal carry
for the next cycle. The carry is zero for chunk 0 of a pass.

The lead of column j' of chunk c is the number of consecutive set match bits
from cell (0, j') along its diagonal, at most T. Where the diagonal leaves
chunk c it continues in chunk c+1, which is compared in the next cycle, so all
32 leads of chunk c leave the tile one cycle after chunk c is compared. After
chunk 127 the continuation is zero. The exit value paired with lead j' is the
run value of cell (T-1, j'-1) of chunk c, or of (T-1, 31) of chunk c-1 for
j' = 0 (zero for chunk 0).

The tile's best of chunk c is the cell with the largest run value, then the
smallest diagonal index r-j+31, then the smallest start row r-v+1. The top
forms the distance ``4096 + Tb - 32c + (r - j)`` and the offset r-v+1.

Run merge
---------

For each boundary between block b and b+1 and each column j', the merge adds
the exit of block b to the lead of block b+1 when the exit is not zero. The
candidate has length exit+lead, offset T-exit and distance
``4096 + T(b+1) - 32c - j'``. The best per block takes the tile's best of each
chunk and the merged candidates over the whole pass, with the order of
preference given under Matches and records.

Clocks
------

=============  ================  ==========================  ==================
clock          port              period                      relation
=============  ================  ==========================  ==================
``clk``        ``clk``           943 ps (func, mbist)        core
``lite_clk``   ``s_axil_aclk``   1886 ps                     clk divided by 2,
                                                             rising edges on
                                                             rising edges of clk
``tck``        ``tck``           20 ns                       asynchronous
=============  ================  ==========================  ==================

Paths between ``clk`` and ``lite_clk`` are timed. Every path between ``tck``
and the core domains passes through a two-flop synchronizer or a handshake.

Resets
------

``rst_n`` and ``s_axil_aresetn`` are each sampled by a three-flop synchronizer
in their own domain with synchronous assertion and release. The second flop
closes the domain's ports (``in_tready``, ``rec_tvalid``; ``s_axil_awready``,
``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid``, ``s_axil_rvalid``)
and the third resets the logic, so the ports close one edge before the logic
enters reset and open in the cycle in which it leaves. ``trst_n`` resets the
TAP asynchronously.

==================  =========================================================
reset               effect when asserted alone
==================  =========================================================
``rst_n``           Drops the open stream, staged bytes, passes in flight and
                    the record FIFO, and empties the window. An MBIST run or
                    request under way is dropped and the MBIST status clears.
                    PASSES and RECORDS return to 0. CTRL, MIN_LEN and the TAP
                    keep their state. The next accepted beat starts a new
                    stream.
``s_axil_aresetn``  Returns CTRL and MIN_LEN to their reset values and drops
                    an AXI4-Lite transfer in progress. PASSES, RECORDS and
                    STATUS, the MBIST bits included, keep their values.
                    Passes under way keep their tags, and passes that start
                    later sample the reset values.
``trst_n``          Puts the TAP into Test-Logic-Reset with IDCODE selected.
                    An MBIST run under way completes. A request becomes
                    pending (STATUS bit 8) about two ``clk`` cycles after the
                    TCK edge that makes it. A pending request is kept and
                    runs once the engine is idle. The outcome for a request
                    that is not yet pending is free.
==================  =========================================================

Modes
-----

=========  =====================================  =========================
mode       case analysis                          clocks
=========  =====================================  =========================
func       ``test_mode`` 0, ``scan_en`` 0          all at full speed
shift      ``test_mode`` 1, ``scan_en`` 1          clk and lite_clk 5 ns
mbist      ``test_mode`` 0, ``scan_en`` 0          as func
=========  =====================================  =========================

Every clock gate (``mf_clock_gate``) is forced open by ``test_mode``. The SRAM
wrappers' BIST select is decoded from the MBIST state, so no case analysis
holds it, and the mbist mode times the functional and the BIST paths into the
SRAMs together.

MBIST
-----

MBIST_CTRL (TAP) requests a run. The request is held until the engine is idle:
no open stream (no beat accepted since the last ``in_tlast``, reset or MBIST),
staging SRAM and record FIFO empty, and no pass or record in flight.
``in_tready`` is low from the cycle the request is taken, before the SRAM
multiplexers switch. The run applies March C- (up w0; up r0 w1; up r1 w0;
down r0 w1; down r1 w0; up r0) at core speed to all four SRAMs, then empties
the window and clears the staging and FIFO pointers. Status reports running,
done, fail and a fail bit for each SRAM (window bank 0, window bank 1, staging,
record FIFO), readable through the TAP and the STATUS register. A request made
while another is pending or running is ignored. While a request is pending,
``in_tready`` is low outside an open stream, so that a new stream waits for the
run and cannot hold it off.

Power-virus workload
--------------------

The virus run of the testbench (``+test=virus``) gives the activity for
sign-off power and IR drop. Its stream alternates groups of 32 bytes of 0x00
and 0xFF, so each tile holds a block of one value while the window chunks
alternate between the two. Over the window that the run prints
(``FIGURE virus_from_ns`` to ``FIGURE virus_to_ns``) the shares below are
counted between consecutive cycles.

============================  ===========================================  ========
share                         signals at T = 16                            required
============================  ===========================================  ========
match bits that toggle        ``match`` of each tile, 4,096 bits           100%
run counters that change      ``value_q`` of ``mf_tile_runs``, 4,096       100%
                              counters of 1 to 5 bits
run counter bits that toggle  the same counters, 13,824 bits               reported
============================  ===========================================  ========

The requirement binds the share of run counters whose value changes and not
the share of their bits, because a run counter is zero whenever its match bit
is clear, so with the match bit toggling it alternates between zero and its
run, which sets all of its bits only where the run is all ones. The check
``make virus-toggle`` measures the three shares from a dump of these signals.
The sustained workload (``+test=workload``) is measured over its own window in
the same way and must fail.

RTL freeze
----------

The RTL is frozen at commit 72463bd with ``TILE_BYTES`` = 16. At that commit
synthesis gives 25,011 cells for the tile and 33,267 of the top's own, 233,355
in all. The tile's core is sized for 52% utilization at the floorplan, where
the synthesized netlist with its scan flops fills 52.1% of it. That gives a
tile of 93.581 x 74.584 um and a top outline of 432.54 x 216.27 um (93,545 um2,
2:1). Repair and the clock tree add cells after the floorplan, so the placed
and routed tile reads more (54.1% and 56.4% in run tile-route-2), and the 52%
is held at the floorplan only. A later change to the RTL needs a reason from a
report, a review or a failing test.

The changes below were made after the freeze for findings of run top-route-1,
and run top-route-2 was built with all of them (RTL of commit fc466ec). Each
keeps the behaviour at the ports cycle for cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - module
     - change
     - reason (run top-route-1)
   * - ``mf_result``
     - Forms the record count, ``result_room`` and ``result_idle`` for both
       outcomes of the record handshake from registered state. ``rec_tready``
       with ``rec_tvalid`` only selects between them in front of each
       register, and the port cycles are unchanged.
     - slack: setup at SS from ``rec_tready`` (425 ps budget) through ten
       logic levels into ``result_room``, ``result_idle`` and
       ``outstanding``
   * - ``mf_record_fifo``
     - Forms the output queue's count, loads and data in the same way for a
       kept and a popped head.
     - as above, for the same port
   * - ``mf_merge``, ``mf_window``, ``mf_pass_control``, ``mf_result``
     - The register arrays of the merge groups, the bank address, the slot
       counts and the chunk index pipe are packed, so that synthesis keeps
       their register names.
     - rtl: the unpacked arrays became memories in synthesis and came back
       under other names, so 271 registers were compared with the wrong bits

The changes below were made for release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - module
     - change
     - reason
   * - ``mf_tap``
     - The instruction register and the MBIST request update on the falling
       edge of TCK in Update-IR, Update-DR and Test-Logic-Reset, as IEEE
       1149.1 gives. The request is a level that stands until the next
       falling edge.
     - bench: with TCK stopped at 0 after Update-DR, no run started until TCK
       rose again
   * - ``mf_mbist``
     - ``rst_n`` loads the request's level into the edge detector, so only a
       request that rises after the reset makes a run.
     - bench: a request still standing on the TCK side made a new run after
       every ``rst_n``
   * - ``mf_word_sync``, ``enschede_mf``
     - The MBIST status and busy word crosses into ``tck`` by a request and
       acknowledge handshake (``u_mbist_status_sync``). The word is copied in
       ``clk`` and taken in ``tck`` only once the acknowledge has passed its
       synchronizer, so MBIST_STATUS always shows a value that STATUS held,
       a few TCK periods late. It replaces a register of the status in
       ``clk`` and two-flop synchronizers for each bit.
     - crossings: bits that change on one edge could be captured from two
       different values
   * - ``mf_result``
     - The latency assertion counts only while the record port is open.
     - bench: the assertion fired on a legal ``rst_n`` in the cycle in which
       a pass's last record was due

In release 1.3 the wrapper ``mf_revision`` replaces the two synthesized
version constants, ``ID[15:8]`` and bits 31:28 of the IDCODE, with one pair of
tie cells a bit, and keeps their values, so neither the function nor the
testbench changes. The reason is that a fix after tapeout must be possible in
metal alone and must be told apart by software (plan, Revision).
