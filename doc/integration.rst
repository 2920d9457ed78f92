Enschede-MF integration
=======================

Enschede-MF is delivered as one hard block, ``enschede_mf``, with an outline of
432.54 x 216.27 um. It contains eight placed copies of the hardened tile
``mf_tile`` and four SRAMs. All signal pins are on the west edge, and ``clk``
and ``s_axil_aclk`` enter at the southwest corner. Supply comes from bumps over
the whole outline. Port functions and the register map are given in the
interface, and record and stream rules in the specification.

The views for integration are those of release 1.3, commit 75f1468. In run
release-1.3b, one ``make signoff`` of that commit from an empty build folder,
the tile and the top both passed sign-off with ``--record`` and with
``--release``, every own check passed, and ``make views`` wrote the views
from the databases that sign-off read. Figures that name an earlier run
(release-1.1, release-1.1b, release-1.2d or top-route-2) were not measured
again in release-1.3b, and each says what it still holds for.

Hand-off views
--------------

``make views`` copies or writes the views of both levels into
``build/views/mf_tile`` and ``build/views/enschede_mf``, from the databases
that sign-off read and from the extraction made by sign-off:

==================================  ====================================================
folder                              files
==================================  ====================================================
``build/views/mf_tile``             ``mf_tile.gds``, ``mf_tile.lef``, ``mf_tile.v``,
                                    ``mf_tile_slow.lib``, ``mf_tile_typical.lib``,
                                    ``mf_tile_fast.lib``, ``mf_tile_SS.spef``,
                                    ``mf_tile_TT.spef``, ``mf_tile_FF.spef``,
                                    ``mf_tile_func.sdc``, ``mf_tile_shift.sdc``,
                                    ``manifest.txt``
``build/views/enschede_mf``         ``enschede_mf.gds``, ``enschede_mf.lef``,
                                    ``enschede_mf.v``, ``enschede_mf_slow.lib``,
                                    ``enschede_mf_typical.lib``,
                                    ``enschede_mf_fast.lib``, ``enschede_mf_SS.spef``,
                                    ``enschede_mf_TT.spef``, ``enschede_mf_FF.spef``,
                                    ``enschede_mf_func.sdc``, ``enschede_mf_shift.sdc``,
                                    ``enschede_mf_mbist.sdc``, ``manifest.txt``
==================================  ====================================================

Each ``manifest.txt`` names the checkout's commit and the sign-off verdict of
each level, and gives every file with its size, the first 16 hex digits of
its SHA-256 digest and its source. The target fails when an input is missing
or when a database differs from the one that sign-off recorded. In run
release-1.3b it passed. The digests of the DEF, GDS and netlist of both
levels are copied into that run's record.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - view
     - corner or mode
     - how it was made
   * - GDS
     - none
     - The final layout of each level from the flow. The top contains the
       tiles. The ``fakeram`` SRAMs have no layout in the kit, so their cells
       are empty in the GDS of the top.
   * - LEF abstract
     - none
     - Written for the top by ``flow/enschede_mf/views.tcl`` from the routed
       database (``write_abstract_lef -bloat_occupied_layers``), with the
       signal pins on M4, supply pins on the M9 straps only and obstructions
       over the outline on M1 to M9. The tile abstract is the one that the top
       was built and signed off with.
   * - Verilog netlist
     - none
     - The final netlist of each level from the flow, scan stitched. The top
       instantiates ``mf_tile`` and the SRAMs as cells.
   * - Liberty
     - slow (SS), typical (TT), fast (FF)
     - ``write_timing_model``, one corner loaded in each OpenROAD session so
       that the fast view keeps the fast clock to output. The top views are
       written by ``flow/enschede_mf/views.tcl`` from the routed database as
       sign-off exported it, with the sign-off SPEF of that corner. The tile
       views are written by ``flow/mf_tile/views.tcl`` from an extraction that
       equals that of sign-off except for its date. Both read the func
       constraints without ``set_driving_cell``, with ``scan_en`` and
       ``test_mode`` left free.
   * - SPEF
     - SS, TT, FF
     - The extraction made by sign-off. ASAP7 has one set of extraction rules,
       so the three files of a level are the same.
   * - SDC
     - func, shift, mbist (the tile has func and shift)
     - The committed constraints of each mode, copied.

Every setup arc of the Liberty views is written at an input slew of 320 ps
and every hold arc at a sharp edge, and each data input carries a
``max_transition`` of 320 ps. The views carry no derate, because
``write_timing_model`` leaves the derates of the SDC out, so the on-chip
variation of the chip must be applied to the arcs of the block. Arcs through
the SRAMs rest on their typical-only Liberty views and are estimates.
``rst_n``, ``s_axil_aresetn`` and ``trst_n`` have setup arcs only.
``s_axil_wdata[31:6]`` and ``s_axil_wstrb[3:1]`` have no arcs, since no
register reads them.

The abstract carries no antenna values, so nets that the chip routes to the
pins must be checked for antennas in the merged GDS. The SDC files source
``/opt/signoff/sdc.tcl``, the helper of the sign-off installation that defines
``at_mean_arrival``, and the mbist SDC reads the func SDC by its path in the
repository, so they must be read from the root of a checkout.

Ports and budgets
-----------------

A budget counts from the mean arrival of the port's clock at the block's
port registers, which is the convention used at sign-off. An input budget is
the time after that edge by which the neighbour must settle the port. An output
budget is the time that the neighbour keeps for the wire from the port and its
own logic and setup, so the block settles the port by the period less that
budget. All minimum budgets are 0 ps, and no port may change before the edge
on either side.

.. list-table::
   :header-rows: 1
   :widths: 46 14 12 14 14

   * - ports
     - clock
     - period
     - input
     - output
   * - ``in_tdata``, ``in_tkeep``, ``in_tlast``, ``in_tvalid`` in,
       ``in_tready`` out
     - ``clk``
     - 943 ps
     - 380 ps
     - 380 ps
   * - ``rec_tready`` in, ``rec_tdata``, ``rec_tlast``, ``rec_tvalid`` out
     - ``clk``
     - 943 ps
     - 425 ps
     - 425 ps
   * - ``s_axil_*``
     - ``lite_clk``
     - 1886 ps
     - 940 ps
     - 940 ps
   * - ``tms``, ``tdi`` in, ``tdo``, ``tdo_en`` out
     - ``tck``
     - 20 ns
     - 8 ns
     - 8 ns
   * - every port in scan shift
     - ``clk``, ``lite_clk``
     - 5 ns
     - 2 ns
     - 2 ns

Seen from the neighbour, the input stream gets 380 ps from its own clock edge
to settle ``in_tdata`` at the block's pins, and ``in_tready`` is settled at
943 - 380 = 563 ps, leaving it 380 ps to its register. On the record stream
``rec_tdata`` is settled at 518 ps and ``rec_tready`` must arrive within
425 ps. These figures hold only if the neighbour's registers see the same
mean clock edge as the block's port registers (see Clocks). The block's own
30 ps setup uncertainty is already inside its side of each budget.

Inputs are timed as driven by ``BUFx2_ASAP7_75t_R`` and outputs as loaded by
5 fF. A long route to a neighbour therefore needs a buffer near the pin.
Outside shift the scan ports are idle. ``scan_in`` keeps the input stream's
budget there and is given a second core cycle into the ``clk`` chains, because
``scan_en`` low keeps every scan flop on its data input, so the tester and the
chip's scan router may change ``scan_in`` at any time outside shift. Nothing
samples ``scan_out`` outside shift, so its budget there is 100 ps, which only
keeps the port timed.

Tile boundary budgets
---------------------

Inside the block the top drives every chunk, block and scan input of the
eight tiles from its own clocked logic. The tile's constraints therefore give
these inputs a minimum input delay, counted like every port budget from the
mean clock arrival at the tile's registers, and the tile adds no hold delay
of its own behind them. The same minimum delays stand in the tile's SDC
views (``mf_tile_func.sdc`` and ``mf_tile_shift.sdc``), so a design that
places the tile elsewhere must meet them.

==============================================  ==========
tile inputs                                     hold budget
==============================================  ==========
``chunk_data``                                  40 ps
``chunk_valid``, ``chunk_active``,              30 ps
``chunk_first``
``blk_data``, ``blk_valid``, ``scan_in``        20 ps
``blk_load``                                    0 ps
``rst_n``, ``test_mode``, ``scan_en``           0 ps
==============================================  ==========

``make boundary-margin`` reads both levels flat at FF and holds every tile's
inputs to these budgets. In run release-1.3b every group met its budget,
the closest ``scan_in`` of ``g_tile[7]`` at 28.6 ps against 20 ps, and flat
timing passed hold in every mode (+6.8 ps).

Pin map
-------

Every signal pin is a 0.24 x 0.024 um rectangle on M4 at x = 0, on the M4
track grid. The positions below are pin centres in the LEF of run top-route-2.
The pin script (``flow/enschede_mf/pins.tcl``) and the floorplan script are
the same at commit bdf5f39 as at d866c7b, where that run made its floorplan,
so the map holds for release 1.2. The LEF of release-1.2d was not read for
it.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - pins, south to north
     - y (um)
     - pitch (um)
   * - ``clk``, ``s_axil_aclk``
     - 1.500, 2.460
     - 0.96
   * - ``rst_n``, ``test_mode``, ``scan_en``, then ``scan_in[c]`` and
       ``scan_out[c]`` in pairs for c = 0 to 15 and 32 to 35
     - 7.980 to 48.300
     - 0.96
   * - ``in_tdata[63:0]``, ``in_tkeep[7:0]``, ``in_tlast``, ``in_tvalid``,
       ``in_tready``, the AXI4-Lite control signals in alphabetical order
       (``s_axil_aresetn`` to ``s_axil_wvalid``), ``s_axil_araddr[11:0]``,
       ``s_axil_awaddr[11:0]``, ``s_axil_bresp[1:0]``,
       ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``,
       ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``rec_tdata[31:0]``,
       ``rec_tlast``, ``rec_tvalid``, ``rec_tready``
     - 76.860 to 139.068
     - 0.288
   * - ``scan_in[c]`` and ``scan_out[c]`` in pairs for c = 16 to 31
     - 144.396 to 174.156
     - 0.96
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - 175.116 to 179.916
     - 0.96

Buses run with the most significant bit to the south. The stream and AXI4-Lite
pins face the west end of the spine, where the staging and record SRAMs and the
configuration logic sit. The scan pins of the south tiles (chains 0 to 15) and
of the top (32 to 35) lie beside tile 0, those of the north tiles beside tile
7.

Clocks
------

``clk`` comes from the chip's clock spine to the pin at the southwest corner.
Inside the block a trunk runs up the west channel and along the central spine
to the tiles and the top's registers. Over all 26,120 registers, tiles
included, the insertion from the pin at SS is 468.7 to 543.4 ps, a skew of
74.7 ps, against the specification's 595 ps and 100 ps, and 293.1 to
353.1 ps at FF (``make clock-tree-report``, run release-1.3b). The merges are
clocked up to 50 ps later on purpose, the group registers of the first by
15 ps, and set the latest arrival. ``lite_clk`` is clocked 19 ps after the
balance target of ``clk`` (527.5 against 508.1 ps at SS in release-1.2d),
which is hold margin on its paths into the pass control inside the block.

The port budgets count from the mean arrival at the port registers, which
sign-off measured as below with the pin driven by ``BUFx2_ASAP7_75t_R`` (run
release-1.3b). The clock tree of the chip must reach each clock pin that much
earlier than the registers of the neighbours, so that they and the port
registers share one mean edge.

==============  ========  ========  ========
clock           SS (ps)   TT (ps)   FF (ps)
==============  ========  ========  ========
``clk``         486.2     374.4     310.7
``lite_clk``    431.4     299.5     225.3
``tck``         87.6      62.7      48.9
==============  ========  ========  ========

The Liberty views hold the tree of each clock pin as its clock tree path,
counted without a driver on the pin. In the views of release 1.1 the rising
edge of ``clk`` reached the top's registers and SRAMs 353.8 to 507.7 ps after
the pin at SS. The SRAMs are clocked earliest, about 80 ps ahead of the
registers that feed them, and each tile adds its own tree behind its clock
pin.

``s_axil_aclk`` carries ``lite_clk``, which is ``clk`` divided by 2. Each of
its rising edges must reach the block's pin between 15 ps before and 100 ps
after the rising edge of ``clk`` that it falls on. The block is signed off
with this tolerance as inter-clock uncertainty on the paths between the two
clocks, in every mode. A chip tree that follows the port budgets puts the
edge of ``s_axil_aclk`` 54.8 ps (SS), 74.9 ps (TT) and 85.4 ps (FF) after
that of ``clk``, from the mean arrivals at the port registers that sign-off
read in run release-1.3b (``clk`` 486.2, 374.4 and 310.7 ps, ``lite_clk``
431.4, 299.5 and 225.3 ps), inside the tolerance. ``tck`` is asynchronous to both and runs at 20 ns. In scan shift the tester drives
``clk`` and ``s_axil_aclk`` in phase at 200 MHz.

Resets
------

All three resets are asynchronous inputs, active low. ``rst_n`` and
``s_axil_aresetn`` are each sampled by a synchronizer of three plain flops in
their own domain, so their clocks must run while they are asserted. The
second flop closes the ports of the domain and the third resets its logic.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - reset
     - clock
     - sequence
   * - ``rst_n``
     - ``clk``
     - Must be low across at least two rising edges of ``clk``. Counting from
       the first edge that samples the low, ``in_tready`` and ``rec_tvalid``
       are low after the second edge and the logic is reset at the fourth.
       Counting from the first edge that samples the release, the ports open
       after the third edge, so the fourth can take the first beat. The tiles
       leave reset two edges after the top's logic, before any pass can
       start.
   * - ``s_axil_aresetn``
     - ``s_axil_aclk``
     - The same sequence on ``lite_clk`` edges, for ``s_axil_awready``,
       ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid`` and
       ``s_axil_rvalid``.
   * - ``trst_n``
     - none
     - Puts the TAP into Test-Logic-Reset with IDCODE selected at once. It must
       be released while ``tck`` is stopped, at least one ``tck`` period
       before the next rising edge, because the release reaches the TAP flops
       without a synchronizer.

At power-up all three are asserted with ``clk`` and ``s_axil_aclk`` running
and may be released in any order. A transfer may be offered as soon as its
port opens. Configuration that differs from the reset values must be written
through AXI4-Lite before the first stream, because a pass samples the
registers when it starts. Each reset may also be asserted alone at any time,
with the effects given in the specification's Resets section.

Power and bumps
---------------

Bumps sit at 50 um pitch over the whole outline, 8 columns by 4 rows,
alternating VDD and VSS. The IR analysis of the block places them at x = 41.27
+ 50i and y = 33.135 + 50j um from the origin of the block, so the bump grid of
the chip must land on those points. Each bump is taken as a pad 16 um wide that
feeds every M9 strap of its net under it, at its centre and 6 um north and
south of it. The M9 straps run north to south, 0.48 um wide and 1.2 um apart on
each net, with the first VSS strap at x = 1.14 um and the first VDD strap at x
= 1.74 um. They are the supply pins of the abstract.

Sign-off puts the power at the virus workload at 261.04 mW at TT, each tile
counted at the 25.336 mW of its own virus run, and at 124.31 mW on the
sustained workload, each tile at its sustained power (run release-1.3b). The
table gives the current of each bump in mA, summed over the grid resistors at
its feed points in the static IR analysis of sign-off of run top-route-2, at
269.9 mW (385.6 mA on each net at 0.7 V). The bump currents were not read
from release-1.3b, whose virus power is 3% lower. All these figures are
estimates, because the power of the SRAMs is taken from their typical-only
Liberty views and the fixed figures of the specification.

=========  =========  =========  =========  =========  =========  =========  =========  =========
y \\ x     41.27      91.27      141.27     191.27     241.27     291.27     341.27     391.27
=========  =========  =========  =========  =========  =========  =========  =========  =========
183.135    VSS 27.7   VDD 21.7   VSS 25.2   VDD 22.8   VSS 21.6   VDD 22.9   VSS 19.9   VDD 24.8
133.135    VDD 35.1   VSS 19.1   VDD 30.7   VSS 27.1   VDD 20.0   VSS 20.6   VDD 14.9   VSS 23.5
83.135     VSS 35.5   VDD 20.0   VSS 34.5   VDD 29.4   VSS 21.1   VDD 20.8   VSS 15.8   VDD 23.8
33.135     VDD 28.5   VSS 21.6   VDD 26.7   VSS 23.9   VDD 23.1   VSS 23.9   VDD 20.5   VSS 24.6
=========  =========  =========  =========  =========  =========  =========  =========  =========

The mean is 24.1 mA a bump. The largest currents, up to 35.5 mA, flow at
x = 41.27 and 141.27 um in the two middle rows, which lie over the spine.

The specification allows 3% static drop per rail at 1.25 times the virus
power, so the block is analysed at the virus with 2.4%. The drops of the two
levels add, so the share is 0.6% inside a tile, from its M6 pins, and 1.8% in
the top, from the bumps to the tile pins and the cells of the top. The drop
in the chip up to the bumps is not part of it.

================  =======  =============  =============  ==============
level             share    VDD            VSS            run
================  =======  =============  =============  ==============
``mf_tile``       0.6%     0.582%         0.490%         release-1.3b
top               1.8%     1.251%         1.290%         release-1.3b
sum x 1.25        3%       2.292%         2.225%         release-1.3b
================  =======  =============  =============  ==============

The top's figures are estimates, for the SRAM power given above. Its worst
node on both rails is a broadcast tap of tile column 2 on the spine's centre
line (11.8 mV on VDD).

The block routes signals on M2 to M7 (the tiles on M2 to M6) and uses M8 and
M9 for power only. It obstructs all layers over its outline, and no chip
signal may cross it.

Modes
-----

=========  =============  ===========  ===============================================
mode       ``test_mode``  ``scan_en``  clocks
=========  =============  ===========  ===============================================
func       0              0            ``clk`` 943 ps, ``lite_clk`` 1886 ps divided
                                       from it, ``tck`` 20 ns
shift      1              1            ``clk`` and ``s_axil_aclk`` 5 ns in phase,
                                       ``tck`` 20 ns
mbist      0              0            as func
=========  =============  ===========  ===============================================

``test_mode`` opens every clock gate. In mbist the SRAM wrappers are switched
to the BIST side by the state of the controller, so the mode has no case value
of its own and times the functional and BIST paths into the SRAMs together.
``test_mode`` and ``scan_en`` must be held at 0 in functional use. Capture
(``test_mode`` 1, ``scan_en`` 0) has no sign-off mode, so capture at speed is
not timed.

Scan
----

The block has 36 scan chains, four in each tile and four in the top. Each chain
holds flops of one clock domain, and no chain has a lockup latch. The TAP's 69
flops and the ``tck`` side of its status handshake are on ``tck`` and are not
scanned. The scan flops have only an inverted output, so a chain with an odd
number of inversions delivers the complement of its input. Lengths and
polarity below are those of the routed netlists of run top-route-2, traced by
``make scan-shift``, in which all 36 chains passed. Run release-1.1b traced
the same lengths. In run release-1.3b ``make scan-shift`` passed on every
chain, and the top's own chains held 936, 936, 936 and 77 flops.

===========================  =========================  ============  ======  ===========
ports                        chain                      clock         flops   scan_out
===========================  =========================  ============  ======  ===========
``scan_in[4t+k]``, k = 0, 2  chain k of tile t,         ``clk``       728     true
                             ``g_tile[t].u_tile``
``scan_in[4t+k]``, k = 1, 3  chain k of tile t          ``clk``       729     inverted
``scan_in[32]``              top chain 0                ``clk``       934     true
``scan_in[33]``              top chain 1                ``clk``       935     inverted
``scan_in[34]``              top chain 2                ``clk``       935     inverted
``scan_in[35]``              top chain 3                ``lite_clk``  77      inverted
===========================  =========================  ============  ======  ===========

A chain ends at the ``scan_out`` bit of the same index as its ``scan_in`` bit,
and t runs from 0 to 7. A full load takes 935 shift cycles, 4.7 us at 200 MHz.

JTAG
----

The block has its own IEEE 1149.1 TAP with a 4-bit instruction register. Its
``tdi`` and ``tdo`` can be chained with the other TAPs of the chip. ``tdo``
changes on the falling edge of ``tck``, and ``tdo_en`` is high in Shift-IR and
Shift-DR. Capture-IR loads 0001, data registers shift least significant bit
first, and every code not listed selects BYPASS.

=============  ======  ======  ============================================
instruction    code    length  data register
=============  ======  ======  ============================================
IDCODE         0001    32      captures the IDCODE, selected after
                               Test-Logic-Reset
MBIST_CTRL     0010    1       Update-DR with 1 requests an MBIST run
MBIST_STATUS   0011    9       captures the MBIST status bits
BYPASS         1111    1       captures 0
=============  ======  ======  ============================================

=======  ==================  ==========  ======================================
bits     field               value       note
=======  ==================  ==========  ======================================
31:28    version             0
27:12    part number         0x4D46
11:1     manufacturer        0           set by integration
0        fixed               1
=======  ==================  ==========  ======================================

The IDCODE is ``0x04D46001`` as delivered. The manufacturer field is the
``IDCODE_VALUE`` constant of package ``mf_pkg``. Setting it means rebuilding
the top level.

MBIST
-----

MBIST applies March C- to all four SRAMs at core speed, in the mbist mode with
``clk`` running. A run is requested and read through the TAP:

1. Load MBIST_CTRL into the instruction register, shift a 1 into its data
   register and go through Update-DR. The request is made on the falling
   edge of TCK in Update-DR and crosses into ``clk`` through a two-flop
   synchronizer, so TCK may stop at 0 after that edge.
2. The request is held until the engine is idle: no open stream, staging
   SRAM and record FIFO empty, and no pass or record in flight. While it is
   pending, ``in_tready`` is low outside an open stream, so a stream that is
   under way finishes first and a new one waits.
3. STATUS shows running for 2,563 ``clk`` cycles (2.42 us at 943 ps, about
   121 ``tck`` cycles), and done is set on the edge at which running clears.
   ``in_tready`` stays low throughout.
4. Load MBIST_STATUS and shift out its 9 bits until done is set. The STATUS
   register (offset 0x00C) holds the same bits on AXI4-Lite. The TAP takes
   them through a handshake, so each capture shows one value that STATUS
   held after the sixth rising edge of TCK before the capture edge. A
   capture on one of the first six rising edges after TCK restarts from a
   stop can therefore show the status from before the stop.
5. A run has passed when the status reads 0x004 (done only). The run then
   empties the window and clears the staging and record FIFO pointers, so the
   next beat starts a new stream.

=====  ==================  ======================================================
bit    name                meaning
=====  ==================  ======================================================
0      busy                engine activity (interface, Register map)
1      running             the run is under way
2      done                the last run has finished
3      fail                some SRAM failed the last run
4      fail window bank 0
5      fail window bank 1
6      fail staging
7      fail record FIFO
8      pending             a request waits for the engine to be idle
=====  ==================  ======================================================

Done and the fail bits hold until the next run starts or ``rst_n`` is
asserted. A request made while another is pending or running is ignored. The
effect of each reset on a run or a request is given in the specification
(Resets).
