Enschede-MF implementation plan
===============================

Enschede-MF is built as eight copies of one hardened tile, ``mf_tile``, placed
in two rows of four along a central spine that holds the four SRAMs and the
top's own logic. Each cycle the top reads one 32-byte window chunk and
broadcasts it to all eight tiles. Each tile compares it with its own 16 input bytes
and returns its best run and the runs that leave its block. The top joins runs
across the seven block boundaries, keeps the best per block and sends the
records. Behaviour at the ports is given in the specification and the
interface.

The figures below are estimates until placement, routing and IR runs give
measured ones. A figure that depends on an SRAM path rests on the SRAMs'
typical-only Liberty views and stays an estimate after the runs.

Units
-----

The table gives the plan's estimate at ``TILE_BYTES`` = 16 beside the count
of the first synthesis (runs tile-place-1 and top-place-1, recorded with the
choice of T in the runs folder). The tile's split by unit comes from a
hierarchical synthesis, which keeps module edges and counts about 30% more
than the flat netlist that is built.

=========================  ================================================  =====  ===========  ===============
unit                       modules                                           level  plan         first synthesis
=========================  ================================================  =====  ===========  ===============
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
=========================  ================================================  =====  ===========  ===============

The design is therefore about 236,000 cells rather than 206,000. T=12 would
give about 175,000, further from the planned size, so T stays at 16. The run
merge is the largest unit of the top: 224 five-bit adders and 224 six-bit
compare-selects, sized by the flow for the 620 ps boundary stage. Its exit and
lead inputs come straight from the tiles' output registers.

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
window-write reads. The record FIFO holds 256 records, and a pass starts only
when its own records fit beside those already reserved.

Pipeline and latency
--------------------

Cycle 0 is the cycle in which a bank registers the address of chunk 127, the
last chunk of a pass. The specification's latency bound is 14 cycles from there
to the pass's record at the port without backpressure. All eight records become final only
after the last chunk and the port moves one record a cycle. The bound is
therefore counted to the eighth record.

=====  ==========================================================  ==================
cycle  stage                                                       placed in
=====  ==========================================================  ==================
0      window bank read                                            banks
1      bank select and broadcast into the tile input registers     bank gap to tiles
2      compare, run values and diagonal carry into the run         tile
       register
3      lead completion (leads of chunk c leave with chunk c+1,     tile
       exits delayed to match), max tree first half
4      max tree second half, merge add and first compare level     tile, merge sites
5      merge second level                                          merge sites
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
``lite_clk``   ``s_axil_aclk``   1,886 ps, 5 ns in shift    small tree, padded to the mean
                                                            arrival of ``clk``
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

The tile holds about 25,000 cells of about 0.14 um2 on average and is planned
at 52% utilization. The utilization is low because the compare array is bound
by wires rather than cells. The hardened tile is 93.86 x 74.86 um. Two tile
rows and the spine set the height of the top, its width is twice that, and the
spine of 64.53 um is the tallest that keeps the outline at 2:1 with channels
below 12 um. The sizes below are those of the placed top in run top-place-2.

===================================  =========================
dimension                            um
===================================  =========================
west channel (pins and clock trunk)  11.66
four tile columns                    4 x 93.86 = 375.44
three channels between columns       11.55, 11.55 and 11.98
east margin                          11.44
**width**                            **433.62**
south margin                         1.08
two tile rows                        2 x 74.86 = 149.72
south row to spine                   0.20
spine                                64.53
north margin                         1.28
**height**                           **216.81**
===================================  =========================

The outline is 433.62 x 216.81 um (0.094 mm2), exactly 2:1, and no channel is
wider than 12 um. The channels start equal at 11.64 um and differ by the
0.432 um grid on which the tiles are placed, which keeps their M5 pins on the
top's tracks. The spine is centred on the die with both edges on the row grid,
and the margins of 1.08 and 1.28 um leave the tile rows inside the core.

Blocks snake so that block b and b+1 are always neighbours: T0 to T3 run west
to east in the south row and T4 to T7 east to west in the north row. The north
tiles are rotated by 180 degrees (R180). This puts their pins on the spine edge
and, because the north row runs east to west, also points their lead pins
toward the previous block.

======  ================  ========================  ==========================
column  x (um)            south row, R0,            north row, R180,
                          y 1.08 to 75.94 um        y 140.67 to 215.53 um
======  ================  ========================  ==========================
0       11.66 to 105.52   T0                        T7
1       117.07 to 210.93  T1                        T6
2       222.48 to 316.34  T2                        T5
3       328.32 to 422.18  T3                        T4
======  ================  ========================  ==========================

The tile brings all its 754 signal pins out on its spine edge, against 977
alternate M5 tracks on 93.86 um. From west to east in R0 they are the lead
outputs (``run_lead``, 160 bits) from 1 um off the west end, the block-load
inputs, the first half of the chunk inputs, the clock at 46.90 um, the second
half of the chunk inputs and the chunk controls, the best outputs, scan, test
mode and reset, and the exit outputs (``run_exit``, 160 bits), which end 1 um
from the east end. Lead bit j and exit bit j run in the same direction, so in
both rows exit pin j of block b and lead pin j of block b+1 stand the same
distance apart for every j.

The window banks sit back to back under tile column 1 (T1 and T6), bank 0
mirrored (MY) so that both pin edges face a gap of 15.1 um between them. The
gap holds the logic on the 1,024 bank pins: the bank select, the chunk assembly
for window writes, the BIST write gating and the MBIST compare of the bank read
data. With a gap of 11.7 um that logic spilled out of it and its wires
overflowed M6 over the banks. The pair spans x = 123.11 to 204.75 um, centred
on column 1, and y = 85.01 to 131.81 um, which leaves a strip of 8.9 um above
and below it in the spine. The broadcast then reaches the centre of column 3
in about 210 um. The staging SRAM (x = 14.26 to 30.98 um) and the record FIFO
(x = 31.12 to 39.48 um, MY) sit at the west end of the spine with their pins
facing the port logic, beside the AXI4-Lite, TAP and BIST logic.

Each block boundary has a merge site in the spine, one channel either side of
the boundary, which no macro covers. The exit pins of block b and the lead pins
of block b+1 lie in groups of 15.3 um at the ends of the tiles' spine edges, on
either side of the merge site, and reach it by short vertical hops.

==========  ================  ==================  ==================
boundary    merge site x      exit pins x (um)    lead pins x (um)
            (um)
==========  ================  ==================  ==================
0/1         99.7 to 122.9     T0, 89.2 to 104.5   T1, 118.1 to 133.4
6/7         99.7 to 122.9     T6, 118.1 to 133.4  T7, 89.2 to 104.5
1/2         205.1 to 228.3    T1, 194.7 to 209.9  T2, 223.5 to 238.8
5/6         205.1 to 228.3    T5, 223.5 to 238.8  T6, 194.7 to 209.9
2/3         310.9 to 334.1    T2, 300.1 to 315.3  T3, 329.3 to 344.6
4/5         310.9 to 334.1    T4, 329.3 to 344.6  T5, 300.1 to 315.3
3/4         410.6 to 433.6    T3, 405.9 to 421.2  T4, 405.9 to 421.2
==========  ================  ==================  ==================

The groups of T1 and T6 lie beside the banks: the leads of T1 and the exits of
T6 overlap bank 0 in x by up to 10.2 um, and the exits of T1 and the leads of
T6 overlap bank 1 by up to 10.1 um. Their vectors run in the strips beside the
pair, and none crosses the centre line of a bank.

All signal pins of the top are on the west edge, within the 64.5 um of the
spine where possible. The 300 signal ports need far fewer than the 1,340 M4
tracks there. ``clk`` and ``s_axil_aclk`` enter at the southwest corner.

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

A 46.8 um bank has 46.8 / 0.064 = 731 M6 tracks over it. No M6 strap is run
over the banks. Their M4 rails are fed from M5 straps, which are joined to the
M7 straps by via stacks that take about 40 M6 tracks. About 690 tracks are
usable. The two 8.9 um strips beside the pair add about 2 x (184 M4 + 138 M6)
tracks, of which about 500 remain after the spine's own straps.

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

Over bank 0 the total equals the M6 tracks alone. Only the broadcast, the
block-load bus and the results are routed over the banks (551 tracks, 80% of
M6) and the narrow groups use the strips. With the strips, bank 0 is at about
58% of about 1,190 tracks. The exit and lead vectors (7 x 2 x 32 x 5 = 2,240
bits) cross no bank, because the pin plan and the R180 north row put each
vector beside its merge site. Mirroring the north row about the x axis alone
would leave the lead pins of T6 at its west end and its exit pins at its east
end, so its 320 exit and lead bits would cross both banks. Bank 0 would then
need about 1,010 tracks, 85% of all the tracks over it, strips included.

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
80 ps.

The tree builder does not balance the hand-built trunk against its own trees,
nor the tiles against either, so the flow's clock script adds delay buffers
where each branch and each leaf starts until every leaf's mean arrival at SS
meets the latest one. A tile's registers count at its clock pin plus the
latency that the tile's timing view gives (166.6 ps mean at SS in tile-route-2).
``lite_clk`` is padded to the same mean arrival as ``clk``.

========================================  ===========  ==============  =======
part, SS (ps)                             plan         top-route-1     limit
========================================  ===========  ==============  =======
trunk and branches, port to tile pin      about 300    320 to 345
tile, clock pin to registers              about 250    153 to 180
**port to every register**                about 550    474.6 to 523.2  595
**skew across tiles and top**                          48.7            100
========================================  ===========  ==============  =======

At FF the same tree reads 292.8 to 341.6 ps, with 48.9 ps of skew. The figures
of top-route-1 come from the flow after the tree and its repair, with the
tiles taken from their views. The flat measurement over every register is
``make clock-tree-report``.

Power grid and IR drop
----------------------

=======  ==================================  ==========================================
layer    tile                                top
=======  ==================================  ==========================================
M1, M2   rails                               rails in the spine
M3, M4   signals                             signals, SRAM rails on M4
M5       signals, vertical straps            signals, vertical straps in the spine and
                                             over the SRAMs
M6       signals, horizontal straps, power   signals, horizontal straps in the spine
         pins                                except over the window banks
M7       not used                            signals, vertical straps joined to the tile
                                             M6 pins
M8, M9   not used                            power only, mesh of about 40% a rail
=======  ==================================  ==========================================

Bumps sit at 50 um pitch over the whole outline, alternating VDD and VSS. On
the 433.62 x 216.81 um outline of the first placements the grid has 8 x 4 = 32 bumps, 16 of each rail, centred at
x = 41.81 + 50i and y = 33.41 + 50j um. Each bump feeds the M9 straps under it,
and those points are the IR sources at the top.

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
top of its Liberty power, 18 mW in all. The virus is estimated at about 220 mW
(2.6 W/mm2), roughly 20 mA for each VDD bump. A mesh as sparse as the
platform's would give about 4% at the top, and the M8 and M9 mesh is sized
for the virus density instead. The drop is expected to peak over the comparator arrays of
T1 and T6, above the window banks.

In the routed top of run top-route-1 the drop peaked instead in the bank
select gap, where the buffers on the 1,024 bank pins draw over 10 W/mm2, at
2.68% against 1.8%. The spine therefore carries two sets of 0.12 um M5 straps
every 5.4 um (one rail every 2.7 um), two more M6 pairs in each spine strip
beside the window banks, which cross no bank, and three M7 pairs every 5.4 um.
Run top-route-2 read 1.35% with that grid. With the tile of run tile-route-2
the two levels add up as follows, against the limit of 3%.

====  ======  ======  ======  ==========
rail  tile    top     sum     sum x 1.25
====  ======  ======  ======  ==========
VDD   0.587%  1.303%  1.890%  2.363%
VSS   0.496%  1.346%  1.842%  2.302%
====  ======  ======  ======  ==========

Vt mix
------

SLVT cells may make up at most 28% of the cells in each tile and in the top.
Synthesis maps to RVT, and timing repair moves cells to LVT and then SLVT only
on failing paths. The share is counted after each repair step. The paths
expected to need SLVT are the diagonal carry, the broadcast into the far tiles
and the exit and lead hop into the merge.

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

The broadcast is the tightest boundary path. It starts at the bank's clock to
output of 218 ps in the typical Liberty view, counted as 240 ps with the 10%
derate on the SRAMs, instead of at a flop, and it ends in the far tiles, which
have both the latest clock and the latest data. The exit and lead hop back to
the merge is the other path at risk. The pin plan keeps it to a short vertical
wire, and the merge site then holds only the 5-bit add and the first compare
level.
