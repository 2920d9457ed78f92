tile-place-1: first placement of the tile
=========================================

The tile of commit 32e6fb7 was synthesized at the WC corner with RVT and LVT
cells and without the platform's adder map, swapped to scan flops, stitched
into four chains and placed by the tile flow (``make tile-place``).

============================  ===========================
figure                        value
============================  ===========================
cells after synthesis         25,216 (2,898 flops)
core                          91.7 x 72.6 um
placed utilization            54.2%
scan chains                   4, of 724 and 725 flops
WNS / TNS at SS               0 / 0 ps (ideal clocks)
hold at SS                    -3.6 ps (before the tree)
============================  ===========================

An earlier synthesis with the platform's adder map missed 943 ps by 555 ps:
the adders became FAx1 and HAxp5 chains, slow at SS, on the path from the run
register through the max tree's first half. ABC maps the adders itself since
then, and the same RTL had +28 ps after synthesis.

The worst placed paths are the registered ``run_exit`` outputs (+2.1 ps: an
SDFHx1 of 130 ps, an inverter and the output buffer against the 213 ps that
the tile's port budget leaves) and the max tree's second half into
``run_best_row`` (+3.2 ps, about 15 levels of compare and select).

``signoff run signoff/mf_tile.toml --early`` on this placement gave SIGNOFF
PARTIAL with lock, placement, sdc, constrained and exceptions passing.

Not run: clock tree, routing, hold at FF. The tile's timing views were written
from this placement and carry no clock tree, which made them unusable for the
top's timing (see top-place-1).
