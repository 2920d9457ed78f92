# Enschede-MF

Enschede-MF is the LZ match finder of one compression engine in a storage
controller. Eight identical tiles each compare a block of 16 input bytes with a
4 KB history window, read as one 32-byte chunk a cycle from two window SRAMs in
the top, and the top merges matches across block edges and emits one 32-bit
match record a block. Input arrives on 64-bit AXI4-Stream, records leave on
32-bit AXI4-Stream, and AXI4-Lite, an IEEE 1149.1 TAP and memory BIST complete
the block. It is built in ASAP7 for 1.06 GHz (943 ps) and is hardened as two
levels: the tile `mf_tile`, placed eight times, and the top `enschede_mf`.

![Routed top, run top-route-2](runs/top-route-2.png)

The design is **not signed off**. The tile passes sign-off whole
(`SIGNOFF PASS mf_tile`, run tile-route-2, repeated with the new testbench
cases). The top was routed to GDS again after fixes for every miss of
top-route-1 (run top-route-2). Its sign-off run passes the formal comparison
with the RTL, crossings, structure, routing (no marker), IR drop (1.30%
against 1.8%), bench, coverage, mutants and gatesim, and still misses setup
(-49.1 ps on a tile lead into one merge group), hold (-1.1 ps on four hops),
slew at eight tile inputs and buffers (up to 9 ps over 320 ps), and the wells
item, which counts the tiles' n-wells without their taps (a fault of the
command, with `make wells-check` standing in). Every failing sign-off item
and own check is listed with its figure in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit 72463bd, with `TILE_BYTES` = 16. Later RTL changes
need a reason from a report, a review or a failing test.

| level | cells at synthesis | cells placed and routed | outline |
|---|---|---|---|
| `mf_tile` | 25,011 | 27,668 (tile-route-2) | 93.581 x 74.584 um, 6,980 um2 |
| `enschede_mf`, own cells | 33,267 | 38,202 (top-route-2) | 432.54 x 216.27 um, 93,546 um2, 2.000:1 |
| all levels | 233,355 | | |

The tile's core is sized for 52% utilization at the floorplan, from its
synthesized area with the scan flops, and the top's outline follows from the
tile, the 64.53 um spine and channels of at most 12 um.

## Targets and results

Each figure names the run that made it and the commit of its RTL. Runs are
recorded in `runs/` (`runs/index.rst` is the table of runs).

| target | specification | measured | run, RTL commit |
|---|---|---|---|
| core clock at SS, tile | 943 ps with 5% OCV, WNS >= 0 | +9.87 ps (sign-off, extracted, after the route ECO) | tile-route-2, 72463bd |
| core clock at SS, top | 943 ps with 5% OCV, WNS >= 0 | -49.1 ps (sign-off, func and mbist, 5 endpoints) from a `g_tile[6]` lead through the merge into `g_merge[5]` group exit registers; the `rec_tready` paths of top-route-1 now pass | top-route-2, fc466ec |
| hold at FF, tile | >= 0 | +4.6 ps (sign-off) | tile-route-2, 72463bd |
| hold at FF, top | >= 0 | -1.1 ps (sign-off, 4 endpoints: three scan hops into the record staging and `bcast_tag[7]`) | top-route-2, fc466ec |
| clock insertion, skew | <= 595 ps, <= 100 ps across tiles and top | 472.0 to 524.2 ps, skew 52.2 ps at SS over all 26,116 registers, flat (`make clock-tree-report`, flow netlists and SPEFs) | top-route-2, fc466ec |
| SLVT share | <= 28% in each tile and the top | tile 0%, top 0% (routed, own check) | tile-route-2, top-route-2 |
| tile utilization | 52% at the floorplan | 52.1% at the floorplan, 54.1% placed and 56.4% routed with repair and the tree (cells without taps and fill, `make floorplan-check`) | tile-route-2, 72463bd |
| top aspect and channels | 2:1, <= 12 um | 432.54 x 216.27 um (2.000), widest channel 11.83 um, own check | top-route-2, fc466ec |
| routing layers, pin sides | tile M2 to M6, top to M7, M8 and M9 power; streams, AXI4-Lite on the west edge | held by the own check on both levels | tile-route-2, top-route-2 |
| global route overflow | 0 | tile 0, top 0 | tile-route-2, top-route-2 |
| flat timing | setup at SS, hold at FF, every mode | func and mbist -109.2 ps at SS on `scan_in` into tiles 2 and 3, shift +564.5 ps (`make flat-timing`) | top-route-1, 72463bd |
| DRC | no class beyond a stock block's | tile: sign-off drc passes; top: detailed route ended with no violation and sign-off routing passes, sign-off drc passes (0 markers outside the rules that stock blocks break) | tile-route-2, top-route-2 |
| IR drop, tile | 0.6% at the virus (3% at 1.25 x, shared out) | virus 0.587% (VDD), sustained 0.267% (sign-off) | tile-route-2, 72463bd |
| IR drop, top | 1.8% at the virus | 1.30% VDD (9.12 mV), 1.35% VSS (9.42 mV), sign-off at the virus; sustained 1.33% (9.35 mV, VSS) at 255.8 mW, with each tile counted at its virus power | top-route-2, fc466ec |
| throughput | >= 750 bytes per 1000 cycles, >= 98% of the pass rate | 1,000 bytes per 1000 cycles, 100% (sign-off bench) | top-route-2, fc466ec |
| latency to the eighth record | <= 14 cycles | 14 cycles from the last window read, over 24 passes (`make latency`) | fc466ec |
| coverage | 90% of lines and branches | top 100% and 100%, tile 100% and 100% | sign-off coverage, top-route-2 (fc466ec) and tile (72463bd) |
| mutants | 26 of 30 and 14 of 20 | top 29 of 30 and 18 of 20 (the survivor is equivalent at the ports, below), tile 29 of 30 and 18 of 20 | sign-off mutants, top-route-2 (fc466ec) and tile (72463bd) |
| size | about 206,000 cells | 218,823 placed and routed over both levels (sign-off), 233,355 at synthesis of 72463bd; T stays 16 | tile-route-2, top-route-2 |

## Own checks

These cover what `signoff` does not measure. Each has been seen to fail on a
bad input from `tests/cases/`.

| make target | what it checks | result |
|---|---|---|
| `xcheck` | four-state Icarus run: no control output unknown after reset | passes; the run without reset fails |
| `latency` | cycles from each pass's last window read to its last record | 14 against 14; fails at a limit of 13 |
| `floorplan-check`, `top-targets-check` | utilization at the floorplan, core shape, keep-outs, pin sides, supply pins, routing layers, macro orientation, channels, aspect, scan flops and chains, SLVT share | the tile passes all 9; the routed top passes all 11 (top-route-2) |
| `scan-shift-tile`, `scan-shift-top` | a pattern flushed through every chain of the routed netlists, lengths traced from the netlist | all 36 chains of the routed top pass (top-route-2: tiles 728 or 729 flops, top 934, 935, 935 and 77) |
| `ir-maps` | IR maps of the virus and sustained runs from sign-off's voltages | maps of both runs at both levels in `runs/` (tile-route-2, top-route-2) |
| `flat-timing`, `clock-tree-report` | setup and hold across both levels in every mode, and insertion and skew over every register | clock tree passes (524.2 ps, 52.2 ps); func and mbist setup fail at -34.1 ps on the merge path, func hold at -1.1 ps (top-route-2) |
| `wells-check` | every n-well of the top's GDS, tiles flattened, reaches a tap cell; stands in for sign-off's wells item at the top, which counts the tiles' n-wells but not their taps | 0 of 2,857 untapped (top-route-2); a copy whose tile lost its taps fails with 1,096 |

Known weaknesses of the testbench, from the mutant runs: the top's draw
catches 29 of 30. The bench sees only the best match of each block, so the
patterns and streams runs sweep the tiles a pass at a time. Every cell of rows
2 to 15 of every tile holds its block's best once, a cell whose diagonal
entered the chunk at column 0 with a run over that column. Every lead that
leaves the chunk inside the next block is taken once for each length from 1
to 15, as part of a merged match that is the record of the block before. A
pass of runs of two on every cell, with no longer match, checks that no run
value is lifted to MIN_LEN. Leads that stay inside one chunk are reached only
for the column and length pairs that other cases give (64 to 87 of 377 in
each tile), and rows 0 and 1 show only through the carry at column 31 and the
runs of two. The runs take 64 s in all.

The survivor, the record FIFO SRAM's chip enable stuck at 1, is equivalent at
the ports. Both the FIFO and the MBIST controller assert write enable only with
chip enable, so the added cycles are reads and no word changes. Read data is
used only in the cycle after a read that was asked for (the FIFO's pending
read or the MBIST compare), and that read takes place with or without the
fault. The extra reads change `rd_out` only in cycles in which nothing reads
it, so they cost power alone. The bypass of the record FIFO is checked only by
the RTL latency assertion, because the last window read is not visible at the
ports.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run` on both levels for the specification's lock, the design
description and the testbench with mutants and coverage, the tile flow through
placement with its own target check, and `signoff run --early` on both levels.
`make signoff` rebuilds every level from this checkout to GDS and runs
sign-off and the own checks.

Tools needed: `signoff` (the sign-off command, which judges every level),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys
with read_slang, Verilator, Icarus Verilog and KLayout.

## Documents

- `doc/spec.rst`: the specification.
- `doc/interface.rst`: ports, registers and outcomes of contending requests.
- `doc/plan.rst`: units, floorplan, clocking, power and the derived budgets.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/integration.rst`: what chip integration needs.
