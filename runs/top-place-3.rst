top-place-3: top placement with one bank select register a byte lane
=====================================================================

The top was synthesized afresh from the RTL of commit 4ba5d3b, in which each
byte lane's bank select register is an instance of ``mf_lane_select``
(``u_window/g_lane[k].u_select``) kept as its own hierarchy. That RTL is the
one of commit 5c23a14 with the result path's assertions armed after a reset,
which adds no cell to the netlist. Floorplan, flow settings and tile views are
those of top-place-2: the views of the routed tile in
``build/flow_top/tile_views_6_final/``, six threads, and the Makefile's top
flow command run directly in the flow variant ``p3`` through ``synth``,
``floorplan`` and ``place``, then the recipes of ``top-place-report``
(``TILE_CLOCK_LATENCY`` of 175) and ``top-congestion``.

.. image:: top-place-3.png

Colours are as in top-place-2. The bank select cells (gold) now sit in the
gap between the banks as a column next to the bank multiplexers.

Bank select
-----------

The netlist and the placed database hold 32 select flops,
``u_window/g_lane[0].u_select/select_q$_SDFF_PN0_`` to ``g_lane[31]``, each a
``DFFHQNx1``. In top-place-2 synthesis had merged the 32 registers into one,
which drove the 1,024 bank multiplexer inputs through an inverter of fanout
32 and two levels of placement buffers. Each flop now drives one byte lane
through two small inverters, so the select reaches the bank multiplexer 427
ps after the clock edge against 576 ps before. The select path to the former
worst pin now has slack to spare::

    u_window/g_lane[23].u_select/select_q$_SDFF_PN0_/QN  fanout 1    232.2
    u_window/g_lane[23].u_select/_2_/Y (INVx2)           fanout 9    255.5
    u_window/_1688_/Y (INVx1)                            fanout 8    305.8
    u_window/_1900_/Y (AO21x2, bank mux)                             427.1
    three repeaters                                                  750.7
    g_tile[4].u_tile/chunk_data[191]                                 759.0
    slack                                                             +4.1

Results
-------

Timing is at SS with ``estimate_parasitics -placement`` and the tile's slow
view, with the top's registers and SRAMs clocked 175 ps late as in
top-place-2.

=====================================  ==================  ==================
figure                                 top-place-2         top-place-3
=====================================  ==================  ==================
bank select flops in the netlist       1                   32
WNS (ps)                               -118.0              -111.8
TNS (ps)                               -16,133             -11,753
top's own paths (ps)                   +7.7                +3.7
into the tiles, ``chunk_data`` (ps)    -118.0              -111.8
into the tiles, ``blk_data`` (ps)      +85.2               +111.1
out of the tiles, ``run_lead`` (ps)    +182.9              +187.1
out of the tiles, ``run_exit`` (ps)    +173.7              +187.3
out of the tiles, ``scan_out`` (ps)    -6.4 (bit 13)       -6.1 (bit 15)
global-route overflow                  0                   0
wire length (um)                       553,360             555,052
cells after placement                  34,583              34,854
flow buffers among them                2,103               2,001
design area (um2)                      64,787              64,824
=====================================  ==================  ==================

The worst path of the top's own logic ends at
``u_result/u_record_fifo/second_data[0]``. Without the latency the worst
endpoint is again ``u_result/result_room``, fed from ``rec_tready``, at
-13.0 ps.

The placer's and the global route's own lines::

    [INFO RSZ-0038] Inserted 2453 buffers in 507 nets.
    [INFO GPL-1014] Final placement area: 4588.85 (+5.90%)
    [INFO RSZ-0038] Inserted 141 buffers in 73 nets.
    Design area 64824 um^2 70% utilization.
    Total          5852005        860836           14.71%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 555052 um

The route needed five extra iterations. M6 is again the fullest layer at
23.0%, then M4 at 18.0% and M2 at 17.7%. No exit or lead vector crosses a
bank. The congestion map uses the colours of top-place-2.

.. image:: top-place-3-congestion.png

What remains
------------

The worst path now starts in the bank itself. Every failing ``chunk_data``
endpoint is on the far tiles (T4 -111.8, T3 -106.2, T5 -100.1, T2 -97.7 ps),
on paths of this form::

    u_window/u_window1/u_ram/rd_out[191]          clock 175.0   414.8
    u_window/_1899_/Y (AND2x2)                                  443.4
    u_window/_1900_/Y (AO21x2, bank mux)   24.1 fF, slew 190    543.0
    place6865, place6864, place6862 (BUFx6f, BUFx5, BUFx3)      866.5
    g_tile[4].u_tile/chunk_data[191]                            874.9
    slack                                                      -111.8

The SRAM's read takes 240 ps and the wire from the bank multiplexer to the
far tiles about 330 ps, the last repeater a BUFx3 at 149 ps. The placement's
repair sizes for slew and capacitance only. Timing repair, which would size
the multiplexer and the repeaters, runs with the clock tree and has not been
run on this design. If it cannot recover 112 ps, the spare pipeline cycle
between the bank read and the record must be spent on a register in the
broadcast.

``scan_out[15]`` fails by 6.1 ps against the functional SDC's 380 ps output
delay, on a chain of five repeaters from T3 to the west edge.

Not run
-------

Clock tree, timing repair, detailed route, hold and the fast corner. The
report was not repeated at 166 ps. The figures rest on the routed tile's
abstract views. The event counters of commit 0f46101 in pass control landed
after this synthesis and are not in the netlist.

Setup repair on the placement
-----------------------------

To see how much of the 112 ps the resizer can recover, timing was repaired on
a copy of p3's ``3_place.odb`` with ``scripts/top_place_repair.tcl``. It reads
the same slow and fast libraries, the floorplan SDC and the project's layer
parasitics, estimates parasitics from the placement, and clocks the top's
registers and SRAMs 175 ps late as the report does. It then runs
``repair_design``, ``repair_timing -setup``, ``repair_design`` again,
``repair_timing -setup -skip_buffer_removal``, ``detailed_placement`` and
``check_placement``. The command line, with ``R`` the copy's folder::

    build/flow_top/p3.sh run RUN_SCRIPT=$PWD/scripts/top_place_repair.tcl \
      RUN_LOG_NAME_STEM=top_place_repair TILE_CLOCK_LATENCY=175 \
      REPAIR_INPUT_ODB=$R/3_place.odb REPAIR_SDC=$R/2_floorplan.sdc \
      REPAIR_OUTPUT_ODB=$R/3_place_repaired.odb

The run took about three minutes on six threads. The first timing pass
removed 63 of the placement's repeaters and swapped
226 cells to LVT. It closed the design at +0.1 ps but left 27 repeater inputs
on the far tiles' wires between 321 and 501 ps against the SDC's 320 ps slew
limit. The second ``repair_design`` buffers those 16 nets again, after which
the second timing pass finds no violation. The tool's lines::

    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0038] Inserted 5 buffers in 3 nets.
    [INFO RSZ-0094] Found 302 endpoints with setup violations.
    [INFO RSZ-0059] Removed 63 buffers.
    [INFO RSZ-0040] Inserted 33 buffers.
    [INFO RSZ-0051] Resized 299 instances: 73 up, 0 up match, 0 down, 226 VT
    [INFO RSZ-0034] Found 16 slew violations.
    [INFO RSZ-0038] Inserted 16 buffers in 16 nets.
    [INFO RSZ-0098] No setup violations found
    Total Placement Failures:          0
    max displacement            5.3 u
    delta HPWL                    1 %

Legalisation moved cells by 5.3 um at most and cost 0.4 ps, so two
``chunk_data`` endpoints of T4 remain just short. ``check_placement`` reports
no error, so the placement is legal.

=====================================  ==================  ==================
figure at SS, 175 ps latency           placed (p3)         repaired
=====================================  ==================  ==================
WNS (ps)                               -111.8              -0.3
TNS (ps)                               -11,753             -0.3
failing endpoints                      302                 2
into the tiles, ``chunk_data`` (ps)    -111.8              -0.3
into the tiles, ``blk_data`` (ps)      +111.1              +111.3
slew violations                        64                  45
instances                              43,583              43,574
design area (um2)                      64,824              64,830
=====================================  ==================  ==================

The 45 slew violations left are ``scan_en``, ``test_mode`` and the 43 clock
gates' ``SE`` pins, which the placement leaves unbuffered. Those pins were
among the 64 before the repair too. The worst path is still a bank read to
T4, now with two repeaters::

    u_window/u_window1/u_ram/rd_out[166]          clock 175.0   414.8
    u_window/_1734_/Y (AND2x2)                                  444.3
    u_window/_1735_/Y (AO21x2, bank mux)   17.8 fF, slew 142    524.9
    place7167, place7166 (BUFx6f, BUFx6f)                       691.1
    g_tile[4].u_tile/chunk_data[166]       slew 323.5           794.5
    slack                                                        -0.3

Placement repair can therefore close the broadcast without a pipeline
register, at the cost of LVT cells on the bank read paths. The margin is
nil, however, and it rests on the assumed 175 ps latency and on the
placement's wire estimate. The 323.5 ps slew at the tile pin is not among the
violators, so no limit is checked at the tiles' pins. Hold, the fast corner, the
clock tree and global-route parasitics were not examined on the repaired
database, and it has not been taken into the flow.
