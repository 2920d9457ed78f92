Releases
========

A release is a commit that one ``make signoff`` in a fresh clone with an empty
build folder rebuilt to GDS and judged at both levels. The run that stands for
a release is the last one made at its commit. Runs that came before it are
listed under the release, and every run has a record in this folder.

=======  =======  ==============  ====================  ====================  ===============================  ==================
release  commit   run             ``mf_tile``           ``enschede_mf``       own checks                       record
=======  =======  ==============  ====================  ====================  ===============================  ==================
1.3      75f1468  release-1.3b    SIGNOFF PASS, 27;     SIGNOFF PASS, 29;     all passed                       release-1.3b.rst
                                  28 with --release     30 with --release
1.2      bdf5f39  release-1.2d    SIGNOFF PASS, 27;     SIGNOFF PASS, 29;     ``boundary-margin`` failed       release-1.2d.rst
                                  28 with --release     30 with --release     (2.7 ps), the others passed
1.1      3a1bc55  release-1.1b    SIGNOFF PASS, 27;     SIGNOFF PASS, 29;     all passed                       release-1.1b.rst
                                  28 with --release     30 with --release
1.0      7a5f2c2  release-1.0     SIGNOFF PASS, 27;     SIGNOFF OPEN, 27      ``flat-timing`` failed           release-1.0.rst
                                  28 with --release     passed, slack and     (setup -19.0 ps), the others
                                                        lvs open              passed
=======  =======  ==============  ====================  ====================  ===============================  ==================

Release 1.3 is the current release. Its figures against every target are in
the README.

Release 1.3
-----------

Release 1.3 prepares the block for metal-only fixes and repairs the TAP and
MBIST behaviour that release 1.2 had wrong, with the function at the ports,
the outline, the clocks and the targets otherwise unchanged:

- spare groups at both levels and one pair of tie cells for each revision
  bit (plan, Spare cells and Revision);
- the TAP's instruction register and MBIST request update on the falling
  edge of TCK, a reset no longer turns a standing request into a run, the
  MBIST status crosses into ``tck`` by a handshake, and the latency
  assertion holds across a reset (specification, RTL freeze);
- a phase tolerance of ``s_axil_aclk`` against ``clk`` at the pins, held as
  inter-clock uncertainty (integration notes, Clocks);
- the tiles' boundary hold budget in the top's hold repair, and the
  broadcast taps spread over the spine.

Run release-1.3a (``release-1.3a.rst``) built the RTL of f8a5b1b in the
working checkout and passed at both levels and in every own check, but its
60 ps tolerance was below the 57 to 87 ps that its port budgets imply.
Run release-1.3b built 75f1468, which allows 100 ps, in a fresh clone. The
trials that judged each change are in ``trials-1.3.rst``.

Release 1.2
-----------

Release 1.2 cuts the hold buffers and the repair buffers of release 1.1 at
their causes, with the function, outline, clocks and targets unchanged:

- a hold budget at the tile's inputs (plan, Boundary hold budget), so that
  the tile adds no hold delay behind its chunk, block and scan pins;
- hold margins by class of register at the top, with single HB4xp67 delay
  cells;
- planned repeaters for the chunk broadcast and the block data (plan,
  Broadcast repeaters);
- BUFx4f clock leaves in the tile, and a top tree that moves far sinks and
  clock gates to copies of their leaf buffers with repeated feeds (plan,
  Clock tree);
- a hold pass in the route ECO of the top, in each sign-off mode at the fast
  corner alone;
- a sustained top run that counts each tile at its own sustained power.

The trials that judged each change before the full runs are in
``trials-1.2.rst``. In the table below the release 1.1 figures are those of
run release-1.1b, except the hold buffers and the top's own cells, which
``make power-breakdown`` counted on a clean rebuild of commit 9c7209b
(``release-1.2b.rst``).

=======================================  ===================  =====================
figure                                   release 1.1          release-1.2d
                                                              (bdf5f39)
=======================================  ===================  =====================
hold buffers, eight tiles and the top    9,615 (8 x 802 +     1,540 (8 x 51 +
                                         3,199)               1,132)
top power at the virus                   271.1 mW             261.25 mW
tile power at the virus                  26.587 mW            25.351 mW
top's own cells at the virus             28.21 mW             28.22 mW
top power, sustained                     256.6 mW (tiles at   124.32 mW (tiles at
                                         their virus power)   their sustained power)
top setup at SS / hold at FF (sign-off)  +8.03 / +8.22 ps     +8.10 / +0.59 ps
tile setup at SS / hold (sign-off)       +8.90 / +4.56 ps     +9.4 / +1.00 ps
flat timing, worst setup / hold          +8.9 / +4.7 ps       +10.0 / +1.5 ps
clock tree at SS                         447.5 to 521.2 ps,   482.9 to 574.4 ps,
                                         skew 73.7 ps         skew 91.5 ps
top IR drop, VDD and VSS                 1.307%, 1.351%       1.687%, 1.659%
tile IR drop, VDD and VSS                0.588%, 0.497%       0.557%, 0.461%
IR sum x 1.25, VDD and VSS               2.37%, 2.31%         2.805%, 2.649%
broadcast and block-data trees           2,710 buffers after  1,907 buffers routed,
                                         placement without    1,868 of them taps
                                         the plan (run
                                         top-trial-1.2a)
=======================================  ===================  =====================

Release 1.2 met its targets for the hold buffers (at most 2,000), the top's
power (at most 262 mW) and the tile's power, and missed two. The top's own
cells did not draw less than in release 1.1, because the broadcast's taps draw
what the repair buffers drew (the broadcast toggles its 256 wires to eight
tiles in every cycle of the virus). The IR sum of both levels stayed within
3% but rose above release 1.1's, with the top's worst node at a broadcast tap
of column 2 on the spine's centre line, where a column's taps stand in one
row. ``boundary-margin`` failed on ``chunk_valid`` of ``g_tile[0]`` and
``g_tile[7]`` (27.8 and 27.3 ps against 30 ps), which stands in
``signoff/pending``.

Four runs were made for release 1.2:

============  ===================  ==================  ==================================================
run           commit               tile                top
============  ===================  ==================  ==================================================
release-1.2a  c08d178              SIGNOFF PASS, 27;   sign-off failed: setup -21.8 ps, hold -15.2 ps,
                                   28 with --release   one slew pin over; run stopped
release-1.2b  cb9c8b9              SIGNOFF PASS, 27;   sign-off failed: setup +8.19 ps, hold -8.9 ps at 4
                                   28 with --release   endpoints, 2 slew pins over (378.1 and 358.4 ps
                                                       against 320 ps); ``flat-timing`` and
                                                       ``boundary-margin`` failed
release-1.2c  d1374ba, the top's   SIGNOFF PASS, 27;   SIGNOFF FAIL, 27 passed: setup +8.05 ps, hold
              finish stage and     28 with --release   +5.44 ps, 261.26 mW; slack failed only on a stale
              sign-off at c8d2d6d                      pending row, one clock pin over the slew limit
                                                       (``clock_split_10/A``, 372.3 ps); its release
                                                       run did not end; ``flat-timing`` (hold -4.0 ps)
                                                       and ``clock-tree-report`` (skew 100.5 ps) failed
                                                       when run afterwards, ``boundary-margin`` passed
release-1.2d  bdf5f39, one clean   SIGNOFF PASS, 27;   SIGNOFF PASS, 29; 30 with --release: setup
              run                  28 with --release   +8.10 ps, hold +0.59 ps, 261.25 mW;
                                                       ``boundary-margin`` failed (2.7 ps)
============  ===================  ==================  ==================================================

Release 1.1
-----------

Release 1.1 is commit 3a1bc55, run release-1.1b, in which every step passed
(``make signoff`` exited 0). A first run at commit a21276f (run release-1.1,
``release-1.1.rst``) gave the same verdicts and figures, but
``top-targets-check`` failed there on its own self test: the damaged copy of
the routed top came to 31.5% SLVT instead of 30.0%, since the routed top
already held 594 SLVT cells. Commit e92a66c made the damage script count
them. Between a21276f and 3a1bc55 neither the RTL, the constraints nor the
flows changed.

Release 1.1 closed release 1.0's setup miss on ``g_merge[0]`` by trimming
each clock leaf to its target and clocking ``g_merge[0]``'s edge gate 15 ps
later, and its wells item by giving the top the tile's RVT tap cell.

The sizes at release 1.1:

===================  ==================  ============================  ===============================
level                cells at synthesis  cells placed and routed       outline
===================  ==================  ============================  ===============================
``mf_tile``          25,011              27,668                        93.581 x 74.584 um, 6,980 um2
top's own cells      33,080              40,202                        432.54 x 216.27 um, 93,545 um2
all levels           233,168             218,823, buffers and ties
                                         aside (sign-off)
===================  ==================  ============================  ===============================

Figures of run release-1.1b against the targets:

==========================  ===============================================================
target                      release-1.1b
==========================  ===============================================================
setup at SS                 tile +8.90 ps; top +8.03 ps in func and mbist, from
                            ``g_tile[3]``'s exits into ``g_merge[3]``; shift +775.5 ps
hold at FF                  tile +4.56 ps, top +8.22 ps (every mode)
clock insertion, skew       447.5 to 521.2 ps, skew 73.7 ps at SS over all 26,116
                            registers; column 1's tiles at 482.0 to 503.3 ps, inside the
                            462.7 to 503.3 ps of all tiles
clock slew at TT            tile 15.5 ps, top 26.3 ps
SLVT share                  tile 0.0%, top 1.5% of 40,202 cells (LVT 13.9% and 28.8%)
tile utilization            52.1% at the floorplan, 54.1% placed, 56.4% routed
top aspect and channels     432.54 x 216.27 um (2.000), widest channel 11.83 um
global route overflow       0 at both levels
flat timing                 setup +8.9 ps (func, mbist), +775.5 ps (shift); hold +4.7 ps
DRC, LVS                    both levels pass; ``wells-check`` 0 of 2,857 n-wells untapped
IR drop, tile               0.588% VDD, 0.497% VSS; sustained 0.267%
IR drop, top                1.307% VDD (9.15 mV), 1.351% VSS (9.46 mV); sustained 1.339%
                            at 256.6 mW, each tile counted at its virus power
IR sum x 1.25               2.37% VDD, 2.31% VSS
power                       virus: tile 26.59 mW, top 271.1 mW; sustained: tile 10.99 mW,
                            top 256.6 mW
power virus                 100% of 4,096 match bits and 4,096 run counters in each of
                            895 cycles
throughput                  1,000 bytes per 1000 cycles, 100% of the pass rate
latency                     14 cycles to the eighth record, over 24 passes
coverage                    100% of lines and branches at both levels
mutants                     top 29 of 30 and 20 of 20, tile 30 of 30 and 18 of 20
scan chains                 36 pass (tiles 728 or 729 flops, top 934, 935, 935 and 77)
==========================  ===============================================================

The SRAMs' typical-only views make their timing and their share of power and
IR drop estimates.

Release 1.0
-----------

Release 1.0 is commit 7a5f2c2, run release-1.0. The run was started at commit
d159034, and the clone was moved forward while the tile was routed, so it was
not one clean run of one commit (``release-1.0.rst`` lists what each step
ran). The tile was signed off. The top ended ``SIGNOFF OPEN enschede_mf`` with
27 passed and two items on the pending list: setup -33.6 ps at SS from
``g_tile[1]``'s leads into ``g_merge[0]``, after one delay buffer ahead of
tile column 1 had added 74 ps, and the wells item of lvs, which counted 1,056
of the tiles' n-wells as untapped because the top placed another tap cell.
``flat-timing`` failed on the same merge (setup -19.0 ps).
