# Enschede-MF

Enschede-MF is the LZ match finder of one compression engine in a storage
controller. Eight identical tiles each compare a block of 16 input bytes with a
4 KB history window, read as one 32-byte chunk a cycle from two window SRAMs in
the top, and the top merges matches across block edges and emits one 32-bit
match record a block. Input arrives on 64-bit AXI4-Stream, records leave on
32-bit AXI4-Stream, and AXI4-Lite, an IEEE 1149.1 TAP and memory BIST complete
the block. It is built in ASAP7 for 1.06 GHz (943 ps) and is hardened as two
levels: the tile `mf_tile`, placed eight times, and the top `enschede_mf`.

![Routed top, release 1.2 (run release-1.2d)](runs/release-1.2d.png)

## Release 1.2: signed off at both levels by run release-1.2d, with two targets and one own check missed

Release 1.2 is commit bdf5f39. One `make signoff` in a fresh clone of that
commit with an empty build folder (run release-1.2d, `runs/release-1.2d.rst`)
rebuilt both levels to GDS and signed both off, with `--record` and with
`--release`:

- `SIGNOFF PASS mf_tile`: 27 items, 28 with `--release`; setup +9.4 ps at SS,
  hold +1.00 ps at FF, 25.351 mW at the virus, IR drop 0.557% VDD and 0.461%
  VSS.
- `SIGNOFF PASS enschede_mf`: 29 items with `--record`, 30 with `--release`;
  setup +8.10 ps at SS, hold +0.59 ps at FF (every mode), 261.25 mW at the
  virus with the tiles at their own power, IR drop 1.687% VDD and 1.659% VSS,
  no slew or capacitance pin over.

Release 1.2 cuts the hold buffers and the repair buffers of release 1.1 at
their causes, with the function, outline, clock and targets unchanged: a hold
budget at the tile's inputs (plan, Boundary hold budget), hold margins by
class of register at the top with single HB4xp67 delay cells, planned
repeaters for the chunk broadcast and the block data (plan, Broadcast
repeaters), BUFx4f clock leaves in the tile, a top tree that moves far sinks
and gates to copies of their leaf buffers with repeated feeds (plan, Clock
tree), a hold pass in the route ECO in each sign-off mode, and a sustained
top run that counts each tile at its own sustained power. The trials are in
`runs/trials-1.2.rst`.

Targets of this job, measured in run release-1.2d:

| target | release 1.1 | release-1.2d |
|---|---|---|
| SIGNOFF PASS at both levels, `--record` and `--release` | PASS, PASS | PASS, PASS, met |
| hold buffers, eight tiles and the top | 9,615 (8 x 802 + 3,199) | 1,540 (8 x 51 + 1,132), met (at most 2,000) |
| top power at the virus, tiles at their own power | 271.1 mW | 261.25 mW, met (at most 262) |
| tile power at the virus | 26.587 mW | 25.351 mW, lower, met |
| top's own cells at the virus | 28.21 mW | 28.22 mW, not lower (missed) |
| top power, sustained, tiles at their sustained power | 256.6 mW (tiles at the virus power) | 124.32 mW |
| setup at SS / hold at FF, sign-off, top | +8.03 / +8.22 ps | +8.10 / +0.59 ps, met |
| flat timing (`make flat-timing`), every mode | +8.9 / +775.5 / +4.7 ps | setup +10.0 ps, hold +1.5 ps, met |
| clock tree at SS (`make clock-tree-report`) | 447.5 to 521.2 ps, skew 73.7 ps | 482.9 to 574.4 ps, skew 91.5 ps, met (595 ps, 100 ps) |
| top IR drop at the virus | 1.307% VDD, 1.351% VSS | 1.687% VDD, 1.659% VSS |
| IR sum of both levels x 1.25 (`make ir-budget`) | 2.37% VDD, 2.31% VSS | 2.805% VDD, 2.649% VSS: within 3%, but higher than release 1.1 (missed) |
| broadcast and block-data trees | 2,710 buffers after placement without the plan (run top-trial-1.2a) | 1,907 buffers routed, 1,868 of them planned taps |
| every own check passing | all passed | `boundary-margin` failed (below); the others passed |

What is missed, and what limits it:

- `boundary-margin` fails: `chunk_valid` reaches `g_tile[0]` and `g_tile[7]`,
  the tiles at the west end of the spine, 27.8 and 27.3 ps after their mean
  register clock at FF, against its budget of 30 ps. The top's own hold check
  against the tiles' fast views passes there, since the tile's paths behind
  that pin have slack, so the budget is not enforced at the top. The tree of
  release-1.2d clocks the tiles a few ps later than release-1.2c's (where the
  check passed, with 44.4 ps on `g_tile[7]`); no fix was run. It stands in
  `signoff/pending` as the project's own row.
- The top's own cells draw 28.22 mW at the virus against 28.21 mW in release
  1.1, although they lost about 2,000 hold buffers: the broadcast's taps draw
  11.55 mW, since the broadcast toggles its 256 wires to eight tiles in every
  cycle of the virus, and that switching is counted at the cells that drive
  it, whoever places them (`make power-breakdown`).
- The IR sum of both levels at 1.25 times the virus is higher than release
  1.1's, though within 3%: the top's worst node is a broadcast tap of column
  2 on the spine's centre line, where a column's taps stand in one row.
- The top's hold margin at sign-off is +0.59 ps, on the scan input
  `g_tile[7].u_tile/scan_in[2]`, which the flow's one-corner check reads
  14 ps worse (-13.54 ps) and whose path has no cell that the hold pass can
  swap.
- The hop order of the top's scan chains was not changed. On release-1.2c's
  routed top, the hops clocked more than 20 ps later at capture carry 69 of
  the 896 hold buffers on hops (`runs/trials-1.2.rst`), so ordering could
  save at most those.

Earlier runs of release 1.2, each a `make signoff` in a fresh clone:

| run | commit | tile | top |
|---|---|---|---|
| release-1.2a (`runs/release-1.2a.rst`) | c08d178 | SIGNOFF PASS, 27 and 28 with `--release` | setup -21.8 ps, hold -15.2 ps, 1 slew pin over |
| release-1.2b (`runs/release-1.2b.rst`) | cb9c8b9 | SIGNOFF PASS, 27 and 28 with `--release` | setup +8.19 ps, hold -8.9 ps at 4 endpoints, 2 slew pins over (378.1 and 358.4 ps against 320 ps); 27 and 28 items passed |
| release-1.2c (`runs/release-1.2c.rst`) | d1374ba, top's finish stage and sign-off at c8d2d6d | SIGNOFF PASS, 27 and 28 with `--release` | SIGNOFF FAIL, 27 passed: setup +8.05 ps, hold +5.44 ps at FF (every mode), 261.26 mW at the virus; slack fails only on the stale pending row of release-1.2b's hold miss, electrical open on 1 clock pin (`clock_split_10/A`, 372.3 ps against 320 ps); its release run did not end; own checks run afterwards on its databases: `flat-timing` hold -4.0 ps at FF (behind the same clock pin), `clock-tree-report` skew 100.5 ps (over 100), `boundary-margin` passed |
| release-1.2d (`runs/release-1.2d.rst`) | bdf5f39, one clean run | SIGNOFF PASS, 27 and 28 with `--release` | SIGNOFF PASS, 29 with `--record` and 30 with `--release`: setup +8.10 ps, hold +0.59 ps, 261.25 mW; `boundary-margin` failed (2.7 ps), the other own checks passed |

## Release 1.1

Release 1.1 is commit 3a1bc55. One `make signoff` in a fresh clone of that
commit, with an empty build folder and no restart, rebuilt both levels to GDS
and judged them with `signoff` and the own checks (run release-1.1b,
`runs/release-1.1b.rst`). Every step passed, so the design is signed off at
its targets.

The tile gives `SIGNOFF PASS mf_tile` (27 passed) and the top
`SIGNOFF PASS enschede_mf` (29 passed), and both release runs (`--release`,
28 and 30 passed) pass as well. No sign-off item is pending. Setup at SS is
+8.0 ps at the top and +8.9 ps in the tile, and the wells item of the top's
lvs passes now that the top uses the tile's RVT tap cell. Every own check
passed in the same run, `top-targets-check` included.

A first run of release 1.1 at commit a21276f (run release-1.1,
`runs/release-1.1.rst`) gave the same sign-off verdicts and figures, but
`top-targets-check` failed there on its own self test. It damages a copy of
the routed top to 30.0% SLVT and expects the check to name that figure, and
the copy came to 31.5% because the routed top already held 594 SLVT cells.
Commit e92a66c made the damage script count those cells. Between a21276f and
3a1bc55 neither the RTL, the constraints nor the flows changed (the record
lists what did), and both flows gave the same results in the two runs.

Release 1.0 (commit 7a5f2c2, `runs/release-1.0.rst`) had left the top open on
setup and on the wells item.

## RTL freeze

The RTL is frozen at commit 72463bd, with `TILE_BYTES` = 16. Later RTL changes
need a reason from a report, a review or a failing test, and are listed in the
specification's RTL freeze section.

| level | cells at synthesis | cells placed and routed | outline |
|---|---|---|---|
| `mf_tile` | 25,011 | 27,668 (release-1.1b) | 93.581 x 74.584 um, 6,980 um2 |
| `enschede_mf`, own cells | 33,080 | 40,202 (release-1.1b) | 432.54 x 216.27 um, 93,545 um2, 2.000:1 |
| all levels | 233,168 | 218,823, buffers and ties aside (sign-off, release-1.1b) | |

The tile's core is sized for 52% utilization at the floorplan, from its
synthesized area with the scan flops, and the top's outline follows from the
tile, the 64.53 um spine and channels of at most 12 um.

## Targets and results

Every figure comes from run release-1.1b (`runs/release-1.1b.rst`), whose
sign-off rows are in `runs/signoff.csv`. Figures that rest on the SRAMs'
typical-only views (their timing, and their share of power and IR drop) are
estimates.

| target | specification | measured |
|---|---|---|
| core clock at SS, tile | 943 ps with 5% OCV, WNS >= 0 | +8.90 ps (sign-off) |
| core clock at SS, top | 943 ps with 5% OCV, WNS >= 0 | +8.03 ps in func and mbist (sign-off), from `g_tile[3]`'s exits into `g_merge[3]`; shift +775.5 ps |
| hold at FF | >= 0 | tile +4.56 ps, top +8.22 ps (sign-off, every mode) |
| clock insertion, skew | <= 595 ps, <= 100 ps across tiles and top | 447.5 to 521.2 ps, skew 73.7 ps at SS over all 26,116 registers, flat (`make clock-tree-report`); the tiles of column 1 (`g_tile[1]`, `g_tile[6]`) lie at 482.0 to 503.3 ps, inside the 462.7 to 503.3 ps of all tiles |
| clock slew | <= 60 ps at TT | tile 15.5 ps, top 26.3 ps (sign-off) |
| slew, capacitance | Liberty and SDC limits | both levels pass (sign-off electrical) |
| SLVT share | <= 28% in each tile and the top | tile 0.0%, top 1.5% of cells (own check; LVT 13.9% and 28.8%) |
| tile utilization | 52% at the floorplan | 52.1% at the floorplan, 54.1% placed and 56.4% routed (`make floorplan-check`) |
| top aspect and channels | 2:1, <= 12 um | 432.54 x 216.27 um (2.000), widest channel 11.83 um (own check) |
| routing layers, pin sides | tile M2 to M6, top to M7, M8 and M9 power; streams, AXI4-Lite on the west edge | held by the own checks on both levels |
| global route overflow | 0 | tile 0, top 0 |
| flat timing | setup at SS, hold at FF, every mode | setup at SS +8.9 ps in func and mbist, +775.5 ps in shift; hold at FF +4.7 ps in every mode (`make flat-timing`, flow netlists and SPEFs) |
| DRC, routing | no class beyond a stock block's | both levels pass sign-off drc and routing (no router marker) |
| LVS | clean | both levels pass every item, the top's wells item included (sign-off); `make wells-check`: 0 of 2,857 n-wells untapped |
| IR drop, tile | 0.6% at the virus (3% at 1.25 x, shared out) | 0.588% VDD, 0.497% VSS (sign-off); sustained 0.267% |
| IR drop, top | 1.8% at the virus | 1.307% VDD (9.15 mV), 1.351% VSS (9.46 mV) (sign-off); sustained 1.339% at 256.6 mW, each tile counted at its virus power |
| IR drop, both levels | 3% per rail at 1.25 x the virus | VDD 0.588% + 1.307% = 1.895%, x 1.25 = 2.37%; VSS 0.497% + 1.351% = 1.848%, x 1.25 = 2.31% (`make ir-budget`) |
| power | | virus: tile 26.59 mW, top 271.1 mW with tiles and SRAMs; sustained: tile 10.99 mW, top 256.6 mW |
| power virus | every match bit and run counter toggles each cycle | 100% of 4,096 match bits and of 4,096 run counters in each of 895 cycles (`make virus-toggle`) |
| throughput | >= 750 bytes per 1000 cycles, >= 98% of the pass rate | 1,000 bytes per 1000 cycles, 100% (sign-off bench) |
| latency to the eighth record | <= 14 cycles | 14 cycles from the last window read, over 24 passes (`make latency`) |
| coverage | 90% of lines and branches | 100% and 100% at both levels |
| mutants | 85% and 70% | top 29 of 30 and 20 of 20, tile 30 of 30 and 18 of 20 (sign-off; see below for the survivors) |
| size | about 206,000 cells | 218,823 placed and routed over both levels (sign-off), 233,168 at synthesis; T stays 16 |

## Own checks

These cover what `signoff` does not measure. Each has been seen to fail on a
bad input from `tests/cases/`, and each ran and passed in release-1.1b.

The results of run release-1.2d are in the section Release 1.2 above; every
own check but `boundary-margin` passed there.

| make target | what it checks | result in release-1.1b |
|---|---|---|
| `xcheck` | four-state Icarus run: no control output unknown after reset | passes; the run without reset fails |
| `latency` | cycles from each pass's last window read to its last record | 14 against 14; fails at a limit of 13 |
| `virus-toggle` | every match bit and run counter of the tiles toggles in each cycle of the virus run's window | passes (100%); the sustained run fails (11.87% and 12.44%) |
| `floorplan-check` | utilization at the floorplan, core shape, keep-outs, pin sides, supply pins, routing layers, scan flops and chains, SLVT share of the tile | passes all 9 |
| `top-targets-check` | aspect, channels, tile rows, macros, SRAM orientation, pin sides, clock entry, routing layers, SLVT share, scan flops and chains of the routed top | passes all 11 targets (SLVT 1.5%, LVT 28.8% of 40,202 cells; widest channel 11.83 um; 300 of 300 signal pins on the west edge; 4 chains of 934, 935, 935 and 77 flops); its damaged copy fails with every expected line. In run release-1.1 the self test failed (the copy came to 31.5% SLVT, not 30.0%), fixed in commit e92a66c |
| `scan-shift` | a pattern flushed through every chain of the routed netlists, lengths traced from the netlist | all 36 chains pass (tiles 728 or 729 flops, top 934, 935, 935 and 77) |
| `wells-check` | every n-well of the top's GDS, tiles flattened, reaches a tap cell | 0 of 2,857 untapped; a copy whose tile lost its taps fails |
| `flat-timing` | setup and hold across both levels in every mode, from the flow netlists and SPEFs | passes every case: setup at SS +8.9 ps (func, mbist) and +775.5 ps (shift), hold at FF +4.7 ps in every mode; the tight-SDC case fails on setup, as it must |
| `clock-tree-report` | insertion and skew over every register, tiles included | passes at 521.2 ps and 73.7 ps at SS (FF: 270.4 to 329.2 ps, 58.8 ps); the tight limits fail as they must |
| `ir-budget` | worst tile drop plus worst top drop of each rail at the virus, times 1.25, within 3% | passes: 2.37% (VDD) and 2.31% (VSS) against 3%; the hand-written pair fails on VDD |
| `ir-maps` | IR maps of the virus and sustained runs at both levels, scale in mV and percent of the supply | maps of both runs at both levels in `runs/` (`release-1.1-ir-*.png`, the same files drawn again in run release-1.1b); worst 9.46 mV (1.351%, VSS) at the top and 4.12 mV (0.588%, VDD) in the tile |
| `boundary-margin` | every chunk, block and scan input of every tile arrives at FF at least its boundary hold budget after the tile's mean register clock, flat across both levels | added for release 1.2; on the databases of the rebuild of 9c7209b, with the budgets of commit 5072211 (30 and 20 ps), it passed and its tight budgets failed as they must; in run release-1.2b it failed on two tiles, in run release-1.2c it passed, and in run release-1.2d it failed on `chunk_valid` of two tiles by up to 2.7 ps (see Release 1.2); its tight budgets failed each time |
| `views` | GDS, LEF, Liberty at three corners, netlist, SPEF at three corners and the SDC of each mode for both levels, with digests | written from the release databases under `build/views/`, each level with its manifest (not committed) |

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
runs of two. The runs take about 40 s of simulation in all.

The survivor, the record FIFO SRAM's chip enable stuck at 1, is equivalent at
the ports. Both the FIFO and the MBIST controller assert write enable only with
chip enable, so the added cycles are reads and no word changes. Read data is
used only in the cycle after a read that was asked for (the FIFO's pending
read or the MBIST compare), and that read takes place with or without the
fault. The extra reads change `rd_out` only in cycles in which nothing reads
it, so they cost power alone.

The control draw of the top left two survivors in release-1.0, and both
are now caught by the pass timing checks of the testbench. These apply to
the workload, virus, streams and patterns runs, in which `rec_tready` stays
high. A pass whose block was loaded at least 64 cycles before it could
chain must leave its first record exactly 128 cycles after that of the pass
before, or 133 cycles with one marker between them. The first pass after
reset must leave its first record at most 157 cycles after its last beat.

| mutant | effect at the ports | caught by |
|---|---|---|
| reset condition of `u_pass_control.hold_q` stuck at 0 (the net is named after `u_window.g_lane[0].u_select.rst_n`) | `hold_q` stays 0, so the pass after a marker starts two cycles early | streams and patterns: the first pass after a marker comes 131 cycles after the pass before, not 133 |
| `queue_count != QUEUE_DEPTH` stuck at 0 in the bypass of the record FIFO | every record goes through the FIFO SRAM, 10 cycles later | workload and virus: the first record of the first pass comes 167 cycles after its last beat, not 157 |

Note that the first of these is stuck in the reset direction. The register is
held in reset, rather than never reset.

The tile's draw over all modules caught 29 of 30 in run release-1.1. The
survivor was bit 0 of the third input of `first.length >= third.length` in
the second-level four-way pick `u_max.g_first[2].node[45]`, stuck at 0. Its
third input is the pair of cells (4, 5) and (5, 6) on diagonal 30, and its
first input is cells (0, 1) and (1, 2) of the same diagonal. The fault shows
only when the first input is exactly one shorter than an odd third, which no
earlier case gave as a block's best.
The patterns run now ends with one pass in which every block holds a run of
two on rows 0 and 1 and its best, a run of three, on rows 3 to 5 of one
diagonal (30 - 2b for block b). With the fault, block 0's record of that pass
drops from length 3 to length 0. The pass came with commit 8032f0a and adds
128 cycles to the patterns run. With it the tile's draw caught 30 of 30 (3
proved equivalent) in the mutants item of run release-1.1b.

The tile's control draw leaves two survivors, both the tile's own reset
register `reset_n_q` stuck at 1: once as the register, and once in the reset
condition of `run_valid_q`. Neither can be seen at the top's ports. The top
resets `bcast_active`, `bcast_first` and `chunk_valid` with its own logic, two
edges before the tiles, and cannot start a pass within two cycles of a
release, so these tile inputs are low in every cycle in which the tile's reset
would act. The tile's input registers and `run_valid_q` then hold the same
values with or without the fault. With all of the tile's reset gone,
`run_edge_valid` and `run_best_valid` still differ for up to two cycles after
a reset in mid-pass. They feed only the alignment assertions of `mf_result`,
which wait four cycles after every reset, and the records follow the top's
own `active_pipe`. The run values, exits, leads and best fields carry no
reset.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run` on both levels for the specification's lock, the design
description and the testbench with mutants and coverage, the tile flow through
placement with its own target check, and `signoff run --early` on both levels.
`make signoff` rebuilds every level from this checkout to GDS (the tile on six
threads, the top on twelve), runs `signoff run` with `--record` and with
`--release` on both levels, every own check and `make views`, and writes each
step's status and time to `build/signoff_run/steps.txt`. It took 3 h 17 min in
run release-1.1b. With `SIGNOFF_FROM=top`, `scripts/signoff_all.sh` starts after
the flows, on the databases already built.

`make power-breakdown` gives each level's cell count and power by class
(registers, clock gates, clock buffers, hold, port and other repair buffers,
broadcast taps, logic, SRAMs, tiles) at the virus and the sustained workload,
and `make broadcast-report` the buffers, wire and buffer power of the
broadcast trees. The top's sustained run counts each tile at the power of
the tile's own sustained run: `make ir-sustained-top` writes that figure as
`power.macro_mw` for `mf_tile` into a file under `build/ir_sustained/` that
`signoff/enschede_mf_sustained.toml` includes, after checking that the tile's
report was made on the tile's current database, and stops with an error
otherwise.

Tools needed: `signoff` (the sign-off command, which judges every level),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys
with read_slang, Verilator, Icarus Verilog and KLayout.

## Documents

- `doc/spec.rst`: the specification.
- `doc/interface.rst`: ports, registers and outcomes of contending requests.
- `doc/plan.rst`: units, floorplan, clocking, power and the derived budgets.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/integration.rst`: what chip integration needs.
