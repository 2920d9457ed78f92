tile-route-1: the tile routed to GDS and the first whole sign-off run
=====================================================================

The tile of commit 32e6fb7 was taken from placement through the clock tree,
routing and GDS with the flow of commit 4ba5d3b (``make tile-views``), on six
threads, and ``signoff run signoff/mf_tile.toml`` ran whole on the result
(22 minutes, ``build/signoff/mf_tile_full``).

.. image:: tile-route-1.png

Registers are coloured by submodule (runs orange, edges green, max tree purple,
block registers yellow); the gates of the flat netlist are grey. The edge
registers sit in the two north corners, next to the lead pins at the west end
and the exit pins at the east end of the spine edge.

What changed since tile-place-1
-------------------------------

- Pins: ``run_lead`` at the west end of the north edge, ``run_exit`` at the east
  end, both in ascending bit order, inputs in between with ``clk`` at the
  centre. Exit j of block b then faces lead j of block b+1 at one distance for
  every column, in the south row and in the north row turned by 180 degrees.
- Clock tree: BUFx12 (LVT), clock wires estimated on M5, and the SDC read again
  with the tree built before setup and hold repair (``cts_repair.tcl``). The two
  clock gates go from RVT to LVT, which took 16 ps of setup off ``chunk_first``
  into the current-block gate (-8.5 ps before).
- Views: written from the routed database with its SPEF, one corner a session,
  without the port's driving cell.

Figures
-------

=================================  ===========================================
figure                             value
=================================  ===========================================
die, core                          7,026 um2, 6,660 um2
cells, utilization                 27,281 placed (2,898 scan flops), 55.9%
Vt                                 83.0% RVT, 17.0% LVT, 0% SLVT
clock insertion, skew at SS        206 ps, 13.6 ps (sign-off)
hold buffers                       854 at the tree, 24 at global route
global route overflow              0
detailed route                     0 violations after 5 iterations, 153,398 um
view clock latency                 175, 133, 110 ps (slow, typical, fast)
=================================  ===========================================

Setup and hold by stage (SS setup, FF hold, ps):

=================================  ======  ======  ======
stage                              WNS     TNS     hold
=================================  ======  ======  ======
placement, ideal clock             -50.3   -452
clock tree, after repair           +0.07   0       +6.03
global route, after repair         +0.41   0       +6.07
flow's final report, extracted     -7.61   -13.6   +2.76
sign-off                           -5.3    -8.7    +3.9
=================================  ======  ======  ======

Placement lost 50 ps against tile-place-1 when the exit pins were packed at
the east end; repair after the tree recovered it.

Sign-off
--------

``SIGNOFF FAIL``: 22 checks passed, and gatesim, ir, slack, electrical and
record failed.

- slack: ``output_setup/func/SS`` -5.3 ps from a ``run_exit[154]`` register to
  port ``run_lead[74]``, and ``setup/func/SS`` -1.9 ps into the lead
  completion. Synthesis merged 16 registers that hold the same bit
  (``run_exit[5(j+16)+4]`` and ``run_lead[5j+4]``, j = 0 to 15), so one flop now
  drives a pin at each end of the edge, about 77 um apart.
- electrical: 2,899 pins over the slew limit in func and shift at every corner,
  worst 36.8 ns against 0.32 ns, all on ``scan_en``, which drives every scan
  enable without a buffer because case analysis holds it and repair skips it.
  ``scan_out[0..3]`` have no port buffer, because the stitching connects the
  last flop straight to the port.
- ir: VDD 1.18% and VSS 1.21% against the tile's 0.6% at 26.2 mW from the
  virus run, worst near (50, 69) um beside the clock root under the pins.
- gatesim: 0 of 18 runs passed, because an assertion of the top's record FIFO
  fired from a random power-up state before reset had acted. The assertions now
  wait for a mark that only reset writes (commit 4ba5d3b); not rerun.
- record: ``runs/signoff.csv`` has no row for the tile yet.

Not run: the fixes above, which need a new run from the floorplan (about 90
minutes to GDS). DRC ran on 36 of 80 windows, with 8,819 markers in 15 rules
that a stock block also breaks.
