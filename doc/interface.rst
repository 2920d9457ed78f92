Enschede-MF interface
=====================

Enschede-MF takes input bytes on an AXI4-Stream slave, returns one 32-bit
match record a block on an AXI4-Stream master, and is configured over an
AXI4-Lite slave. A JTAG port starts memory BIST and reads its status. Record
fields, stream rules and timing of passes are given in the specification.

Top ports
---------

==================  =====  =====  ===========  ==================================
port                dir    width  clock        function
==================  =====  =====  ===========  ==================================
``clk``             in     1                   core clock, 943 ps
``rst_n``           in     1      async        core reset, low active
``in_tdata``        in     64     clk          input bytes, lane 0 first
``in_tkeep``        in     8      clk          valid lanes, read on the last beat
``in_tlast``        in     1      clk          last beat of a stream
``in_tvalid``       in     1      clk          beat offered
``in_tready``       out    1      clk          beat taken when both are high
``rec_tdata``       out    32     clk          match record
``rec_tlast``       out    1      clk          last record of a stream
``rec_tvalid``      out    1      clk          record offered
``rec_tready``      in     1      clk          record taken when both are high
``s_axil_aclk``     in     1                   lite_clk, clk divided by 2
``s_axil_aresetn``  in     1      async        AXI4-Lite reset, low active
``s_axil_awaddr``   in     12     lite_clk     write address
``s_axil_awvalid``  in     1      lite_clk
``s_axil_awready``  out    1      lite_clk
``s_axil_wdata``    in     32     lite_clk
``s_axil_wstrb``    in     4      lite_clk
``s_axil_wvalid``   in     1      lite_clk
``s_axil_wready``   out    1      lite_clk
``s_axil_bresp``    out    2      lite_clk
``s_axil_bvalid``   out    1      lite_clk
``s_axil_bready``   in     1      lite_clk
``s_axil_araddr``   in     12     lite_clk     read address
``s_axil_arvalid``  in     1      lite_clk
``s_axil_arready``  out    1      lite_clk
``s_axil_rdata``    out    32     lite_clk
``s_axil_rresp``    out    2      lite_clk
``s_axil_rvalid``   out    1      lite_clk
``s_axil_rready``   in     1      lite_clk
``tck``             in     1                   JTAG clock, 20 ns
``trst_n``          in     1      async        TAP reset, low active
``tms``             in     1      tck
``tdi``             in     1      tck
``tdo``             out    1      tck          changes on the falling edge of tck
``tdo_en``          out    1      tck          high in Shift-IR and Shift-DR
``test_mode``       in     1      static       1 in scan shift and capture
``scan_en``         in     1      clk          scan shift enable
``scan_in``         in     36     clk          chains 4t to 4t+3 in tile t, 32 to 34
                                               in the top on clk, 35 on lite_clk
``scan_out``        out    36     clk          as scan_in
==================  =====  =====  ===========  ==================================

Address and data widths of AXI4-Lite are 12 and 32 bits. AWPROT and ARPROT are
not present.

Port timing
-----------

A budget counts from the mean arrival of the port's clock at the block's port
registers. An input must be settled by its budget after that edge. The
receiver of an output keeps its budget, so the block settles the output by the
period less the budget. Every minimum budget is 0 ps. Inputs are timed as
driven by ``BUFx2_ASAP7_75t_R`` and outputs as loaded by 5 fF. The budgets are
those of ``flow/constraints`` and ``signoff/enschede_mf.toml``, and the
integration notes (Ports and budgets) show them from the neighbour's side.

============================================  ============  =========  =========  ======
ports                                         clock         input      output     shift
============================================  ============  =========  =========  ======
``in_tdata``, ``in_tkeep``, ``in_tlast``,     ``clk``       380 ps     380 ps     2 ns
``in_tvalid`` in, ``in_tready`` out
``rec_tready`` in, ``rec_tdata``,             ``clk``       425 ps     425 ps     2 ns
``rec_tlast``, ``rec_tvalid`` out
``scan_in`` in, ``scan_out`` out              ``clk``       380 ps     100 ps     2 ns
AXI4-Lite channels (``s_axil_*`` other than   ``lite_clk``  940 ps     940 ps     2 ns
the clock and reset)
``tms``, ``tdi`` in, ``tdo``, ``tdo_en`` out  ``tck``       8 ns       8 ns       8 ns
``scan_en``, ``test_mode``                    ``clk``       held at 0             2 ns
============================================  ============  =========  =========  ======

The input and output columns hold in func and mbist. The shift column holds
for inputs and outputs alike, with ``clk`` and ``s_axil_aclk`` in phase at
5 ns and ``tck`` at 20 ns.

The scan ports carry data only in shift. In func and mbist a change on
``scan_in`` is given a second core cycle into the chains on ``clk`` (0 to 34),
because ``scan_en`` low keeps every scan flop on its data input. Chain 35 on
``lite_clk`` has no second cycle. Nothing samples ``scan_out`` outside shift,
so its budget of 100 ps there only keeps the port timed. The three resets are
asynchronous and carry no budget.

Register map
------------

=======  ==========  ====  ===========  ==================================================
offset   name        type  reset        fields
=======  ==========  ====  ===========  ==================================================
0x000    ID          RO    0x4D460110   [31:16] 0x4D46, [15:8] version 1, [7:0] T
0x004    CTRL        RW    0x00000001   [0] ENABLE: 0 reports every record with length 0
0x008    MIN_LEN     RW    0x00000003   [5:0] minimum reported length, 3 to 2T
0x00C    STATUS      RO    0x00000000   [0] busy, [1] MBIST running, [2] MBIST done,
                                        [3] MBIST fail, [7:4] fail per SRAM (window bank 0,
                                        window bank 1, staging, record FIFO), [8] MBIST
                                        request pending
0x010    PASSES      RO    0x00000000   passes started since ``rst_n``, wraps at 2^32
0x014    RECORDS     RO    0x00000000   records sent since ``rst_n``, wraps at 2^32
=======  ==========  ====  ===========  ==================================================

Busy is set while a stream is open, bytes are staged, or a pass or record is
in flight. Unused bits read 0 and ignore writes.

Responses and ordering
----------------------

- A write takes effect only when ``s_axil_wstrb[0]`` is set. A write to CTRL
  or MIN_LEN with ``s_axil_wstrb[0]`` clear changes nothing and answers OKAY.
  The value of a MIN_LEN write is ``s_axil_wdata[5:0]``, and bits 31:6 are
  ignored (a write of 0x43 stores 3 and answers OKAY). A write to MIN_LEN
  with a value outside 3 to 2T leaves the register unchanged and answers
  SLVERR. A write to a read-only register answers SLVERR whatever its
  strobes. An address outside the map answers DECERR, and reads there
  return 0.
- Addresses are decoded on bits 11:2, and bits 1:0 are ignored.
- AW and W may arrive in either order or together. The slave holds one write
  and one read at a time.
- When a read and a write of the same register are accepted in the same
  ``lite_clk`` cycle, the read returns the value before the write. A read
  accepted in any cycle after the one that completes the write's address and
  data returns the value after the write.
- A write to CTRL or MIN_LEN whose response has been given before the last
  beat of a pass is taken applies to that pass. A write accepted after the
  pass's first record does not.

Contention
----------

==============================  =============================================
resource, requests              outcome
==============================  =============================================
staging SRAM port               window-write read, then block-load read, then
                                input write; ``in_tready`` is low in a cycle
                                the input loses
window bank                     the pass read always wins; a window write
                                waits for a free cycle of its bank
record FIFO write and read      one access a cycle, writes first; with the FIFO
                                empty a record bypasses it to the output queue
MBIST request against traffic   held until the engine is idle (specification,
                                MBIST); ``in_tready`` stays low while it runs
``rst_n`` during a beat         the beat is not taken, because ``in_tready``
                                is low from the cycle before the logic enters
                                reset
==============================  =============================================

JTAG TAP
--------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads 0001. Unused codes select BYPASS. Data registers shift LSB first.

============  ====  =======  ===================================================
instruction   code  length   data register
============  ====  =======  ===================================================
IDCODE        0001  32       0x04D46001 (version 0, part 0x4D46, bit 0 set);
                             selected after Test-Logic-Reset
MBIST_CTRL    0010  1        Update-DR with 1 requests an MBIST run; captures 0
MBIST_STATUS  0011  9        captures STATUS bits [8:0]
BYPASS        1111  1        captures 0
============  ====  =======  ===================================================

Tile ports
----------

The tile is ``mf_tile``. Every output is driven by a register. Every input
other than ``test_mode`` and ``scan_en`` is captured by a register or, for
``blk_load`` and ``chunk_first``, by the enable latch of a clock gate. Widths
use T = ``TILE_BYTES``.

=====================  ===  =====  ===============================================
port                   dir  width  function
=====================  ===  =====  ===============================================
``clk``                in   1
``rst_n``              in   1      synchronous reset from the top, low active
``chunk_data``         in   256    window chunk, column j in bits 8j+7:8j
``chunk_valid``        in   1      chunk holds window bytes of the current stream
``chunk_active``       in   1      a pass cycle: a chunk is being broadcast
``chunk_first``        in   1      chunk 0 of a pass; the block loaded last
                                   becomes the compared block on this edge
``blk_data``           in   8T     block bytes, row r in bits 8r+7:8r (shared bus)
``blk_valid``          in   T      valid bit of each row (shared bus)
``blk_load``           in   1      load ``blk_data`` into the next-block register
``run_best_valid``     out  1      ``run_best_*`` hold the best of a chunk
``run_best_length``    out  5      largest run value of the chunk, 0 if none
``run_best_diagonal``  out  6      r - j + 31 of that cell
``run_best_row``       out  5      start row r - v + 1
``run_edge_valid``     out  1      ``run_exit`` and ``run_lead`` hold a chunk's
``run_exit``           out  160    5 bits a column j': exit paired with lead j'
``run_lead``           out  160    5 bits a column j': lead from cell (0, j')
``test_mode``          in   1      opens every clock gate
``scan_en``            in   1
``scan_in``            in   4
``scan_out``           out  4      tied low in RTL, stitched in layout
=====================  ===  =====  ===============================================

A chunk on ``chunk_*`` in cycle k has its leads and exits on ``run_exit`` and
``run_lead`` in cycle k+3 and its best on ``run_best_*`` in cycle k+4. A block
loaded in cycle k is compared from a ``chunk_first`` in cycle k+1 or later. A
load in the same cycle as ``chunk_first`` is for the following pass.

In func every port but ``clk``, ``test_mode`` and ``scan_en`` has a budget of
700 ps at the tile's port registers, counted as for the top (Port timing),
which leaves the tile 140 ps of the 620 ps stage across its edge (plan, Timing
budgets). ``test_mode`` and ``scan_en`` are held at 0 there. In shift every
port but ``clk`` has 2 ns at 5 ns. The minimum input delay is 0 except on
the inputs that the top drives from its own clocked logic, in both modes: 50
ps on ``chunk_data``, 30 ps on ``chunk_valid``, ``chunk_active`` and
``chunk_first``, and 20 ps on ``blk_*`` and ``scan_in`` (plan, Boundary hold
budget). A top that instantiates the tile must deliver these inputs that much
after the tile's mean register clock, which its hold check against the tile's
fast view enforces. The budgets are those of ``flow/constraints/mf_tile_func.sdc``,
``flow/constraints/mf_tile_shift.sdc`` and ``signoff/mf_tile.toml``.
