Enschede-MF implementation plan
===============================

Enschede-MF is built as eight copies of one hardened tile, ``mf_tile``, placed
in two rows of four along a central spine that holds the four SRAMs and the
top's own logic. Each cycle the top reads one 32-byte window chunk and
broadcasts it to all eight tiles. Each tile compares it with its own 16 input
bytes and returns its best run and the runs that leave its block. The top joins
runs across the seven block boundaries, keeps the best per block and sends the
records. Behaviour at the ports is given in the specification and the
interface.

Each measured figure names the run that made it, and the runs are recorded in
``runs/``. The SRAMs have typical-only Liberty views, so every figure that
rests on their timing or power is an estimate and is marked as one.

Units
-----

The table gives the plan's estimate at ``TILE_BYTES`` = 16 beside the first
count. For the tile that is the flat synthesis of run tile-place-1, split by
unit through a hierarchical synthesis, which keeps module edges and counts
about 30% more than the flat netlist. For the top it is the placed netlist of
run top-place-1, which includes 2,676 buffers that the flow added (run record
synth-count-1).

=========================  ================================================  =====  ===========  ===========
unit                       modules                                           level  plan         first count
=========================  ================================================  =====  ===========  ===========
compare array              ``mf_tile_compare``                               tile   9,000        6,623
diagonal runs and edges    ``mf_tile_runs``, ``mf_tile_edges``               tile   6,000        11,323
max tree                   ``mf_tile_max``                                   tile   8,000        13,718
block registers            ``mf_tile_block``, ``mf_tile``                    tile   1,000        1,109
**tile** (flat)                                                                     **24,000**   **25,216**
input and staging          ``mf_input``                                      top    1,500        485
pass control and window    ``mf_pass_control``, ``mf_window``                top    3,000        5,371
run merge, best per block  ``mf_merge``, ``mf_block_best``                   top    9,500        24,022
records and record FIFO    ``mf_record``, ``mf_record_fifo``, ``mf_result``  top    1,000        1,763
configuration              ``mf_config``                                     top    1,500        407
test                       ``mf_mbist``, ``mf_tap``, synchronizers           top    3,000        1,140
flow buffers                                                                 top                 2,676
**top's own logic**                                                                 **19,500**   **35,864**
**total**                  eight tiles and the top                                  **211,500**  **237,592**
=========================  ================================================  =====  ===========  ===========

The run merge is the largest unit of the top. Each of its seven boundaries
has 32 five-bit adders and 31 six-bit compare-selects (224 and 217 in all),
which the flow sizes for the 620 ps boundary stage. Its exit and lead inputs
come straight from the tiles' output registers. T=12 would give about 175,000
cells (run synth-t12), further from the planned 206,000 than T=16, so T stays
at 16.

The design as built counts as follows. Synthesis is that of the frozen RTL
(specification, RTL freeze), and the placed and routed counts include the
cells that repair and the clock tree add.

===================  ===========  ==============  ==============================
level                plan         synthesis       placed and routed
===================  ===========  ==============  ==============================
``mf_tile``          24,000       25,011          27,668 (tile-route-2)
top's own logic      19,500       33,267          38,202 (top-route-2)
**total**            **211,500**  **233,355**     **259,546**
===================  ===========  ==============  ==============================

Memories
--------

==============================  ===================  ==========  ==============  ==========================
instance                        macro                words x     size (um)       use
                                                     bits
==============================  ===================  ==========  ==============  ==========================
``u_window0``, ``u_window1``    ``fakeram7_64x256``  64 x 256    33.25 x 46.80   even and odd chunk slots
                                                                                 of the 4 KB window
``u_stage``                     ``fakeram_256x64``   256 x 64    16.72 x 42.00   input staging, 2,048 bytes
record FIFO                     ``fakeram7_256x32``  256 x 32    8.36 x 42.00    match records
==============================  ===================  ==========  ==============  ==========================

Each macro has its signal pins on one long edge on M4 and obstructs M1 to M4
over its whole area. The wrappers ``mf_sram_window``, ``mf_sram_stage`` and
``mf_sram_record`` hold the BIST multiplexers. ``fakeram7_64x256`` ships no
simulation model, and the project writes its own.

The window has 128 chunk slots. Slot s is word s div 2 of bank s mod 2, so a
pass that reads slots base to base+127 on consecutive cycles alternates the
banks, and the bank not read is free for a window write. At T=16 a pass
appends four chunks into slots base to base+3. With base 0, for example, slot 0
is read in cycle 0 and bank 0 is next free in cycle 1. The four writes can
then go in cycles 1 to 4.

The staging SRAM holds 16 passes of 128 bytes. A pass takes 3T = 48 accesses
of its single port in 128 cycles: 16 input writes, 16 block-load reads and 16
window-write reads. The record FIFO holds 256 records, and its admission limit
for passes and markers is given in the specification (Pass schedule and
window).

Pipeline and latency
--------------------

Cycle 0 is the cycle in which a bank registers the address of chunk 127, the
last chunk of a pass. The specification's latency bound is 14 cycles from
there to the pass's record at the port without backpressure. All eight records
become final only after the last chunk and the port moves one record a cycle.
The bound is therefore counted to the eighth record.

=====  ==========================================================  ==================
cycle  stage                                                       placed in
=====  ==========================================================  ==================
0      window bank read                                            banks
1      bank select and broadcast into the tile input registers     bank gap to tiles
2      compare, run values and diagonal carry into the run         tile
       register
3      lead completion (leads of chunk c leave with chunk c+1,     tile
       exits delayed to match), max tree first half
4      max tree second half, merge add and first two compare       tile, merge sites
       levels
5      last three merge compare levels                             merge sites
6      best per block                                              spine
7      record of block 0 at the port (``rec_tvalid``)              record stage
14     record of block 7 at the port                               record stage
=====  ==========================================================  ==================

The eighth record leaves at cycle 14, which meets the bound with no spare
cycle. Neither the broadcast (cycle 1) nor the hop from the tile's edge outputs
to the merge (cycle 4) may take a second cycle. Both are placed and budgeted
as single-cycle paths across the tile/top boundary. An assertion in
``mf_result`` checks the bound on each pass.

Clocks, resets and modes
------------------------

=============  ================  =========================  ================================
clock          port              period                     tree
=============  ================  =========================  ================================
``clk``        ``clk``           943 ps, 5 ns in shift      trunk from the southwest corner,
                                                            tiles and spine balanced
``lite_clk``   ``s_axil_aclk``   1,886 ps, 5 ns in shift    small tree, padded at its root
                                                            towards the latest leaf of ``clk``
``tck``        ``tck``           20 ns                      TAP only, not balanced
=============  ================  =========================  ================================

``lite_clk`` is ``clk`` divided by 2 with rising edges on rising edges of
``clk``, and paths between the two are timed. Each path between ``tck`` and
the core domains passes through a two-flop synchronizer (``mf_sync``) or a
handshake.

=====================  =============================  ==================================
reset                  synchronizer                   resets
=====================  =============================  ==================================
``rst_n``              ``u_clk_reset``, three flops   ``clk`` logic, tiles through one
                                                      more register
``s_axil_aresetn``     ``u_lite_reset``, three flops  AXI4-Lite slave and register file
``trst_n``             none (asynchronous)            TAP
=====================  =============================  ==================================

In each synchronized domain the second flop closes the ports and the third
resets the logic. The synchronizers use plain flops because no ASAP7 scan flop
has an asynchronous reset, and the rest of the design uses synchronous resets
for the same reason. What each reset does alone is given in the
specification's Resets section.

The top has three modes (``func``, ``shift`` and ``mbist``) and the tile two
(``func`` and ``shift``). Their case analysis is given in the specification's
Modes section.

Floorplan
---------

The tile holds about 25,000 cells of about 0.14 um2 on average and is sized
for 52% utilization at the floorplan. The utilization is low because the
compare array is bound by wires rather than cells. ``flow/mf_tile/size.tcl``
takes the synthesized area with its scan flops and makes the core 19 um wider
than tall, which is what a 2:1 top needs once four tile widths carry the
channels and two tile heights the spine. The routed tile of run tile-route-2
is 93.581 x 74.584 um, and the figures it reached are given in the
specification (RTL freeze).

``scripts/top_outline.py`` derives the outline from the tile. The height is
two tile rows, the 64.53 um spine and two edges of 1.28 um, rounded up to the
0.27 um row. The width is twice the height, rounded down to the 0.054 um site.
The spine is the tallest that keeps the nominal channel at about 11.6 um
(11.64 um here), so that the snap of the tiles to the 0.432 um grid widens
no channel beyond 12 um. The sizes below are those of the routed top of run
top-route-2.

===================================  =========================
dimension                            um
===================================  =========================
west channel (pins and clock trunk)  11.664
four tile columns                    4 x 93.581 = 374.324
three channels between columns       11.827, 11.395 and 11.827
east margin                          11.503
**width**                            **432.54**
south margin                         1.08
two tile rows                        2 x 74.584 = 149.168
south row to spine                   0.206
spine                                64.53
spine to north row                   0
north margin                         1.286
**height**                           **216.27**
===================================  =========================

The outline is 432.54 x 216.27 um (93,545 um2), exactly 2:1, and the widest
channel is 11.83 um (own target check of run top-route-2). The tiles are placed
on the 0.432 um grid, which keeps their M5 pins on the top's tracks, and the
north tiles, whose pins R180 mirrors, sit 0.005 um west of the south ones for
the same reason. The spine is centred on the die with both edges on the row
grid, and the core (1.08 um in from the die edge) holds both tile rows.

Blocks snake so that block b and b+1 are always neighbours: T0 to T3 run west
to east in the south row and T4 to T7 east to west in the north row. The north
tiles are rotated by 180 degrees (R180). This puts their pins on the spine edge
and, because the north row runs east to west, also points their lead pins
toward the previous block.

======  ==================  ========================  ==========================
column  x (um), south row   south row, R0,            north row, R180,
                            y 1.08 to 75.664 um       y 140.40 to 214.984 um
======  ==================  ========================  ==========================
0       11.664 to 105.245   T0                        T7
1       117.072 to 210.653  T1                        T6
2       222.048 to 315.629  T2                        T5
3       327.456 to 421.037  T3                        T4
======  ==================  ========================  ==========================

The tile brings all its 754 signal pins out on its spine edge, against 975
alternate M5 tracks on 93.581 um. From west to east in R0 they are the lead
outputs (``run_lead``, 160 bits) from 1.02 um off the west end, the block-load
inputs, the first half of the chunk inputs, the clock at 46.81 um, the second
half of the chunk inputs and the chunk controls, the best outputs, scan, test
mode and reset, and the exit outputs (``run_exit``, 160 bits), which end
1.03 um from the east end. Lead bit j and exit bit j run in the same
direction, so in both rows exit pin j of block b and lead pin j of block b+1
stand the same distance apart for every j.

The window banks sit back to back under tile column 1 (T1 and T6), bank 0
mirrored (MY) so that both pin edges face the gap between them. The gap holds
the logic on the 1,024 bank pins: the bank select, the chunk assembly for
window writes, the BIST write gating and the MBIST compare of the bank read
data. With a gap of 11.7 um that logic spilled out of it and its wires
overflowed M6 over the banks (run top-place-2), so ``floorplan.tcl`` makes the
gap as wide as the merge sites beside the pair allow, 14.28 um as placed. The
pair spans x = 123.54 to 204.32 um, centred on column 1, and y = 84.72 to
131.52 um, which leaves strips of 8.85 um below and 8.88 um above it in the
spine. The broadcast then reaches the centre of column 3 in about 210 um. The
staging SRAM (x = 14.26 to 30.98 um) and the record FIFO (x = 31.12 to
39.48 um, MY) sit at the west end of the spine with their pins facing the port
logic, beside the AXI4-Lite, TAP and BIST logic.

Each block boundary has a merge site in the spine, one nominal channel
(11.64 um) either side of the boundary, which no macro covers. The exit pins of
block b and the lead pins of block b+1 lie in groups of 15.3 um at the ends of
the tiles' spine edges, on either side of the merge site, and reach it by
short vertical hops.

==========  ================  ==================  ==================
boundary    merge site x      exit pins x (um)    lead pins x (um)
            (um)
==========  ================  ==================  ==================
0/1         99.6 to 122.9     T0, 89.0 to 104.2   T1, 118.1 to 133.4
6/7         99.6 to 122.9     T6, 118.1 to 133.4  T7, 89.0 to 104.2
1/2         204.6 to 227.9    T1, 194.4 to 209.6  T2, 223.1 to 238.3
5/6         204.6 to 227.9    T5, 223.1 to 238.3  T6, 194.4 to 209.6
2/3         310.0 to 333.3    T2, 299.3 to 314.6  T3, 328.5 to 343.7
4/5         310.0 to 333.3    T4, 328.5 to 343.7  T5, 299.3 to 314.6
3/4         409.4 to 432.5    T3, 404.7 to 420.0  T4, 404.7 to 420.0
==========  ================  ==================  ==================

The groups of T1 and T6 lie beside the banks. The leads of T1 and the exits of
T6 overlap bank 0 in x by up to 9.8 um, and the exits of T1 and the leads of
T6 overlap bank 1 by up to 10.0 um. Their vectors run in the strips beside the
pair, and none crosses the centre line of a bank.

All signal pins of the top are on the west edge, within the 64.53 um of the
spine where possible. The 300 signal ports need far fewer than the 1,344 M4
tracks there. ``clk`` and ``s_axil_aclk`` enter at the southwest corner. The
pin map is given in the integration notes (Pin map).

East-west tracks over the banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No horizontal top layer crosses a tile, because the tiles use M1 to M6, M7 is
vertical and M8 and M9 carry power. The top's east-west wires therefore run
in the spine. Over a bank, M2 and M4 are blocked by the macro, which leaves M6
as the only horizontal signal layer there. The pitches are those of the ASAP7
technology LEF.

=====  ==========  ==========
layer  direction   pitch (um)
=====  ==========  ==========
M1     vertical    0.036
M2     horizontal  0.036
M3     vertical    0.036
M4     horizontal  0.048
M5     vertical    0.048
M6     horizontal  0.064
M7     vertical    0.064
M8     horizontal  0.080
M9     vertical    0.080
=====  ==========  ==========

A 46.8 um bank has 46.8 / 0.064 = 731 M6 tracks over it. Four M6 strap pairs
of the spine's grid (10.8 um pitch) cross each bank and take about 12 tracks
each, so about 680 tracks are usable. The strips of 8.85 and 8.88 um beside
the pair add 369 M4 and 276 M6 tracks, and the three strap pairs in each strip
take about 70 of them, which leaves about 570.

===============================================  ===========  ===========
east-west wires                                  over bank 0  over bank 1
===============================================  ===========  ===========
chunk broadcast and tile chunk controls (256+3)  259          259
chunk index, pass controls and pass tag          22           22
block-load bus (128 data, 16 valid, loads)       150          148
staging read data to the chunk assembly          72           0
best per block to the record stage (24 bits)     120          96
scan chains, test, scan enable, tile resets      56           38
MBIST controls and fail bits                     12           0
exit and lead vectors                            0            0
**total**                                        **691**      **563**
===============================================  ===========  ===========

Over bank 0 the total is about the usable M6 tracks alone. Only the broadcast,
the block-load bus and the results are routed over the banks (551 tracks, 81%
of the usable M6), and the narrow groups use the strips. With the strips, bank
0 is at about 55% of about 1,250 tracks. The exit and lead vectors (7 x 2 x 32
x 5 = 2,240 bits) cross no bank, because the pin plan and the R180 north row
put each vector beside its merge site. Mirroring the north row about the x
axis alone would leave the lead pins of T6 at its west end and its exit pins
at its east end, so its 320 exit and lead bits would cross both banks. Bank 0
would then need about 1,010 tracks, 81% of all the tracks over it, strips
included. The routed top of run top-route-2 has no global-route overflow and
no detailed-route violation.

Clock tree
----------

``clk`` enters at the southwest corner from the chip's clock spine. A trunk of
three BUFx12f runs up the west channel to the spine and east along the spine
to a hub at its centre (216.3, 108.1 um), 320.9 um in all. The hub drives two
branches side by side. The tile branch has a halfway buffer, a buffer for each
column and one buffer for each tile clock pin, at the centre of the tile's
spine edge. The register tap feeds the tree that the tree builder grows for
the spine's own registers, one tree for each of the 43 clock gates, and the
``lite_clk`` and ``tck`` trees. Each SRAM has a buffer of its own and is
clocked about 80 ps ahead of the registers, which meets the SRAMs' 50 ps input
hold without hold buffers and gives the bank read into the far tiles the same
80 ps. In the routed top of run top-route-2 the SRAM clock pins see the edge
at 379.4 to 394.4 ps at SS, 78 to 93 ps before the earliest register (``make
clock-tree-report``).

Clock buffers are sized by their load. In the tile the tree builder uses
BUFx12 (LVT) for the root and the trunk and BUFx4f (LVT) for the leaf
clusters, whose load is about a dozen flops within 50 um (about 20 fF). A
BUFx4f drives that at under 30 ps of slew and draws about a third of the
BUFx12's internal power. In a trial of the tile after its tree (run
tile-trial-1.2) the clock buffers drew 2.37 mW at TT instead of 3.22 mW, and
the tile's insertion stayed at 144.8 to 189.5 ps at SS. The top keeps BUFx12f
throughout. With BUFx4f leaves its insertion reached 604.6 ps at SS after the
tree (run top-trial-1.2), over the 595 ps limit, against 520.2 to 591.0 ps
with BUFx12f (run top-trial-1.2a).

The tree builder does not balance the hand-built trunk against its own trees,
nor the tiles against either, so the flow's clock script
(``flow/enschede_mf/cts_repair.tcl``) adds delay buffers where each branch and
each leaf starts until every leaf's mean arrival at SS meets the latest one.
A tile's registers count at its clock pin plus the latency that the tile's
timing view gives (166.6 ps mean at SS in tile-route-2). ``lite_clk`` is
padded at its root towards the same target.

The padding of ``lite_clk`` ends one delay buffer past that target. In run
release-1.2d ``lite_clk`` is clocked at 527.5 ps at SS against the 508.1 ps of
``clk``'s target, 19 ps late. That lateness is kept as hold margin. The
AXI4-Lite configuration registers launch on ``lite_clk`` into
``u_pass_control`` on ``clk``, and a later launch adds directly to the hold
of those paths. They were the worst endpoints of the route ECO's hold pass in
release-1.2d (-14.87 ps before its swaps), and without the lateness they
start near -27 ps (design review, E-5), beyond what the swap pass mended.
The padding therefore stays unless delay cells chosen at FF on those paths
replace it.

The latest branch sets that target, and the balancing only pads. Before it,
the script moves register sinks farther than 30 um from their leaf buffer to
a copy of the buffer at their centre, fed from the same net, and clock gates
farther than 100 um. In runs top-trial-1.2e and top-trial-1.2g the tree
builder hung the record staging gate 153 um from its leaf buffer; that
branch set the target at 564.5 and 572.9 ps, and the tree came out at up to
626.4 ps at SS. With the gate moved (run top-trial-1.2h) the target was
501.9 ps and the tree 488.4 to 551.0 ps. Moving every gate beyond 30 um (run
top-trial-1.2f) left the merges' branches up to 64 ps past their targets.

A copy hangs on the net that feeds the leaf buffer, and that net's driver can
lie as far from the copy as the moved sinks lay from the leaf buffer. In run
release-1.2c one gate copy hung 213.7 um from its feed's driver, with no
repeater: its input read 372.3 ps of slew at SS against the kit's 320 ps,
and the wire made the branch of ``g_merge[3]``'s edge gate late at FF against
a balance made at SS, so flat timing missed hold by 4.0 ps from tile 3 into
that merge. A feed longer than 150 um, the longest that passed there
(149.7 um), now gets repeaters of its driver's master, evenly along the way.

Each SRAM's clock pin gets a buffer of its own on a net of the register tree
that passes no clock gate, so that it is clocked about 80 ps before the
registers (``sram_clock_lead``). The nets are tried nearest first, and the
first that clocks the SRAM within 40 ps before to 5 ps after that goal is
kept: picking by the driver's arrival alone, a trial fed two SRAMs from a net
96.9 um away and clocked them only 52 ps ahead of the latest leaf.

The hold repair after the tree can give up on an endpoint (RSZ-0064). In the
trials on release-1.2c's placement it ended 1.4 ps and 38.1 ps short on one
scan hop each, from a register clocked early into one clocked late, with no
buffer on the hop. An endpoint still short of the hold margin after the
repair, whose own setup slack exceeds 100 ps and twice the miss, takes HB4xp67
delay cells in front of its pin alone (4 cells on 3 endpoints in release-1.2d's
tree stage).

A delay buffer is a coarse step. It was first estimated at 30 ps, and one
ahead of the second tile column cost 74 ps at SS in run release-1.0, where a
long wire fed it, so that ``g_tile[1]`` and ``g_tile[6]`` were clocked about
25 ps after the other tiles. A branch whose earliest leaf overshoots its
target therefore loses its delay buffer again, and its leaves are padded one
by one. A leaf that is still more than 3 ps off its target then tries other
sizes and threshold voltages for the delay buffers ahead of it and, for a
tile, for its own leaf buffer, and keeps the one nearest the target. On the
placement of release-1.0 this puts the eight tile clock pins within 12 ps of
each other (359 to 371 ps at SS, placement estimate). In run release-1.1 the
registers of the two column-1 tiles lay at 482.0 to 503.3 ps at SS, inside the
462.7 to 503.3 ps of all eight tiles (``make clock-tree-report``).

The merges are clocked later on purpose. A tile's exit and lead outputs reach
the merge group registers through sixteen logic levels, which missed setup by
up to 49.1 ps at SS in run top-route-2 (``g_tile[6]`` into ``g_merge[5]``).
The merge's second stage kept 9 to 61 ps there, and the paths out of its
result registers at least 142 ps. The clock script therefore pads both clock
gates of ``g_merge[1]`` to ``g_merge[6]`` to 35 ps after the latest leaf, and
those of ``g_merge[5]`` to 50 ps. The stage from the tiles gains that time
and the paths out of the merge give it up. The result registers of
``g_merge[0]`` stay on time, because their path into the record FIFO SRAM had
only 11 ps to spare in release-1.0, and only its edge gate, which clocks the
group registers, is padded by 15 ps, taken from a second stage that had 27 ps.
The delays are bounded by the skew limit of 100 ps over tiles and top, because
the tiles at the ends of the spine are clocked about 30 ps before the latest
leaf.

========================================  ===========  ==============  ===============  ===============  =======
part, SS (ps)                             plan         top-route-1     top-route-2,     release-1.1,     limit
                                                                       flat             flat
========================================  ===========  ==============  ===============  ===============  =======
trunk and branches, port to tile pin      about 300    320 to 345
tile, clock pin to registers              about 250    153 to 180
**port to every register**                about 550    474.6 to 523.2  472.0 to 524.2   447.5 to 521.2   595
**skew across tiles and top**                          48.7            52.2             73.7             100
========================================  ===========  ==============  ===============  ===============  =======

The figures of top-route-1 come from the flow after the tree and its repair,
with the tiles taken from their views. At FF that tree read 292.8 to 341.6 ps,
with 48.9 ps of skew. The flat figures of top-route-2 come from ``make
clock-tree-report`` on the flow's netlists and parasitics, over all 26,116
registers with the tiles' own. The top's own registers spread over 51.1 ps and
each tile's over 16.9 ps. At FF the same report reads 281.0 to 341.4 ps, with
60.4 ps of skew.

Power grid and IR drop
----------------------

=======  ==================================  ==========================================
layer    tile                                top
=======  ==================================  ==========================================
M1, M2   rails                               rails in the spine
M3, M4   signals                             signals, SRAM rails on M4
M5       signals, vertical straps every      signals, vertical straps in the spine and
         4.32 um                             channels and over the SRAMs, one rail
                                             every 2.7 um
M6       signals, horizontal straps every    signals, horizontal straps every 10.8 um in
         5.4 um, power pins                  the spine, over the window banks too, and
                                             two more pairs in each strip beside them
M7       not used                            signals, three strap pairs every 5.4 um,
                                             joined to the tile M6 pins
M8, M9   not used                            power only, mesh of about 40% a rail
=======  ==================================  ==========================================

Bumps sit at 50 um pitch over the whole outline, alternating VDD and VSS. On
the 432.54 x 216.27 um outline the grid has 8 x 4 = 32 bumps, 16 of each rail,
centred at x = 41.27 + 50i and y = 33.135 + 50j um
(``flow/enschede_mf/bumps.toml``). Each bump feeds the M9 straps under it, and
those points are the IR sources at the top.

The limit is a static drop of 3% per rail at 1.25 times the power-virus power.
The grid is a resistive network and the cells draw their current at the
nominal supply, so the static drop is proportional to the power. The analysis
therefore runs the virus itself against 3% / 1.25 = 2.4%. A cell in a tile
sees the top's drop at the tile's M6 pins and the tile's own drop below them,
so the drops of the two levels add and the 2.4% is split between them. The top
takes three quarters because it carries the current of all eight tiles and the
SRAMs from the bumps down to M7, while a tile draws about a tenth of the virus
power from pins over its own outline.

=====  ======  ==================  ==============================================
level  budget  at 0.70 V           measured from
=====  ======  ==================  ==============================================
tile   0.6%    4.2 mV              the tile's M6 power pins
top    1.8%    12.6 mV             the bumps to the tile pins and the top's cells
total  2.4%    16.8 mV
=====  ======  ==================  ==============================================

Sign-off holds each level to its own share only. ``make ir-budget`` adds the
worst tile drop and the worst top drop of each rail at the virus, multiplies
the sum by 1.25 and holds it to 3%. The worst points of the two levels need
not coincide, so the sum is an upper bound on the drop at any cell.

The analysis counts 6 mW for each window bank and 3 mW for each other SRAM on
top of its Liberty power, 18 mW in all. Before layout the virus was estimated
at about 220 mW (2.6 W/mm2). Sign-off of run top-route-2 puts it at 269.9 mW at
TT (2.9 W/mm2), 242.2 mW of it in the tiles and SRAMs, which is about 24 mA for
each bump. That figure is an estimate, because the SRAM power comes from their
typical-only views and the fixed figures above. A mesh as sparse as the
platform's would give about 4% at the top, and the M8 and M9 mesh is sized for
the virus density instead.

The drop was expected to peak over the comparator arrays of T1 and T6. In the
routed top of run top-route-1 it peaked instead in the bank select gap, where
the buffers on the 1,024 bank pins draw over 10 W/mm2, at 2.68% against 1.8%.
The spine therefore carries two sets of 0.12 um M5 straps every 5.4 um (one
rail every 2.7 um), two more M6 pairs in each spine strip beside the window
banks and three M7 pairs every 5.4 um. With that grid run top-route-2 read
1.30% on VDD, again worst at the south end of the gap, and 1.35% on VSS. The
top's figures are estimates, because they include the SRAM power. The tile of
run tile-route-2 holds no SRAM and read 0.587% and 0.496%. ``make ir-budget``
adds the two levels as follows, against the limit of 3%.

====  ======  ======  ======  ==========
rail  tile    top     sum     sum x 1.25
====  ======  ======  ======  ==========
VDD   0.587%  1.303%  1.890%  2.363%
VSS   0.496%  1.346%  1.842%  2.302%
====  ======  ======  ======  ==========

Vt mix
------

SLVT cells may make up at most 28% of the cells in each tile and in the top.
The tile's flow gives synthesis and repair the RVT and LVT libraries only
(``ASAP7_USE_VT``), so the tile has no SLVT cell. The top's flow loads all
three, but keeps SLVT out of synthesis through the list of unused cells, and
the setup repairs after placement and after the clock tree may use it on the
paths that they repair. The route ECO on the routed top tries, for each cell
of a path under 8 ps, the next faster threshold voltage (RVT to LVT, LVT to
SLVT), and keeps the swap only where the path's endpoint gains and neither the
worst setup nor the worst hold slack gets worse. The swaps kept are listed in
the flow's ``route_eco.rpt``. Synthesis mapped about 18% of the tile's cells
and 38% of the top's to LVT (runs tile-route-2 and top-route-2). The share of
each threshold voltage in the routed levels is checked by
``make top-targets-check`` and given in the README. In run release-1.1 the
routed top held 594 SLVT cells (1.5%) and 11,582 LVT cells (28.8%), and the
route ECO kept 107 of 289 swaps, 69 of them to SLVT. The fill step also
places SLVT filler and decap cells, since SLVT is in the top's list of
threshold voltages.

The route ECO of the top then reads hold once more, in each sign-off mode
(func, shift, mbist) with the fast corner alone, each in a process of its own
(``scripts/hold_eco_check.tcl``), since the flow's session with both corners
gave the AXI4-Lite clock, generated from the core clock, the slow corner's
latency at the fast corner too, and the routed top of run release-1.2b passed
the flow's hold while sign-off read -8.9 ps. Each cell on the data path of an
endpoint under 5 ps (the launching register included, the capturing register
left out), tries the next slower
threshold voltage (SLVT to LVT, LVT to RVT); the swap is kept where the worst
setup through the cell stays at the ECO's setup margin of 8 ps or where it
was. Up to three rounds run, and ``hold_eco.rpt`` lists the endpoints, the
swaps kept and any endpoint left.

Timing budgets
--------------

A stage budget is the period less the setup uncertainty and the scan flop's
clock to output plus setup at SS, derated by 5%. A path between a tile and the
top also loses the skew between its two ends and the derate on the clock
branches that they do not share.

=========================================  ================  ================
item (ps)                                  within a level    tile/top boundary
=========================================  ================  ================
period                                     943               943
setup uncertainty                          -30               -30
scan flop clock to output and setup (SS)   -135              -135
5% derate on the remaining 778             -39               -39
skew between tile and top registers                          up to -100
derate on unshared clock branches                            about -20
**stage budget**                           **about 740**     **about 620**
=========================================  ================  ================

Of the boundary stage the tile keeps 140 ps and the top 480 ps, which the
tile's port budgets of 700 ps express (interface, Tile ports). The broadcast
was planned as the tightest boundary path. It starts at the bank's clock to
output of 218 ps in the typical Liberty view, counted as 240 ps with the 10%
derate on the SRAMs (an estimate), instead of at a flop, and it ends in the far
tiles, which have both the latest clock and the latest data. The exit and lead
hop back to the merge is the other path at risk. The pin plan keeps it to a
short vertical wire, and the merge site holds the 5-bit add and the first two
compare levels.

Before routing the flow reads one class of paths optimistic: the tiles'
outputs into the merges. On the routed netlist of run release-1.2d the class
read +10.5 ps in the placement estimate, +8.2 ps in the global-route estimate
and -26.8 ps once extracted, and the route ECO took 198 threshold-voltage
swaps to bring it to +8.1 ps, while every other class read 5 to 35 ps better
once extracted. The estimates clock the merges' registers about 30 ps late,
because the register tree's double-spaced nets extract at 0.08 to 0.15 fF/um
against the layers' 0.17 to 0.19, and the tiles' output nets, beside the
tiles' obstructions, extract 30% above the estimate. Changing the layers'
figures moved other classes by as much, so the flow SDC instead gives the
merges' clock pins 35 ps more setup uncertainty until routing (the global-route
estimate then read the class at -26.8 ps), and the route ECO takes it off.

The top's one-corner hold check before the route ECO reads the kit's SEQ
views without the enable condition on the clock gates' CLK to GCLK arcs, as
sign-off does. With the condition, scan_en held at 1 in shift mode stops every
rising edge at a clock gate in OpenSTA, the port budgets were referred to a
register 14.1 ps early, and the check read -13.54 ps at
``g_tile[7].u_tile/scan_in[2]`` where sign-off read +0.59 ps (run
release-1.2d).

In run top-route-2 the broadcast met setup at SS, a result that rests on the
SRAM view and is an estimate. The hop into the merge missed by 49.1 ps at SS
(``g_tile[6]`` into ``g_merge[5]``), with the tile's output arc at 379.7 ps,
and the merges are now clocked later for it (Clock tree).

Boundary hold budget
--------------------

Every tile input is captured by a register, and the top drives the chunk and
block inputs from its own clocked logic (the bank read through the lane
select, and the input unit's block registers) and the scan inputs from its
ports through its own buffers. Each of these therefore reaches a tile pin a
clock to output and a broadcast later than the tile's registers are clocked.
The tile's constraints state this as a minimum input delay, counted like
every port budget from the mean clock arrival at the tile's registers, so
that the tile adds no hold delay of its own on these inputs.

The top's flow carries the budget in its own hold check and repair. The
tile's fast-corner view session writes, for each budgeted pin and edge, how
much later than the tile's clock pin the pin must switch beyond the view's
own hold arc: the mean early register clock inside the tile plus the budget,
less the wire from the pin to its first load and less the arc. Once the top's
tree is built, its flow SDC takes off the pin's hold uncertainty and the
clock variation that the top's check adds on the tile's own clock branch
(late less early arrival at the tile's clock pin, less that of the trunk up
to its tile branch), and gives what is left to the pin by ``set_min_delay``,
which OpenSTA adds to the hold arc. The repair after the tree and at global
route and the one-corner hold check before the route ECO all read it, so
that hold delay goes before the broadcast fans out. A check against the fast
view alone passes wherever the tile's own path behind the pin has slack, and
in run release-1.2d it let ``chunk_valid`` reach T0 and T7 27.8 and 27.3 ps
after the tiles' mean clock, inside its 30 ps. On that routed top the new
check read the ``chunk_valid`` pin of T7 4.6 ps short where ``make
boundary-margin`` read 2.7 ps, because the tile's clock pin is a lumped load
at the top and reaches its early clock about 4 ps later than flat.

The budget comes from the routed top of run release-1.1b, which was built
before the tiles had one. ``make boundary-margin`` reads both levels flat at
FF and gives, for each tile and input group, the earliest arrival at a load
inside the tile less the mean early clock at the tile's registers. Each
budget keeps at least 9 ps below the smallest of these margins.

==============================================  ================  ======  ==========
inputs                                          least margin,     budget  remains
                                                release-1.1b
==============================================  ================  ======  ==========
``chunk_data``                                  84.2 ps (T1)      50 ps   34.2 ps
``chunk_valid``, ``chunk_active``,              45.9 ps (T7)      30 ps   15.9 ps
``chunk_first``
``blk_data``, ``blk_valid``, ``blk_load``       29.5 ps (T7)      20 ps   9.5 ps
``scan_in``                                     33.2 ps (T7)      20 ps   13.2 ps
``rst_n``, ``test_mode``, ``scan_en``           not budgeted      0 ps
==============================================  ================  ======  ==========

Run release-1.2b, the first built with these budgets, read ``blk_load``
9.3 ps after the mean clock at T7 and ``chunk_data`` 47.7 ps at T1 in ``make
boundary-margin``, under their budgets. ``blk_load`` leaves one register of
the pass control for each tile, with no repeater, so T7, beside those
registers, gets it early; it now has a budget of its own, 0 ps, and the
tiles repair hold on it as in release 1.1 (one bit a tile). The chunk data
budget is 40 ps, 7.7 ps under the release-1.2b margin.

==============================  ================  ======
inputs                          least margin,     budget
                                release-1.2b
==============================  ================  ======
``chunk_data``                  47.7 ps (T1)      40 ps
``blk_load``                    9.3 ps (T7)       0 ps
==============================  ================  ======

The chunk data started at 30 ps like the chunk controls. A routed tile with
that budget (run tile-trial-1.2c) still took 78 hold buffers on
``chunk_data`` inputs, while the top at its tree (run top-trial-1.2b) had at
least 73.5 ps of hold to spare at every ``chunk_data`` pin against that
tile's fast view. The chunk data therefore has 50 ps.

The tiles at the west end of the spine (T0 and T7) have the smallest margins,
since the input unit and the scan ports sit beside them. In release 1.1 the
tile repaired hold against a minimum input delay of 0, which left 790 hold
buffers in it after its clock tree, most of them on these inputs and two on a
typical path
(``chunk_data[137]`` through ``hold5035``, ``input192`` and ``hold5036`` to
``chunk_data_q[137]``), eight times over.

Broadcast repeaters
-------------------

The chunk broadcast (256 data bits and the three chunk controls) and the block
data (128 data bits and 16 valid bits) each reach the same pin of all eight
tiles. A bit's pins lie on the spine edges of the tiles. Because the north row
is turned by 180 degrees, the pin of a south tile at distance p from the
column's west edge meets the pin of the north tile at W - p, where W is the
tile width (93.58 um), so every point on the spine between them reaches both
with the same wire. The column centre is such a point for every bit.

Each bit therefore gets one repeater (a tap) for each tile column, placed by
``flow/enschede_mf/broadcast.tcl`` after global placement at the x of the
south tile's pin, on the spine's centre line, which spreads a column's 403
taps along it. The tap drives the column's two tile pins. Where an SRAM lies
within 10 um of that point, the tap goes to the strip below or above the SRAM,
alternately from bit to bit. In run top-trial-1.2b all of a column's taps
stood at its centre, and those of column 1, in the window banks' gap,
overflowed the global route there until its extra iterations moved the wires.
In run release-1.2b the top's drop peaked under the taps of column 2. A trial
that spread the bits over 16 heights of the spine (run top-trial-1.2e) came
out with the top's tree 49 ps later after the tree, and the taps went back to
the centre line; a later trial found the cause in the clock tree (a far clock
gate, see Clock tree) with the taps on the centre line too, so the spread
taps were not the cause, but they were not routed, and their drop was never
measured.
The taps form a chain outwards from the column nearest the bit's driver, one
column pitch (105.2 um) a stage, which is about the spacing at which the
wire's delay equals a repeater's. Where that column has columns on both sides,
as column 1 has for the chunk bits, its tap is two taps side by side on the
driver's net, one for each side, so that no tap drives more than one column
pitch of trunk.

=====================================  ==========================================
item                                   value
=====================================  ==========================================
wire, placement estimate               32.3 ohm/um, 0.173 fF/um (platform)
wire, M4 to M6                         11.9 to 20.3 ohm/um, 0.17 to 0.19 fF/um
stage length                           one column pitch, 105.2 um
delay of 105 um at 32.3 ohm/um         0.38 r c L^2 = 23 ps, against about
                                       15 ps for a BUFx4f at SS
leaf tap                               BUFx4f (LVT), two tile pins and up to
                                       about 160 um of wire
tap that drives another tap            BUFx6f (LVT)
chunk bits                             two root taps in column 1 (the bank
                                       gap), chains 1-0 and 1-2-3
block-data bits                        root tap in column 0 (input unit at the
                                       west end), chain 0-1-2-3
taps                                   4 a block bit and 5 a chunk bit, 1,872
                                       in all (run top-trial-1.2g)
=====================================  ==========================================

The script first removes the buffers that synthesis and placement put on these
nets, so that each bit is one net from its driver to the eight tile pins
again, and then inserts the taps. Timing repair keeps every buffer from then
on (``SKIP_BUFFER_REMOVAL``), so that the taps stay, and repair may still
resize them or add buffers where a stage misses its slew or setup.
``make broadcast-report`` counts the buffers on each bit's tree, its wire
and the buffers' power at the virus, and gives the wire against the
rectilinear minimum spanning tree of the bit's driver and tile pins.

In run release-1.2b the 403 trees held 1,682 buffers, 1,612 of them taps,
with 1.11 times the spanning tree's wire on the chunk bits and 1.01 times on
the block bits. Two tap inputs fed from column 1 exceeded the slew limit of
320 ps at sign-off (378.1 and 358.4 ps). A chunk bit's root tap lies in a
strip beside the banks and drives the taps of columns 0 and 2 and a pin
across the banks, up to 323 um of routed wire, which the repair at global
route passed within its margin. Column 1's root is therefore split in two
since then, one tap for each side.

In run release-1.2d a column's taps stood in one row on the spine's centre
line, and the top's worst static drop sat on that row, at a tap of column 2
(``bcast_tap_258_213877``, 11.8 mV or 1.687% on VDD), which put the IR sum of
both levels above release 1.1's. The taps are therefore spread, not strapped.
A bit's tap stands at the x of its south or of its north pin and at a height
within 12 um of the centre line, both taken from a two-dimensional
low-discrepancy sequence over the bits, and a bit takes the same place in
every column, so that the chain between columns keeps its pitch. Any point
between the two pins of a column is as short to both, so the spread adds no
broadcast wire. Points at the pins rather than between them spread a column's
taps evenly over the 52 um that its pins span, since the pins of all bits lie
about the column's centre line. Near an SRAM a tap goes to the strip below or
above it, spread over the strip's height. The root of the chunk broadcast lies
in column 1, whose root taps come in pairs, and the west trunk's tap of each
pair goes two thirds of the way to its child in column 0, which keeps the
path as long and halves the taps in column 1's strips. Decap does not serve,
because the analysis is static and a decap cell draws only its leakage. No
strap is added, so the broadcast keeps every track of release 1.2.

ECO readiness
-------------

Release 1.3 prepares the block for a change after tapeout, with the function,
outline, clocks and targets of release 1.2. A fix must be possible in the
metal and via layers alone, from the routed database of the release, and
software must be able to tell the revised part from the first.

Spare cells
~~~~~~~~~~~

Each level carries groups of spare cells on a regular grid. A group holds the
kinds that a small logic or timing fix needs, 15 cells in all:

=====================  ===========  =====
kind                   master       cells
=====================  ===========  =====
inverter               ``INVx2``    2
buffer                 ``BUFx4f``   1
NAND                   ``NAND2x1``  2
NOR                    ``NOR2x1``   2
AND-OR-invert          ``AOI22x1``  1
OR-AND-invert          ``OAI22x1``  1
XOR                    ``XOR2x1``   1
AND-OR                 ``AO22x1``   1
delay cell             ``HB4xp67``  1
scan flop              ``SDFHx1``   1
tie high               ``TIEHIx1``  1
tie low                ``TIELOx1``  1
=====================  ===========  =====

The tile holds a 3 x 3 grid of groups, about 31 x 25 um apart, so that no
point of its core is more than about 20 um from a group in a straight line.
That is 135 spare cells a tile. The top holds two rows of 14 groups along the
spine, at a quarter and three quarters of its height and about 31 um apart, one
group at the spine's west end, one in each strip between a window bank and a
tile row, two in the west channel of each tile row and one in each other
channel between tile columns, 0.4 of the way from the spine to the die's edge:
43 groups and 645 spare cells, about 1.8% of the top's own cells. A grid point
over an SRAM moves to the nearest free span beside it. The first layout, two
rows 36 um apart and one group a west channel (26 groups), left repair
buffers in the channels up to 35 um from a group, the ports at the spine's
west end 32 um and the strips beside the window banks 26 um, against about
25 um. A trial placement of this layout left no cell farther than 22.3 um.

A flow script places the groups after global placement, each at the legal
site nearest its grid point, before detailed placement. Spare cells are RVT
and are named ``spare_*``. Their inputs are tied through the tie cells of
their own group and their outputs are left open, so they add leakage only.
The gates are dont_touch, so that repair and buffer removal keep them. The
flops are left free, because a dont_touch flop stops the tree builder. They
are neither stitched into a chain nor clocked, and their clock pins are tied.

Every count of registers, clocks, chains or cell classes in the project's own
checks names the spare cells as a class of their own, with the reason: the
flow's check for unclocked registers after placement, the scan targets of
``make floorplan-check`` and ``make top-targets-check``, the flop count of
``make scan-shift`` and the classes of ``make power-breakdown``. A spare
flop's tied clock pin is the one unclocked register pin that these checks
accept. ``make spares`` checks the groups of both levels.

Revision
~~~~~~~~

Software reads the part's revision in two fields: the version field of the
ID register (``ID[15:8]``, 1) and the version of the TAP's IDCODE (bits 31:28,
0). Both are driven by the wrapper ``mf_revision``, which holds one
``TIEHIx1`` and one ``TIELOx1`` for each bit, placed side by side. The bit's
net is on the cell that gives its present value, and the other cell's output
is open. A metal-only change moves the net to the other cell, and with it
the bit that software reads. The cells are instantiated behind the wrapper,
like the clock gates, and are dont_touch, so that synthesis keeps every pair
and the read multiplexers cannot fold the values into constants. Release 1.3
keeps the values of release 1.2 (specification, RTL freeze).

Base database and ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` keeps the base database of each level beside its views: the
routed database, its DEF, the GDS and the SDC of each mode, each with its
digest in the level's manifest. The GDS is written without time stamps, so
that a clean ``make signoff`` at the release commit, with the pinned thread
counts, gives the same digests. The release record states them.

An ECO is a stage on that database. It first rebuilds its start from the
release commit and compares the digests with those of the release record,
and it stops if any of them differs. An RTL or test change is a patch in
``eco/`` that make applies to a copy. The stage repairs only by reconnecting
``spare_*`` cells and by metal. It runs no threshold-voltage swap and no hold
pass of the route ECO, because a swap changes a base layer. The ECO has its
own sign-off configuration, with the same limits and a ``[frozen]`` table that
keeps ``base_layers``, ``pins`` and ``outline``.
