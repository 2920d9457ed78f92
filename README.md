# Enschede-MF

Enschede-MF is the LZ match finder of one compression engine in a storage
controller, built in ASAP7 for 1.06 GHz (943 ps). Each cycle the top reads a
32-byte chunk of a 4 KB history window from two SRAMs and broadcasts it to
eight identical tiles (`mf_tile`), each of which compares it with its own 16
input bytes. The top (`enschede_mf`) merges matches across block edges and
sends one 32-bit record a block, with 64-bit AXI4-Stream input, 32-bit
AXI4-Stream records, AXI4-Lite configuration, an IEEE 1149.1 TAP and memory
BIST.

![Routed top, run release-1.2d](runs/release-1.2d.png)

The current release is release 1.2, commit bdf5f39. Run release-1.2d, one
`make signoff` of that commit in a fresh clone with an empty build folder
(`runs/release-1.2d.rst`), gave `SIGNOFF PASS` for both levels, with
`--record` and with `--release`. One of the project's own checks,
`boundary-margin`, failed in the same run, so the run does not meet the
whole sign-off rule (every level passes and every own check passes). Its
miss stands in `signoff/pending`. Earlier releases are listed in
`runs/releases.rst`.

## Targets and results

Every figure comes from run release-1.2d at commit bdf5f39, read from its
record, from `runs/signoff.csv` (which `--record` wrote in that run) and from
`runs/index.rst`. Figures that rest on the SRAMs' typical-only views (their
timing, and their share of power and IR drop) are estimates. Where the
record of release-1.2d gives a verdict without a figure, the table says so.

| target | limit | release-1.2d (bdf5f39) | open |
|---|---|---|---|
| core clock, setup at SS, tile | 943 ps, 5% OCV, 30 ps uncertainty | +9.4 ps (sign-off) | |
| core clock, setup at SS, top | as above | +8.10 ps (sign-off), `g_tile[3]` exit into `g_merge[3]` | |
| hold at FF | 0 ps, 8 ps uncertainty | tile +1.00 ps, top +0.59 ps in every mode (sign-off) | the top's worst hold is `g_tile[7].u_tile/scan_in[2]`, which the flow's own check reads at -13.54 ps, and its path has no cell that the hold pass can swap |
| other clocks | `lite_clk` 530 MHz divided from `clk`, synchronous; `tck` 50 MHz, asynchronous | timed in every mode; sign-off passes | `lite_clk` is clocked 19 ps after `clk`'s target (527.5 against 508.1 ps at SS), kept as hold margin (plan, Clock tree) |
| modes and test | func, shift at 200 MHz, mbist; full scan and clock gating | every mode passes sign-off; `scan-shift` passed on all 36 chains | |
| I/O budgets | 380 ps stream in, 425 ps records, 940 ps AXI4-Lite | met at sign-off (slack) | |
| clock entry | southwest corner | `top-targets-check` passed | |
| clock tree at SS | insertion at most 595 ps, skew at most 100 ps | 482.9 to 574.4 ps, skew 91.5 ps over 26,116 registers (`clock-tree-report`) | |
| clock slew | 60 ps at TT | sign-off passes; figure not in the record | |
| Vt mix | SLVT at most 28% in each tile and the top | tile flow has no SLVT library; `floorplan-check` and `top-targets-check` passed | the top's SLVT share is not in the record (the route ECO made 120 swaps to SLVT) |
| floorplan | 2:1 top, tile 52% at the floorplan, channels at most 12 um, ports on the west edge | die 93,545.4 um2 (432.54 x 216.27 um), tile 6,979.65 um2 (sign-off); `floorplan-check` and `top-targets-check` passed | |
| layers | tiles M1 to M6, top to M7, M8 and M9 power only | sign-off routing passes; own checks passed | |
| supply | bumps at 50 um pitch over the outline | the 8 x 4 bumps of `flow/enschede_mf/bumps.toml` are the sources of sign-off's IR analysis | |
| IR drop of each level at the virus | tile 0.6%, top 1.8% (3% at 1.25 x, shared out) | tile 0.557% VDD, 0.461% VSS; top 1.687% VDD (11.8 mV), 1.659% VSS (sign-off) | |
| IR drop, both levels | 3% per rail at 1.25 x the virus | 2.805% VDD, 2.649% VSS (`ir-budget`) | above release 1.1's 2.37% and 2.31% (project target missed) |
| power-virus activity | every match bit and run counter toggles each cycle | `virus-toggle` passed | |
| IR maps, virus and sustained | both workloads, both levels | drawn by `ir-maps`; the top's virus maps are `runs/release-1.2d-ir-enschede_mf_*.png` | the tile's maps and the sustained maps of release-1.2d are not committed |
| throughput | 750 bytes per 1000 cycles, 98% of the pass rate | 1,000 bytes per 1000 cycles, 100% (sign-off bench) | |
| latency to the eighth record | 14 cycles | `latency` passed | |
| size | about 206,000 cells | 233,168 at synthesis (8 x 25,011 + 33,080) | the placed and routed count is not in the record |
| DRC, LVS | no class beyond a stock block's | both levels pass drc and lvs; `wells-check` passed | |
| coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | both levels pass (sign-off coverage and mutants) | figures not in the record |
| acceptance | SIGNOFF PASS at both levels from a clean build | tile 27 items, 28 with `--release`; top 29, 30 with `--release` | |
| hold buffers, eight tiles and the top | at most 2,000 | 1,540 (8 x 51 + 1,132) | |
| top power at the virus, tiles at their own power | at most 262 mW | 261.25 mW | |
| tile power at the virus | below release 1.1's 26.587 mW | 25.351 mW | |
| top's own cells at the virus | below release 1.1's 28.21 mW | 28.22 mW | missed |
| top power, sustained | reported | 124.32 mW, tiles at their sustained power | |
| flat timing, every mode | setup at SS and hold at FF at least 0 | setup +10.0 ps (func, mbist), +769.8 ps (shift); hold +1.5 ps (`flat-timing`) | |
| broadcast and block-data trees | planned taps | 1,907 buffers routed, 1,868 of them taps (`broadcast-report`) | |
| own checks | every one passes | all but one passed | `boundary-margin` failed by 2.7 ps (pending row) |

## Open

- `boundary-margin` fails. `chunk_valid` reaches `g_tile[0]` and
  `g_tile[7]`, the tiles at the west end of the spine, 27.8 and 27.3 ps
  after their mean register clock at FF, against its budget of 30 ps. The
  top's hold check against the tiles' fast views passes there, because the
  tile's paths behind that pin have slack, so the budget is not enforced at
  the top. It is the one row of `signoff/pending`, a row of the project's
  own.
- The top's own cells draw 28.22 mW at the virus against 28.21 mW in release
  1.1, although they lost about 2,000 hold buffers. The broadcast toggles its
  256 wires to eight tiles in every cycle of the virus, and its taps draw
  11.55 mW (`power-breakdown`).
- The IR sum of both levels at 1.25 times the virus is within 3% but above
  release 1.1's. The top's worst node is a broadcast tap of column 2 on the
  spine's centre line, where a column's taps stand in one row.
- The top passes hold at sign-off by 0.59 ps, on a scan input whose path
  holds no cell that a swap could slow.

The release 1.3 work (spare cells, revision cells, the ECO stage, the
boundary budget in the top's hold repair, the broadcast taps spread over the
spine) is in the flow and described in the plan. It has been judged in trials
only (`runs/trials-1.3.rst`), not in a release run, so every figure above is
still release-1.2d's. The ECO stage has not run on a routed database with
spare cells, and its detailed route was too slow on a stand-in edit.

## Building and checking

`make signoff` rebuilds both levels from this checkout to GDS, the tile on six
threads and the top on twelve, runs `signoff run` with `--record` and with
`--release` on both levels, every own check and `make views`, and writes each
step's status and time to `build/signoff_run/steps.txt`. It fails at the end
if any step failed. Run release-1.2d took 5 h 47 min. With
`SIGNOFF_FROM=top`, `scripts/signoff_all.sh` starts after the flows, on the
databases already built.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on both
levels, the tile's flow through placement with `floorplan-check`, and
`signoff run --early` on the placed tile and on the top's synthesized
netlist. It took 26 minutes on commit d299318, beside run release-1.2d.

`make views` writes the hand-off views of both levels into `build/views/`,
each level with a manifest of digests (integration notes, Hand-off views).

## Tools

`signoff` is the project's sign-off command and judges every level. The build
also needs OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
OpenROAD and OpenSTA (`sta`), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout and Python 3 (`PYTHON_EXE`).

## Own checks

These scripts cover what `signoff` does not measure. Every check up to
`ir-budget` in the table also runs on a bad input or with tight limits, on
which it must fail, and the target fails if it does not. The sustained
runs, the maps, the reports and the views have no such case.

| make target | what it checks | release-1.2d |
|---|---|---|
| `xcheck` | four-state Icarus run: no control output unknown after reset | passed |
| `latency` | cycles from each pass's last window read to its last record, at most 14 | passed |
| `virus-toggle` | every match bit and run counter of the tiles toggles in each cycle of the virus run's window | passed |
| `floorplan-check` | the tile's utilization at the floorplan, core shape, keep-outs, pin sides, supply pins, routing layers, scan flops and chains, SLVT share | passed |
| `top-targets-check` | the routed top's aspect, channels, tile rows, macros, SRAM orientation, pin sides, clock entry, routing layers, SLVT share, scan flops and chains | passed |
| `scan-shift` | a pattern flushed through every chain of the routed netlists | passed |
| `wells-check` | every n-well of the top's GDS, tiles flattened, reaches a tap cell | passed |
| `spares` | the spare groups of each level's final database: groups, cells by kind, tied inputs and open outputs, fixed and dont_touch, spare flops unclocked and on no chain, and the largest distance from a standard cell to a group (tile 20 um, top 25 um); the bad input is a copy of the tile without its centre group (`tests/cases/spares_damage.py`) | not in release 1.2 |
| `flat-timing` | setup at SS and hold at FF across both levels in every mode | passed |
| `clock-tree-report` | insertion and skew over every register, tiles included | passed |
| `boundary-margin` | every chunk, block and scan input of every tile arrives at FF at least its hold budget after the tile's mean register clock | failed (`chunk_valid`, 2.7 ps) |
| `ir-budget` | worst tile drop plus worst top drop of each rail at the virus, times 1.25, within 3% | passed |
| `ir-sustained`, `ir-maps` | power and IR of the sustained workload, each tile at its own sustained power; IR maps of both workloads at both levels | passed |
| `power-breakdown`, `broadcast-report` | cells and power by class; buffers, wire and power of the broadcast trees | reports; `power-breakdown` stopped on tap and clone names and was run again with its classes mended (commit 1ac116a) |
| `views` | the hand-off views with digests | passed |

## Testbench

The top-level testbench and its cases are locked copies in `tb/` and
`tests/cases/`. The mutant counts below are those of run release-1.1b. Neither
the testbench nor the RTL has changed since, and the mutants item passed in
run release-1.2d.

The bench sees only the best match of each block, so the patterns and streams
runs sweep the tiles a pass at a time. Every cell of rows 2 to 15 of every
tile holds its block's best once, a cell whose diagonal entered the chunk at
column 0 with a run over that column. Every lead that leaves the chunk inside
the next block is taken once for each length from 1 to 15, as part of a
merged match that is the record of the block before. A pass of runs of two on
every cell, with no longer match, checks that no run value is lifted to
MIN_LEN. Leads that stay inside one chunk are reached only for the column and
length pairs that other cases give (64 to 87 of 377 in each tile), and rows 0
and 1 show only through the carry at column 31 and the runs of two.

The top's draw catches 29 of 30. The survivor, the record FIFO SRAM's chip
enable stuck at 1, is equivalent at the ports. Both the FIFO and the MBIST
controller assert write enable only with chip enable, so the added cycles are
reads and no word changes. Read data is used only in the cycle after a read
that was asked for, and that read takes place with or without the fault, so
the extra reads cost power alone.

The top's control draw catches 20 of 20. Two earlier survivors are caught by
the pass timing checks, which apply where `rec_tready` stays high: a pass
whose block was loaded at least 64 cycles before it could chain must leave
its first record exactly 128 cycles after that of the pass before, or 133
cycles with one marker between them, and the first pass after reset must
leave its first record at most 157 cycles after its last beat.

| mutant | effect at the ports | caught by |
|---|---|---|
| reset condition of `u_pass_control.hold_q` stuck at 0 (the net is named after `u_window.g_lane[0].u_select.rst_n`) | `hold_q` stays 0, so the pass after a marker starts two cycles early | streams and patterns: the first pass after a marker comes 131 cycles after the pass before, not 133 |
| `queue_count != QUEUE_DEPTH` stuck at 0 in the bypass of the record FIFO | every record goes through the FIFO SRAM, 10 cycles later | workload and virus: the first record of the first pass comes 167 cycles after its last beat, not 157 |

The tile's draw over all modules catches 30 of 30 (3 proved equivalent). Its
earlier survivor, bit 0 of the third input of `first.length >= third.length`
in `u_max.g_first[2].node[45]` stuck at 0, shows only when the first input is
exactly one shorter than an odd third. The patterns run ends with one pass in
which every block holds a run of two on rows 0 and 1 and its best, a run of
three, on rows 3 to 5 of one diagonal (30 - 2b for block b), which catches it
(commit 8032f0a).

The tile's control draw catches 18 of 20. Both survivors are the tile's reset
register `reset_n_q` stuck at 1, once as the register and once in the reset
condition of `run_valid_q`, and neither can be seen at the top's ports. The
top resets `bcast_active`, `bcast_first` and `chunk_valid` with its own logic
two edges before the tiles, and cannot start a pass within two cycles of a
release, so these inputs are low in every cycle in which the tile's reset
would act. `run_edge_valid` and `run_best_valid` feed only the alignment
assertions of `mf_result`, which wait four cycles after every reset.

## Documents

- `doc/spec.rst`: the specification, with the RTL freeze (commit 72463bd,
  `TILE_BYTES` = 16) and every later RTL change.
- `doc/interface.rst`: ports, registers and outcomes of contending requests.
- `doc/plan.rst`: units, floorplan, clocking, power and the derived budgets.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/integration.rst`: what chip integration needs.
- `runs/releases.rst`: every release with its run, commit and verdicts.
- `runs/index.rst`: every run that decided something, with its record.
