top-place-2: top placement and global route on the routed tile's views
=======================================================================

The top was synthesized afresh from commit 0de9ce2 and placed on the
floorplan of commit 1abc7ac: die 433.62 x 216.81 um (2:1), a 64.53 um spine,
channels of 11.44 to 11.98 um, the north row at R180, the window banks at
x = 123.11 to 204.75 um with a 15.14 um gap between them, and a placement
density of 0.50. The tile's views were the ones written from the routed tile
(``6_final`` with its extracted parasitics), copied to
``build/flow_top/tile_views_6_final/`` before the run so that the tile flow
could not change them under it. The base variant was run with the Makefile's
top flow command on six threads and ``TILE_VIEWS`` pointed at that copy,
through the flow's ``synth``, ``floorplan`` and ``place`` targets and then the
recipes of ``top-place-report`` (``TILE_CLOCK_LATENCY`` of 175 and, for
comparison with r6, 166) and ``top-congestion``.

.. image:: top-place-2.png

Cells are coloured by unit as in top-place-1: red is the result path (run
merge, best per block, records), gold the window and bank select, green pass
control, purple MBIST and grey the flow's buffers. ``make top-congestion``
draws this picture and the congestion map below into the flow's reports
(``top_layout_small.png`` and ``top_congestion_small.png``), with
``scripts/layout_png.py`` and ``scripts/congestion_png.py``.

Changes since top-place-1
-------------------------

=====================================  ==================  =====================
item                                   top-place-1         top-place-2
=====================================  ==================  =====================
die (um)                               429.30 x 214.65     433.62 x 216.81
spine (um)                             60.48               64.53
north row                              MX                  R180
tile pins on the spine edge            leads and exits     leads at the west end,
                                       spread along it     exits at the east end
bank select gap (um)                   11.68               15.14
global-route layer adjustments         the platform's      M2, M3 0.25, M4 0.20,
                                                           M5 0.15, M6, M7 0.10
tile views                             ``3_place``         ``6_final``
tile instances                         ``u_tile0`` ..      ``g_tile[t].u_tile``
merge inputs                           with                without
                                       ``run_edge_valid``  ``run_edge_valid``
bank select registers in the RTL       1                   32 (one a byte lane)
=====================================  ==================  =====================

The north row was turned from MX to R180, and the tile's pins were regrouped
so that lead bit j and exit bit j run in the same direction at the two ends of
its spine edge. Each exit vector then lies beside the lead vector of the next
block, and none crosses a window bank. The spine was raised to 64.53 um, the
tallest that keeps the outline at 2:1 with channels under 12 um around the
93.86 x 74.86 um tile, which widens the strips beside the banks from 6.8 to
8.9 um. The implementation plan's Floorplan section derives the outline. The
bank select gap was widened because the logic on the 1,024 bank pins spilled
out of the narrower gap and its wires overflowed M6 over the banks. The
placement density stayed at 0.50, which holds that logic in the gap, after r2
and r3 had tried 0.35. The layer adjustments in
``flow/enschede_mf/fastroute.tcl`` leave M2 and M3 the reserve that detailed
routing needs at the cell pins and give the long wires on M5 to M7 more of
their tracks.

The tiles are now instantiated in a generate loop. ``find_tile`` in
``flow/enschede_mf/floorplan.tcl`` placed all eight by their new names, and
``scripts/top_place_report.tcl`` found all seven block boundaries with its new
pattern (no exit or lead vector crosses a bank centre).

Global route
------------

The runs between top-place-1 and this one were made in variants r2 to r6 of the
top flow, all with the R180 north row and the current layer adjustments.

=======  ==============================================  ==========  ===============
run      change                                          overflow    wire length
                                                                     (um)
=======  ==============================================  ==========  ===============
r2       R180, old tile pin order, gap 11.7 um,           5,691       798,457
         density 0.35
r3       tile pins grouped at the edge ends               548         614,588
r4       gap 15.14 um, density 0.50                       0           553,488
r5       as r4, density 0.40                              0           573,371
r6       as r4, rerun as the base variant                 0           553,488
this     current RTL, routed tile's views                 0           553,360
=======  ==============================================  ==========  ===============

In r2 the exit and lead pins were still spread over the whole spine edge of
the tile, so 640 exit and lead vectors of boundaries 0/1, 1/2, 5/6 and 6/7
crossed a bank. Grouping them at the edge ends took the crossings to 0 and the
overflow to 548, of which 398 were on M6, over the banks beside the bank
select gap. The wider gap and the density of 0.50 cleared it. A density of
0.40 also routed, with 4% more wire.

The global route's summary line of this run, after four extra iterations::

    Total          5852024        858754           14.67%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 553360 um

M6 is the fullest layer at 22.2%, then M4 at 18.5% and M2 at 17.9%. In the
congestion map below, the router's bins are averaged over 2.3 um squares:
white is under 50% of the resources in use, then pale yellow to 70%, orange
to 85%, red to 100% and dark red full. The tiles read full because their
obstructions block every layer up to M6. No bin is over 100%. The busiest
parts of the spine are the strips beside the banks and the banks themselves,
whose lower layers are blocked.

.. image:: top-place-2-congestion.png

Placement
---------

The placer's and repair's own lines::

    [INFO RSZ-0038] Inserted 2441 buffers in 507 nets.
    [INFO GPL-1014] Final placement area: 4561.16 (+6.00%)
    [INFO RSZ-0038] Inserted 99 buffers in 67 nets.
    Design area 64787 um^2 70% utilization.

The top has 34,583 cells after placement, 2,103 of them the flow's buffers,
against 34,340 and 1,966 in r6. The run merge is 19,241 of them.

Timing
------

Timing is at SS with ``estimate_parasitics -placement`` and the tile's slow
view, before the clock tree. The top's registers and SRAMs are given the tile
view's clock latency on their clock pins (175 ps for the routed view, 166 ps in
r6 for the view from the tile's clock tree), because the tree will be balanced
to it. The row at 166 ps compares the two runs at the same latency.

=====================================  ============  ============  ============
figure (ps)                            r6, 166 ps    this, 166 ps  this, 175 ps
=====================================  ============  ============  ============
WNS                                    -156.4        -109.0        -118.0
TNS                                    -47,629       -12,465       -16,133
top's own paths                        +7.7          +7.7          +7.7
into the tiles (``chunk_data``)        -156.4        -109.0        -118.0
into the tiles (``blk_data``)          +128.9        +94.2         +85.2
out of the tiles (``run_lead``)        +179.0        +173.9        +182.9
out of the tiles (``run_exit``)        +184.4        +164.7        +173.7
=====================================  ============  ============  ============

Every failing endpoint but one is a ``chunk_data`` pin, worst at the far tiles
T4, T3 and T5. The worst path is still the bank select::

    u_window/select_q[0]$_SDFF_PN0_/QN (DFFHQNx3)   fanout  5   267.9
    u_window/_1357_/Y (INVx4)                       fanout 32   334.7
    u_window/place9012/Y (BUFx6f)                   fanout 41   418.1
    u_window/place9011/Y (BUFx6f)                   fanout 13   467.7
    u_window/_1723_/Y (AO21x2, bank mux)                        575.7
    three repeaters                                             916.8
    g_tile[4].u_tile/chunk_data[171]                            922.8
    slack                                                      -118.0

The select replication did not survive synthesis. The netlist holds one flop,
``u_window/select_q[0]$_SDFF_PN0_``, and the 32 wires ``select_q[0]`` to
``select_q[31]`` that ``(* keep *)`` preserves are all driven by it. The 32
registers have the same data, clock and reset, so synthesis merges them into
one, and the attribute keeps only the wires. The gain over r6 comes from a
different buffer tree that the placer built on the single flop, which reaches
the bank mux 401 ps after its clock against 467 ps in r6, and from a smaller
setup time at the tile's pin in the routed view (43.6 against 52.5 ps on the
worst pins). To keep 32 flops, each byte lane's register must be a cell that
synthesis does not merge, for example a small module per lane kept as its own
hierarchy.

The only other failing endpoint is ``scan_out[13]``, which T3's scan chain
drives to the west edge through four repeaters. It reads -6.4 ps against the
functional SDC's 380 ps output delay, whatever the latency of the top's
registers. The worst path of the top's own logic ends at
``u_result/u_record_fifo/rec_tdata[2]`` (+7.7 ps). Without the latency the
input ports read short: ``rec_tready`` into ``u_result/result_room`` at
-12.7 ps.

Not run
-------

Clock tree, timing repair, detailed route and hold. The same figures were not
taken with the view from the tile's clock tree on this RTL, so the change of
view and the change of RTL are not separated in the table.
