# Enschede-MF

Enschede-MF is the LZ match finder of one compression engine in a storage
controller, built in ASAP7 for 1.06 GHz (943 ps). Each cycle the top reads a
32-byte chunk of a 4 KB history window from two SRAMs and broadcasts it to
eight identical tiles (`mf_tile`), each of which compares it with its own 16
input bytes. The top (`enschede_mf`) merges matches across block edges and
sends one 32-bit record a block, with 64-bit AXI4-Stream input, 32-bit
AXI4-Stream records, AXI4-Lite configuration, an IEEE 1149.1 TAP and memory
BIST.

![Routed top, run release-1.3b, spare groups in magenta](runs/release-1.3b.png)

Release 1.3 adds spare cells and revision tie pairs for metal-only fixes,
repairs the TAP's update edge, the MBIST request after a reset, the MBIST
status crossing and the latency assertion, and gives the phase of
`s_axil_aclk` against `clk` a tolerance that sign-off holds (specification,
RTL freeze; integration notes, Clocks).

The current release is release 1.3, commit 75f1468. Run release-1.3b, one
`make signoff` of that commit in a fresh clone with an empty build folder
(`runs/release-1.3b.rst`), gave `SIGNOFF PASS` for both levels, with
`--record` and with `--release`, and every own check passed, so the design
is signed off. Earlier releases and run release-1.3a, which came before it,
are listed in `runs/releases.rst`.

## Targets and results

Every figure comes from run release-1.3b at commit 75f1468, read from its
record and from `runs/signoff.csv` (which `--record` wrote in that run).
Figures that rest on the SRAMs' typical-only views (their timing, and their
share of power and IR drop) are estimates.

| target | limit | release-1.3b (75f1468) | open |
|---|---|---|---|
| core clock, setup at SS, tile | 943 ps, 5% OCV, 30 ps uncertainty | +11.24 ps (sign-off) | |
| core clock, setup at SS, top | as above | +17.08 ps (sign-off), `g_tile[0]` exit into `g_merge[0]` | |
| hold at FF | 0 ps, 8 ps uncertainty | tile +6.99 ps (+5.16 ps at its worst corner), top +6.79 ps in every mode (sign-off) | |
| other clocks | `lite_clk` 530 MHz divided from `clk`, synchronous; `tck` 50 MHz, asynchronous | timed in every mode, with `s_axil_aclk` from 15 ps ahead of `clk` to 100 ps behind it at the pins as inter-clock uncertainty; sign-off passes | |
| modes and test | func, shift at 200 MHz, mbist; full scan and clock gating | every mode passes sign-off; `scan-shift` passed on all 36 chains | |
| I/O budgets | 380 ps stream in, 425 ps records, 940 ps AXI4-Lite | met at sign-off (slack) | |
| clock entry | southwest corner | `top-targets-check` passed | |
| clock tree at SS | insertion at most 595 ps, skew at most 100 ps | 468.7 to 543.4 ps, skew 74.7 ps over 26,120 registers (`clock-tree-report`) | |
| clock slew | 60 ps at TT | sign-off passes; its clock slew figure reads 38.6 ps | |
| Vt mix | SLVT at most 28% in each tile and the top | tile flow has no SLVT library; `floorplan-check` and `top-targets-check` passed | |
| floorplan | 2:1 top, tile 52% at the floorplan, channels at most 12 um, ports on the west edge | die 93,545.4 um2 (432.54 x 216.27 um), tile 6,979.65 um2 (sign-off); `floorplan-check` and `top-targets-check` passed | |
| layers | tiles M1 to M6, top to M7, M8 and M9 power only | sign-off routing passes; own checks passed | |
| supply | bumps at 50 um pitch over the outline | the 8 x 4 bumps of `flow/enschede_mf/bumps.toml` are the sources of sign-off's IR analysis | |
| IR drop of each level at the virus | tile 0.6%, top 1.8% (3% at 1.25 x, shared out) | tile 0.582% VDD, 0.490% VSS; top 1.251% VDD (8.76 mV), 1.290% VSS (sign-off) | |
| IR drop, both levels | 3% per rail at 1.25 x the virus; not above release 1.1's 2.37% and 2.31% | 2.292% VDD, 2.225% VSS (`ir-budget`) | |
| power-virus activity | every match bit and run counter toggles each cycle | `virus-toggle` passed | |
| IR maps, virus and sustained | both workloads, both levels | drawn by `ir-maps`; the top's virus maps are `runs/release-1.3b-ir-*.png`, the tile's `runs/release-1.3a-ir-mf_tile_*.png` (the same files) | the sustained maps are not committed |
| throughput | 750 bytes per 1000 cycles, 98% of the pass rate | 1,000 bytes per 1000 cycles, 100% (sign-off bench) | |
| latency to the eighth record | 14 cycles | `latency` passed | |
| size | about 206,000 cells | 233,101 at synthesis (8 x 25,011 + 33,013); 218,748 logic cells placed and routed over both levels (sign-off) | |
| DRC, LVS | no class beyond a stock block's | both levels pass drc and lvs; `wells-check` passed | |
| coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | top: 100% of lines and branches, 29 of 30 and 20 of 20 mutants; tile: 100%, 30 of 30 and 18 of 20 (sign-off) | |
| acceptance | SIGNOFF PASS at both levels from a clean build | tile 27 items, 28 with `--release`; top 29, 30 with `--release` | |
| spare cells | groups within reach of every cell | tile 9 groups, at most 19.35 um (20); top 43 groups, at most 22.71 um (25) (`spares`) | |
| hold buffers, eight tiles and the top | at most 2,000 | 1,353 (8 x 28 + 1,129) | |
| top power at the virus, tiles at their own power | at most 262 mW | 261.04 mW | |
| tile power at the virus | below release 1.1's 26.587 mW | 25.336 mW | |
| top's own cells at the virus | below release 1.1's 28.21 mW | 28.15 mW | |
| top power, sustained | reported | 124.31 mW, tiles at their sustained power | |
| flat timing, every mode | setup at SS and hold at FF at least 0 | setup +14.6 ps (func, mbist), +783.1 ps (shift); hold +6.8 ps (`flat-timing`) | |
| broadcast and block-data trees | planned taps | 2,123 buffers routed (`broadcast-report`) | |
| own checks | every one passes | all passed | |

## Open

- The trial ECO (`make eco-top`, `eco/revision_2.*`,
  `signoff/enschede_mf_eco.toml`) is no longer part of `make signoff`. Its
  sign-off configuration reads the unpatched sources and the base synthesis,
  so it could not judge a revised netlist against the patched RTL. The
  scripts stay in the tree, outside the build and CI. They last ran at
  commit 3481f8e on the base of run release-1.3a, where detailed routing
  left one short on M2 between `idcode_version[0]` and a frozen `tck` leaf
  wire that passes over the unused tie cell's pin (`runs/release-1.3a.rst`,
  Trial ECO), so no ECO has yet routed clean on a base with spare cells.
- The two flops of the acknowledge synchronizer in `u_mbist_status_sync`
  have no reset. If `trst_n` is asserted while TCK stands still one edge
  after the handshake has taken a word and set its request to 1, the
  handshake enters a second cycle in which it takes a new word on every
  rising edge of TCK without waiting for that word's acknowledge. A stop of
  TCK does not end it, and `trst_n` held over two rising edges of TCK does.
  Power-up can leave the same state, since the flops start at any value.
  Captures are then at most two edges old, and each word is still whole only
  because the copy in `clk`, at most four `clk` cycles after the request,
  ends within one TCK period (about 3.8 ns against 20 ns at 50 MHz). The
  integration notes' bound of six edges holds in both cycles. A stand-alone
  simulation of `mf_word_sync`, run outside the tree, showed this cycle
  after `trst_n` in one of the six positions of the handshake and the normal
  cycle in the other five. The crossing entry for `hold` to `data_out` in
  `signoff/enschede_mf.toml` and the comment in `mf_word_sync` describe the
  normal cycle only. Resetting the synchronizer's flops with `trst_n` would
  remove the second cycle. No bench run reaches it, since at the ports it
  shows only as fresher captures.
- The MBIST engine's SRAM accesses show at the ports only through its
  compare, so only an SRAM that reads a wrong value can show that they are
  lost. The bench's SRAM models always read what was written, so no run of
  the bench, and no mutant run of sign-off, which runs only the bench, can
  catch a fault that stops the accesses: with the line that drives `access`
  in `mf_mbist` removed, every bench run passes (`runs/mbist-fault.rst`).
  `mbist-fault` catches it with SRAM models that have a stuck bit, but
  sign-off's mutant figures do not count own checks, so a mutant of that
  kind drawn by sign-off would stay a survivor.
- The latency at the ports (specification, Pipeline and latency) is measured
  for T = 16 only. The figures for T = 12 and 20 are not measured here.

## Building and checking

`make signoff` rebuilds both levels from this checkout to GDS, the tile on six
threads and the top on twelve, runs `signoff run` with `--record` and with
`--release` on both levels, every own check and `make views`, and writes each
step's status and time to `build/signoff_run/steps.txt`. It fails at the end
if any step failed. Run release-1.3b took 2 h 29 min. With `SIGNOFF_FROM=top`,
`scripts/signoff_all.sh` starts after the flows, on the databases already
built.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on both
levels, the MBIST fault runs (`mbist-fault`), the tile's flow through
placement with `floorplan-check`, and `signoff run --early` on the placed
tile and on the top's synthesized netlist. It took 16 minutes on commit
1f9eb58.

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

| make target | what it checks | release-1.3b |
|---|---|---|
| `xcheck` | four-state Icarus run: no control output unknown after reset | passed |
| `mbist-fault` | four-state Icarus runs of an MBIST run requested through the TAP, with SRAM models in which one bit of one word reads as a constant (`tb/mf_sram_fault_model.sv`, runs in `tests/cases/mbist_faults.txt`): a stuck-at-0 and a stuck-at-1 bit in each of the four SRAMs each set done, fail and that SRAM's fail bit alone in MBIST_STATUS and STATUS, and the run without a fault reads done only; the bad inputs are copies of the RTL whose MBIST engine makes no SRAM access (`tests/cases/mbist_access_*.sed`) | added after release 1.3; passed in CI at commit 1f9eb58 (`runs/mbist-fault.rst`) |
| `latency` | cycles from each pass's last window read to its last record, at most 14 | passed |
| `virus-toggle` | every match bit and run counter of the tiles toggles in each cycle of the virus run's window | passed |
| `floorplan-check` | the tile's utilization at the floorplan, core shape, keep-outs, pin sides, supply pins, routing layers, scan flops and chains, SLVT share | passed |
| `top-targets-check` | the routed top's aspect, channels, tile rows, macros, SRAM orientation, pin sides, clock entry, routing layers, SLVT share, scan flops and chains | passed |
| `scan-shift` | a pattern flushed through every chain of the routed netlists | passed |
| `wells-check` | every n-well of the top's GDS, tiles flattened, reaches a tap cell | passed |
| `spares` | the spare groups of each level's final database: groups, cells by kind, tied inputs and open outputs, fixed and dont_touch, spare flops unclocked and on no chain, and the largest distance from a standard cell to a group (tile 20 um, top 25 um); the bad input is a copy of the tile without its centre group (`tests/cases/spares_damage.py`) | passed |
| `flat-timing` | setup at SS and hold at FF across both levels in every mode | passed |
| `clock-tree-report` | insertion and skew over every register, tiles included | passed |
| `boundary-margin` | every chunk, block and scan input of every tile arrives at FF at least its hold budget after the tile's mean register clock | passed |
| `ir-budget` | worst tile drop plus worst top drop of each rail at the virus, times 1.25, within 3% | passed |
| `ir-sustained`, `ir-maps` | power and IR of the sustained workload, each tile at its own sustained power; IR maps of both workloads at both levels | passed |
| `power-breakdown`, `broadcast-report` | cells and power by class; buffers, wire and power of the broadcast trees | reports |
| `views` | the hand-off views with digests | passed |

## Testbench

The top-level testbench (`tb/enschede_mf_tb.sv`) is the project's own. The
other benches and the cases in `tests/cases/` that the specification holds
are locked copies. Its twelve runs took 34.2 s together in the sign-off bench of release-1.3b. Three
runs test the repairs of release 1.3, and each failed on the RTL before them:

| run | what it checks |
|---|---|
| `mbist_tck` | MBIST_STATUS polled through the TAP across the start and end of a run follows the order of STATUS; a request with TCK stopped at 0 after Update-DR makes a run; after TCK has stood still during a run, the capture on the fourth rising edge after the restart shows running from before the stop, and the one on the 21st shows done |
| `mbist_reset` | `rst_n` after a completed run with TCK stopped in Run-Test/Idle, and within one TCK period of a request (idle and within a stream), leaves STATUS at 0x000 and makes no run |
| `latency_reset` | `rst_n` asserted 150 to 175 cycles after a pass's last beat drops the owed records and fires no assertion |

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

The top's draw catches 29 of 30 in release-1.3b. The survivor, the record FIFO SRAM's chip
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
