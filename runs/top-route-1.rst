top-route-1: the top with scan, its own clock trunk and routing
===============================================================

The top of commit 72463bd was taken from synthesis through scan insertion,
placement, the clock tree and global route with the flow of commit 26d8911
(``make top-gds``, six threads) on the routed tile's views of tile-route-2.

.. image:: top-route-1.png

The picture is the routed database. Registers are coloured by
submodule (the merge red, the window orange, pass control green, input cyan,
records and the record FIFO purple); the eight tiles and four SRAMs are the
hatched boxes.

What changed since top-place-3
------------------------------

- Scan: 2,877 flops of the top are scan flops in four chains stitched by
  placement, three on ``clk`` (933, 933 and 934 flops) and one on ``lite_clk``
  (77), on ``scan_in[35:32]``, each with a buffer on its ``scan_out``. The 87
  flops on ``tck`` stay out: the TAP's 69, which have the asynchronous
  ``trst_n``, and the 18 of the MBIST status synchronizer. The stitch keeps the
  first stage of the core reset synchronizer off the end of chain 32.
- The flow reads ``enschede_mf_flow.sdc``, which leaves ``scan_en`` and
  ``test_mode`` free, so that repair buffers the enable and fixes shift hold.
- Setup repair after placement (``place_repair.tcl``) clocks the top's
  registers 166.6 ps late, the mean latency of the tile's view, and the SRAMs
  80 ps earlier than that, as the tree will.
- Clock tree: three BUFx12f from the southwest corner up the west channel and
  along the spine to a hub at the centre (216.3, 108.1 um), 320.9 um in all.
  The hub drives the register tap and the tile branch (a halfway buffer, a
  column buffer and one buffer a tile). The tree builder builds only the tap
  net, the 43 gated nets, ``s_axil_aclk`` and ``tck``. Each SRAM has its own
  buffer and is clocked about 80 ps ahead of the registers, which meets its
  50 ps input hold without buffers. Delay buffers then balance every branch and
  every leaf to the latest leaf's mean arrival (``cts_repair.tcl``).
- The bank select gap is derived from the merge sites (14.50 um), because the
  routed tile is 93.58 x 74.58 um against the placed view's 93.86 x 74.86, and
  a fixed gap put a bank over a merge site.

Figures
-------

Setup at SS, hold at FF, from the flow's reports (ps):

=====================  =========  ======  ================  =========================================
stage                  WNS        TNS     hold              other
=====================  =========  ======  ================  =========================================
placement              -127.3     -1,760  n/a               before the repair hook, ideal clocks
placement, repaired    0.0        0       n/a               registers 166.6 ps late
clock tree, repaired   -28.1      -290    +5.0              943 hold buffers
global route           -48.8      -204    0 violations      overflow 0, 590,689 um, 95 hold buffers
=====================  =========  ======  ================  =========================================

Clock insertion from ``clk`` to every register, tiles counted from their first
to last register through the view's latency: 474.6 to 523.2 ps at SS (skew
48.7 ps), 292.8 to 341.6 ps at FF (skew 48.9 ps), against 595 ps and 100 ps.
The SRAMs are clocked at 386 to 411 ps at SS.

Global route used 17.5% of M2, 13.0% of M3, 19.5% of M4, 15.0% of M5, 24.5%
of M6 and 2.0% of M7, with no overflow.

The worst paths after global route all start at ``rec_tready`` (425 ps input
budget) and end in ``u_result`` (``result_room`` -48.8 ps, ``result_idle``
-32.6 ps, ``outstanding[8:4]`` -19.5 to -29.0 ps), through ten levels of logic.
They lose about 90 ps to OCV on the reference clock path, which the capture
path does not share. ``result_room`` launches its own paths with 143 ps to
spare, so a later clock on these registers would close them. Next are
``g_merge[1]`` group length -5.2 ps (tile ``run_exit``), tile 3 ``scan_in[2]``
from its port -2.0 ps and the record FIFO SRAM's ``wd_in[0]`` -1.2 ps.

Detailed route and GDS
----------------------

The first detailed route ran 84 minutes on six threads and was stopped 80%
through its second pass with 3,999 violations (13,650 after the first pass,
most on M2 at cell pins: end-of-line keep-out 4,209, recheck 2,057, shorts
850). It was run again from the global route on twelve threads: 9,393
violations after the first pass, 1,852 after the second, 1,225 after the
third, and one left after the stubborn-tile passes, in 81 minutes. The one is
an M2 spacing marker at the pin of ``ram_wdata[179]`` on window bank 1
(171.06, 119.92 um). Wire length is 522,592 um, and antenna checks found no
violation.

The route ECO (``scripts/route_eco.tcl``) read -23.6 ps of setup and -12.0 ps
of hold on the extracted wires. It moved 760 cells from RVT to LVT for
-18.6 ps: the rest is the ``rec_tready`` paths, whose cells were already fast.
It does not repair hold, which needs new cells and wires. The final report
then gave:

=================================  =========================================
figure                             value
=================================  =========================================
setup at SS                        -18.61 ps, TNS -214.9 ps
hold at FF                         -11.99 ps, 22 endpoints, worst from
                                   ``scan_in[34]`` into the first flop of a
                                   top chain
static IR in the flow              1.44% (the flow's own analysis)
cells                              37,076, 38.6% LVT, 0% SLVT
design area                        64,922 um2, 70% of the core
=================================  =========================================

The own target check passes on the routed top (``check_targets.py``: aspect
2.000, widest channel 11.83 um, tile rows, macros and keep-outs, SRAM
orientation, 300 pins on the west edge, clock entry, layers, SLVT 0%, 2,877
scan flops in chains of 933, 933, 934 and 77).

Sign-off
--------

``signoff run signoff/enschede_mf.toml`` ran whole on the routed top in all
three modes (``build/signoff/enschede_mf``). Passed: lock, placement, size,
design, grid, equiv, parasitics, corners, bench, exceptions, constrained, sdc,
gatesim, macros, power, coverage (100% of lines and branches) and mutants (26
of 30, 18 of 20). Failed:

- slack: setup -18.6 ps at SS in func and mbist, 22 endpoints and -215 ps in
  all, from ``g_tile[3]`` ``run_lead[70]`` into a merge group length and from
  ``rec_tready``; hold -4.2 ps at FF on 13 scan input hops, -0.2 ps at TT on one,
  and output hold -0.6 ps into ``scan_out[35]``.
- electrical: 54 pins over the 320 ps slew limit at SS, worst 443 ps at
  ``place8625``.
- clocks: clock slew 89.7 ps against 60 ps at 6 of 2,964 clock pins at TT,
  worst at ``u_result/u_record/emit_stream_end``.
- crossings: the status bits of ``u_mbist`` reach the tck synchronizer through
  decode and OR logic that can glitch, ``u_input.busy`` crossed without an
  entry, and one reset entry matched nothing.
- structure: 33 AXI4-Lite inputs that no register reads had no allow entry.
- lvs: 1,056 n-wells reach no tap, the first at x = 374.27 um.
- routing: the one M2 spacing marker that the router left.
- ir: 2.68% on VDD and 2.38% on VSS at the virus against the top's 1.8%,
  worst at (161.2, 82.9) um in the spine south of the banks, fed from the
  bumps' points on the M9 straps. The flow's own analysis, fed differently,
  read 1.44%.
- rtl: the formal comparison of the netlist with the RTL finds 271 of 2,869
  registers (merge group column and exit registers among them),
  ``s_axil_rresp[1]`` and 6 address inputs of window bank 1 that differ, with
  scan_en at 0. Equivalence of the netlists and every gate-level run pass, and
  the cause has not been examined.

The crossing of the status word is a design fault: the status needs a clk
register ahead of its synchronizer. That is an RTL change after the freeze, and
this run is its reason. The configuration now lists the busy bit and allows the
unread inputs with their reason, and the reset entry that matched nothing is
gone. drc (on 194 of the 968 windows, markers only in rules that stock blocks
also break), levels (the tile's PASS on the same GDS and RTL) and goals passed.
record failed because ``runs/signoff.csv`` has no row for the top yet. The
verdict: ``SIGNOFF FAIL enschede_mf``, 20 passed.

The IR map of the virus run puts the worst drop in the bank select gap between
the two window banks, south of the spine's centre line, where the bank
multiplexers sit between macros that carry no M6 straps. Each step of the scale
is 1.575 mV, an eighth of the top's 1.8% of 0.7 V.

.. image:: top-route-1-ir-VDD.png

The VSS map is ``top-route-1-ir-VSS.png``. The sustained run was not repeated
at the top in this pass.

Own checks on the routed top
----------------------------

- ``make scan-shift-top``: all 36 chains pass, lengths traced from the routed
  netlists (tiles 728 or 729, top 933, 933, 934 and 77), no unknown output.
- ``make clock-tree-report`` on the flow's netlists and SPEFs: insertion 455.8
  to 512.7 ps at SS over all 26,112 registers, skew 56.9 ps (top 52.7 ps, each
  tile 16.9 ps), against 595 and 100 ps. The SRAM clock pins arrive at 383 to
  394 ps.
- ``make flat-timing``: func and mbist setup -109.2 ps at SS (21 endpoints,
  -434 ps) on ``scan_in`` ports into the first scan flops of tiles 2 and 3,
  which the func constraints hold to the input stream's 380 ps while they are
  idle; shift setup +564.5 ps. Hold at FF -17.4 ps in func (13 endpoints) and
  -19.3 ps in shift (2); the mbist session at FF had not finished.
