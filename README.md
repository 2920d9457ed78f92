# Enschede-MF

Enschede-MF is the LZ match finder of one compression engine in a storage
controller. Eight identical tiles each compare a block of 16 input bytes with a
4 KB history window, read as one 32-byte chunk a cycle from two window SRAMs in
the top, and the top merges matches across block edges and emits one 32-bit
match record a block. Input arrives on 64-bit AXI4-Stream, records leave on
32-bit AXI4-Stream, and AXI4-Lite, an IEEE 1149.1 TAP and memory BIST complete
the block. It is built in ASAP7 for 1.06 GHz (943 ps) and is hardened as two
levels: the tile `mf_tile`, placed eight times, and the top `enschede_mf`.

![Top after placement, run top-place-1](runs/top-place-1.png)

The design is **not signed off**. Both levels are synthesized at full size and
placed; clock trees, routing, GDS, IR drop and the sign-off runs are still
open. Open items are listed in `signoff/pending` and below.

## Targets and results

Each figure names the run that made it and the commit of its RTL. Runs are
recorded in `runs/`.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, tile | 943 ps, WNS >= 0 | WNS 0 ps after placement, ideal clock | tile-place-1, 32e6fb7 |
| core clock at SS, top | 943 ps, WNS >= 0 | -2,611 ps after placement, from a tile view without a clock tree; top's own logic -195 ps | top-place-1, 32e6fb7 |
| AXI4-Lite clock | 1,886 ps | +385 ps slack after placement | top-place-1, 32e6fb7 |
| TCK | 20 ns | +1,789 ps slack after placement | top-place-1, 32e6fb7 |
| hold at FF | >= 0 | not run | |
| clock insertion, skew | <= 595 ps, <= 100 ps | not run (no clock tree yet) | |
| SLVT share | <= 28% each level | 0% tile, 0% top | tile-place-1, top-place-1 |
| tile utilization | 52% | 54.2% placed | tile-place-1, 32e6fb7 |
| top aspect | 2:1 | 429.30 x 214.65 um, 2.000 | top-place-1, 32e6fb7 |
| top channels | <= 12 um | 10.6 to 11.1 um | top-place-1, 32e6fb7 |
| routing layers | tile M2 to M6, top to M7, M8 and M9 power | set in both flows | |
| global route overflow, top | 0 | 2,378 | top-place-1, 32e6fb7 |
| IR drop | <= 3% at 1.25 x virus (0.6% tile, 1.8% top) | not run | |
| throughput | >= 750 bytes per 1000 cycles, >= 98% of the pass rate | 1,000 bytes per 1000 cycles (100%) | bench workload, db92257 |
| latency to the eighth record | <= 14 cycles | 14 by design; RTL assertion in `mf_result`, 7 cycles from first to eighth record at the port | bench, db92257 |
| size | about 206,000 cells | 237,592 after placement (tile 25,216, top 35,864) | synth-count-1 |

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
