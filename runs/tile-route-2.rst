tile-route-2: the tile rebuilt with the sign-off misses of tile-route-1 fixed
============================================================================

The tile of commit 72463bd was taken from synthesis to GDS and timing views
with the flow of commit 72463bd through routing and of commit 151975e for the
route ECO and the final stage (``make tile-views``, eight threads), and
``signoff run signoff/mf_tile.toml --record`` ran whole on the result
(``build/signoff/mf_tile``).

.. image:: tile-route-2.png

Registers are coloured by submodule as in tile-route-1 (runs orange, edges
green, max tree purple, block registers yellow).

Causes and fixes
----------------

Each fix answers a failing item of tile-route-1.

- slack: synthesis had merged exit and lead registers that hold the same bit,
  so one flop drove pins at both ends of the north edge. The output register
  block of ``mf_tile_edges`` now carries a keep attribute, and the tile has
  2,914 registers (2,898 before). Setup keeps a 15 ps margin in the flow.
- electrical: the scan enable went unbuffered because the flow read the func
  constraints, whose case analysis holds ``scan_en``. The flow now reads
  ``mf_tile_flow.sdc``, which leaves ``scan_en`` and ``test_mode`` free with an
  input delay, so repair buffers the enable tree and fixes shift hold. Each
  ``scan_out`` gets a port buffer from the stitch script.
- ir: the M5 straps went from 8.64 to 4.32 um.
- gatesim: the assertions wait for reset (commit 4ba5d3b).

The flow's final report still read -11.1 ps of setup after extraction, on a
lead completion path (``u_block.block_data[60]`` to ``u_edges.run_lead[137]``),
where the global route had read +0.9 ps. Sign-off read the same -11.1 ps (run
on the pre-ECO database). A route ECO stage (``scripts/route_eco.tcl``, run
before the final report) now extracts the routed wires and moves the cells of
every path under 8 ps from RVT to LVT, which keeps footprints and wires. It
moved 28 cells, for +9.9 ps extracted.

Two first forms of the ECO were dropped, because sign-off caught them:

- The resizer's own swaps (``repair_timing -sequence vt_swap``) dropped the
  detailed wires of the 20 nets on the swapped cells, which lvs showed as 20
  opens. The swaps are now made with odb alone, and the script stops if any
  net loses its wires or any cell moves or changes size.
- Extraction inside the final report reorders the database's wires, and the
  DEF written from them left 7 short M2 segments out of the GDS (lvs
  ``gds/wires``). The extraction now runs in a process of its own.

Figures
-------

=================================  ===========================================
figure                             value
=================================  ===========================================
die, core                          93.58 x 74.58 um (6,980 um2), 6,611 um2
cells                              25,011 synthesized, 27,668 placed and routed
registers                          2,914, all scan flops in four chains of 724 or 725
utilization (sign-off)             56.8%
Vt                                 about 14% LVT, 0% SLVT
clock latency, skew at SS          214.5 ps mean, 17.7 ps (sign-off)
view clock latency                 167 ps (slow), 126 (typical), 104 (fast)
hold buffers                       122 at the tree, 14 at global route
global route overflow              0
detailed route                     0 violations, 153,685 um
power, virus run                   26.5 mW at TT (sign-off)
IR drop, virus run                 VDD 0.587%, VSS 0.496% against 0.6%
=================================  ===========================================

Setup at SS and hold at FF by stage (ps):

=================================  ======  ======  ======
stage                              WNS     TNS     hold
=================================  ======  ======  ======
placement, ideal clock             -121.7  -974    n/a
clock tree, after repair           +10.6   0       +6.0
global route, after repair         +0.9    0       +6.1
final report, before the ECO       -11.1   -11.1   +4.3
final report, after the ECO        +9.9    0       +4.3
sign-off, before the ECO           -11.1   -11.1   +4.6
=================================  ======  ======  ======

Placement now times the output paths of the scan enable tree and the kept
registers with an ideal clock, which the repair after the tree recovers.

IR maps
-------

Sign-off's ir check ran on the virus run and, with ``-D workload=workload``,
on the sustained run (``make ir-maps``). Each step of the scale is 0.525 mV, an
eighth of the tile's 0.6% share of 0.7 V. The worst drop on both runs lies
beside the clock root under the north edge.

=========  ======  ==========  ==========
run        power   VDD drop    VSS drop
=========  ======  ==========  ==========
virus      26.5    0.587%      0.496%
sustained  11.0    0.267%      0.217%
=========  ======  ==========  ==========

Power is in mW at TT.

.. image:: tile-route-2-ir-VDD.png

.. image:: tile-route-2-ir-sustained_VDD.png

The VSS maps are ``tile-route-2-ir-VSS.png`` and
``tile-route-2-ir-sustained_VSS.png``.

Sign-off
--------

The whole run after the ECO (run 5, without the stale pending rows) gave
``SIGNOFF PASS mf_tile``: 27 checks passed, 7 not applicable. Setup +9.87 ps at
SS, hold +4.6 ps at FF, clock skew 17.7 ps, port skew 9.1 ps against 47 ps,
lines and branches 100%, mutants 29 of 30 and 18 of 20. DRC ran on a sample of
the die's windows, and the markers lie only in rules that stock blocks break
too, as sign-off reports.
