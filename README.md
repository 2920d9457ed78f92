# Enschede-MF

Enschede-MF is the LZ match finder of one compression engine in a storage
controller. Eight identical tiles each compare a block of 16 input bytes with a
4 KB history window, read as one 32-byte chunk a cycle from two window SRAMs in
the top, and the top merges matches across block edges and emits one 32-bit
match record a block. Input arrives on 64-bit AXI4-Stream, records leave on
32-bit AXI4-Stream, and AXI4-Lite, an IEEE 1149.1 TAP and memory BIST complete
the block. It is built in ASAP7 for 1.06 GHz (943 ps) and is hardened as two
levels: the tile `mf_tile`, placed eight times, and the top `enschede_mf`.

![Top after placement, run top-place-3](runs/top-place-3.png)

The design is **not signed off**. The tile is routed to GDS and has run
sign-off whole once (`SIGNOFF FAIL`, 22 checks passed); the top is placed and
globally routed without overflow but has no clock tree, detailed routing or
GDS yet. Every failing sign-off item and own check is listed with its figure in
`signoff/pending`.

## Targets and results

Each figure names the run that made it and the commit of its RTL. Runs are
recorded in `runs/` (`runs/index.rst` is the table of runs).

| target | specification | measured | run, RTL commit |
|---|---|---|---|
| core clock at SS, tile | 943 ps with 5% OCV, WNS >= 0 | -5.3 ps (sign-off, extracted) | tile-route-1, 32e6fb7 |
| core clock at SS, top | 943 ps with 5% OCV, WNS >= 0 | -0.3 ps after placement and setup repair (-111.8 ps before), top registers taken 175 ps late as the tree will clock them | top-place-3, 4ba5d3b |
| hold at FF, tile | >= 0 | +3.9 ps (sign-off) | tile-route-1, 32e6fb7 |
| hold at FF, top | >= 0 | not run | |
| AXI4-Lite and TCK clocks | 1,886 ps, 20 ns | +385 ps and +1,789 ps after placement | top-place-1, 32e6fb7 |
| clock insertion, skew | <= 595 ps, <= 100 ps across tiles and top | tile 206 ps, 13.6 ps (sign-off); top tree not built | tile-route-1 |
| SLVT share | <= 28% in each tile and the top | tile 0%, top 0% | tile-route-1, top-place-1 |
| tile utilization | 52% | sized at 52%; 54.2% placed, 55.9% routed | tile-place-1, tile-route-1 |
| top aspect and channels | 2:1, <= 12 um | 433.62 x 216.81 um (2.000), 11.44 to 11.98 um | top-place-2 |
| routing layers | tile M2 to M6, top to M7, M8 and M9 power | set in both flows; the tile's held by `scripts/check_floorplan.py` | |
| global route overflow | 0 | tile 0, top 0 | tile-route-1, top-place-2 |
| DRC | no class beyond a stock block's | tile: 0 router violations, sign-off drc passes | tile-route-1 |
| IR drop, tile | 0.6% at the virus (3% at 1.25 x shared out) | 1.21% (sign-off) | tile-route-1 |
| IR drop, top | 1.8% at the virus | 3.93% estimated at activity 1.0 on placement | ir-estimate-1 |
| throughput | >= 750 bytes per 1000 cycles, >= 98% of the pass rate | 1,000 bytes per 1000 cycles, 100% | bench workload in CI trial ci2, 0f46101 |
| latency to the eighth record | <= 14 cycles | 14 by construction, checked by an assertion in `mf_result`; 7 cycles from the first to the eighth record at the port | bench in CI trial ci2, 0f46101 |
| mutants | 26 of 30 and 14 of 20 | top 26 of 30 and 18 of 20, tile 29 of 30 and 18 of 20 | CI trial ci2, 0f46101 |
| size | about 206,000 cells | 237,592 after placement (tile 25,216, top 35,864); T stays 16 | synth-count-1 |

The own checks beside sign-off are `make xcheck` (four-state reset check in
Icarus: no control output unknown after reset, and the same run without reset
fails), `scripts/check_floorplan.py` (the placed tile's utilization, core shape,
pin side and order, routing layers, scan flops, chains and clock gates, with a
bad configuration that must fail; the top is not held to it yet) and
`make ir-estimate` (static IR on placed databases). Not yet written: the scan
shift simulation through every chain, flat timing across the levels, and the
clock insertion and skew measurement across tiles and top.

Known weaknesses of the testbench, from the mutant runs: the top's draw passes
with no margin (26 of 30). Its survivors are a stuck chip enable of the record
FIFO SRAM, which only adds idle reads, and three tile cells that the cell sweep
of the patterns and streams runs does not reach (a run value in tile 1, a
trailing-ones term in tile 3 and a lead term in tile 4). The bench sees only
the best match of each block, so it reaches a tile's cells one pass at a time.
The bypass of the record FIFO is checked only by the RTL latency assertion,
because the last window read is not visible at the ports.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run` on both levels for the specification's lock, the design
description and the testbench with mutants, the tile flow through placement
with its checks, `signoff run --early` on both levels, and the floorplan check.
`make signoff` rebuilds every level from this checkout and runs sign-off.

Tools needed: `signoff` (the sign-off command, which judges every level),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys
with read_slang, Verilator, Icarus Verilog and KLayout.

## Documents

- `doc/spec.rst`: the specification.
- `doc/interface.rst`: ports, registers and outcomes of contending requests.
- `doc/plan.rst`: units, floorplan, clocking, power and the derived budgets.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/integration.rst`: what chip integration needs.
