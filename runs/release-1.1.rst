release-1.1: both levels rebuilt and judged for release 1.1
===========================================================

``make signoff`` rebuilt both levels from an empty build folder in a fresh
clone of commit a21276f and judged them with ``signoff`` and the own checks, in
one run with no restart and no change to the clone. Both levels pass sign-off.
The tile gives ``SIGNOFF PASS mf_tile`` and the top gives ``SIGNOFF PASS
enschede_mf``, each with ``--record`` and with ``--release``, and no sign-off
item was pending. One own check failed in the run, so the design is not yet signed
off as a whole. The self test of ``top-targets-check`` expected its damaged
copy of the routed top at exactly 30.0% SLVT and got 31.5%, so the targets of
the good database were not judged in the run (see Own checks).

Run release-1.1b (``release-1.1b.rst``) repeated the run at commit 3a1bc55,
which holds the fixed damage script, and every step passed there.

.. image:: release-1.1.png

How the run was made
--------------------

The clone's ``build/`` folder was new and empty. The tile
ran on six threads and the top on twelve, as the Makefile pins them.

===================  ========  ========  ==============================================
step                 status    minutes   beside
===================  ========  ========  ==============================================
tile flow to GDS     0         51
tile sign-off        0         30        the top's flow
tile release         0         30        the top's flow
top flow to GDS      0         88
top sign-off         0         52        own checks, top release, sustained runs
top release          0         74        own checks, top sign-off, sustained runs
sustained runs       0         17        power and IR of both levels
xcheck               0         0.4
latency              0         3
virus-toggle         0         5
floorplan-check      0         0.2
top-targets-check    2         0.3       failed on its self test, see Own checks
scan-shift           0         10
wells-check          0         1
flat-timing          0         23        after the top's sign-off
clock-tree-report    0         8
ir-budget            0         0
views                0         2
ir-maps              0         0.1
===================  ========  ========  ==============================================

The run started at 12:56 and ended at 16:41 UTC, 3 h 44 min in all, and
``make signoff`` exited 1 because of the one failed step.

The status is the step's exit status. A sign-off run exits 0 for PASS.

What changed since release-1.0
------------------------------

- Clock tree of the top: a branch delay buffer whose branch lands more than
  2 ps past its target is taken out again, and each leaf more than 3 ps off
  its target is trimmed by the size and threshold voltage of the buffers
  ahead of it. In release-1.0 one BUFx4 ahead of the second tile column had
  added 74 ps and put the registers of ``g_tile[1]`` and ``g_tile[6]`` up to
  25 ps after those of the other tiles. Here 7 delay buffers were removed
  again and 65 leaves trimmed, to within -13.2 and +10.9 ps of their targets.
- ``g_merge[0]``'s edge gate, which clocks its group registers, is clocked
  15 ps later. Its result registers and the record FIFO write behind them stay
  on the common edge.
- SLVT cells are allowed to the top's setup repairs after placement and after
  the tree, and to the route ECO. The ECO keeps a threshold voltage swap only
  where it gains endpoint slack without a loss of WNS or hold, and writes the
  kept swaps to ``route_eco.rpt``.
- The top uses the tile's tap cell, ``TAPCELL_ASAP7_75t_R``, so that the
  wells item of lvs recognizes the tiles' taps.
- ``make flat-timing`` runs its tight-SDC case as well as every real case, and
  fails at the end if any real case failed.
- The testbench checks the pass timing (128 cycles between passes, 133 across
  a marker, the first record at most 157 cycles after the last beat), which
  catches both control-draw survivors of release-1.0.

The tile's inputs did not change, and it came out with the same cell count,
area and wire length as in release-1.0. Its setup slack at SS reads +8.90 ps
against +9.87 ps there, on ``chunk_data_q[10]`` into ``u_edges.run_lead[137]``,
and the cause of that 1 ps was not examined.

Top flow
--------

From the flow's own reports (ps, setup at SS, hold at FF):

=====================  =========  ======  ========  ==============================================
stage                  WNS        TNS     hold      other
=====================  =========  ======  ========  ==============================================
placement, repaired    -31.3      -478    n/a       release-1.0: -33.0 and -614
clock tree, repaired   +10.0      0       +15.2     3,087 hold buffers (3,213), skew 69.6 ps at SS
                                                    (flow estimate, tiles by their views; 75.4)
global route           +8.8       0       n/a       overflow 0, 600,067 um, 112 hold buffers;
                                                    release-1.0: -5.9 ps
detailed route         -16.8      n/a     +6.4      flow extraction, before the ECO
route ECO, final       +8.0       0       +6.4      107 swaps kept of 289 tried (38 to LVT, 69
                                                    to SLVT); release-1.0 -33.6 ps
=====================  =========  ======  ========  ==============================================

Detailed route took 50 minutes: 16,791 violations after the first pass, then
3,296, 2,615, 135, 66, 17, 14, 14 and none. The flow took 88 minutes in all,
against 159 in release-1.0, whose detailed route took 88.

The routed top has 40,202 cells of its own, 28,026 RVT, 11,582 LVT and 594
SLVT (1.5%). The first kept swaps of the ECO, on the worst endpoints before it:

.. code-block:: text

   u_result/g_merge\[3\].u_merge/_3223_ XNOR2x2_ASAP7_75t_R -> XNOR2x2_ASAP7_75t_L u_result/g_merge[3].u_merge/group_column[12]$_DFF_P_/D -16.81 -> -7.50 ps
   u_result/g_merge\[3\].u_merge/_3353_ AO221x1_ASAP7_75t_L -> AO221x1_ASAP7_75t_SL u_result/g_merge[3].u_merge/group_column[12]$_DFF_P_/D -7.09 -> 1.65 ps
   u_result/g_merge\[5\].u_merge/_3100_ AO31x2_ASAP7_75t_R -> AO31x2_ASAP7_75t_L u_result/g_merge[5].u_merge/group_exit[25]$_DFF_P_/D -9.44 -> 0.15 ps

Sign-off
--------

``signoff run signoff/mf_tile.toml --record`` gave ``SIGNOFF PASS mf_tile``
(27 passed), and ``--release`` gave ``SIGNOFF PASS mf_tile`` (28 passed).
``signoff run signoff/enschede_mf.toml --record`` gave ``SIGNOFF PASS
enschede_mf`` (29 passed, not applicable: frozen, antenna, rebuilt, faults,
record), and ``--release`` gave ``SIGNOFF PASS enschede_mf`` (30 passed).

Against release-1.0 (ps unless stated):

=========================  ====================  ====================
figure                     release-1.0           release-1.1
=========================  ====================  ====================
top setup at SS            -33.6 (33 endpoints)  +8.0
top hold at FF             +9.6                  +8.2
top shift setup at SS      +773.4                +775.5
top TT setup               +173.3                +180.8
tile setup at SS           +9.87                 +8.90
tile hold at FF            +4.56                 +4.56
top lvs                    wells item fails      7 of 7
clock slew at TT, top      30.2                  26.3
clock skew, top registers  92.4                  74.6
port skew, clk             25.0                  19.1
top IR drop, VSS and VDD   1.351% and 1.307%     1.351% and 1.307%
top power at the virus     271.1 mW              271.1 mW
top wire length (routed)   527,877 um            527,725 um
top cells of its own       40,399                40,202
=========================  ====================  ====================

The worst setup path of the top at SS, in func and mbist, leaves
``g_tile[3].u_tile/run_exit[46]`` (tile output arc 372.3 ps into 7.1 fF)
and passes 16 cells of ``g_merge[3]`` into its group register
``group_exit[11]``, which its edge gate clocks 35 ps later by design:

.. code-block:: text

   Startpoint: g_tile[3].u_tile (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_result/g_merge[3].u_merge/group_exit[11]$_DFF_P_
     0.3228 ^ g_tile[3].u_tile/clk (mf_tile)
     0.6951 ^ g_tile[3].u_tile/run_exit[46] (mf_tile)
     1.3300 v u_result/g_merge[3].u_merge/group_exit[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     1.3723 ^ u_result/g_merge[3].u_merge/group_exit[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     1.3380   data required time
     0.0080   slack (MET)

No endpoint of ``g_merge[0]``, which failed in release-1.0, is among the 20
paths of the setup report at SS. The worst hold path at FF runs from
``u_result/u_record/staging[1][21]`` to ``g_block[1]``'s ``own_distance[2]``
(+8.2 ps).

The one survivor of the top's all-module draw is the record FIFO SRAM's chip
enable stuck at 1, equivalent at the ports (README). The top's control draw
caught 20 of 20. The tile's draw left bit 0 of one compare input of the max
tree's second level (caught 29 of 30) and, in the control draw, the tile's own
reset register held inactive, which no port of the top can see (18 of 20, see
README).

Leakage at TT from sign-off's power report is 0.5468 mW, 0.5156 mW of it in
the SRAMs, against 0.5405 mW in release-1.0, so the top's own cells went from
0.025 to 0.031 mW. The 594 SLVT cells draw 0.008 mW of that, next to 271.1 mW
at the virus. The fill step also took SLVT filler and decap cells (1,062 of
125,008), since SLVT is now in the flow's threshold voltage list. They carry no
leakage in the kit's Liberty.

Own checks
----------

Run in release-1.1 and passing: ``xcheck``, ``latency`` (14 cycles against
14), ``virus-toggle`` (100% of the match bits and run counters in each of 895
cycles, the sustained run 11.87% and 12.44%), ``floorplan-check`` (9
targets), ``scan-shift`` (all 36 chains), ``wells-check`` (0 of 2,857 n-wells
untapped), ``flat-timing``, ``clock-tree-report``, ``ir-budget`` (2.37% VDD
and 2.31% VSS against 3%), ``views`` and ``ir-maps``.

``flat-timing`` passed every case, and its tight-SDC case failed on setup as
it must:

.. code-block:: text

   mode   corner check  worst_ps     tns_ps failing verdict
   func   SS     setup       8.9        0.0       0 PASS
   shift  SS     setup     775.5        0.0       0 PASS
   mbist  SS     setup       8.9        0.0       0 PASS
   func   FF     hold        4.7        0.0       0 PASS
   shift  FF     hold        4.7        0.0       0 PASS
   mbist  FF     hold        4.7        0.0       0 PASS
   tight SDC fails on setup, as it must

``clock-tree-report`` at SS, against 496 to 515 ps for the column-1 tiles and
468 to 491 ps for the others in release-1.0:

.. code-block:: text

   level              registers  earliest    latest    skew
   top                     2804     447.5     521.2    73.7
   g_tile[0].u_tile        2914     475.7     492.6    16.9
   g_tile[1].u_tile        2914     486.4     503.3    16.9
   g_tile[2].u_tile        2914     483.7     500.5    16.8
   g_tile[3].u_tile        2914     474.0     490.9    16.9
   g_tile[4].u_tile        2914     462.7     479.6    16.9
   g_tile[5].u_tile        2914     468.7     485.4    16.8
   g_tile[6].u_tile        2914     482.0     498.8    16.9
   g_tile[7].u_tile        2914     475.7     492.6    16.9
   all                    26116     447.5     521.2    73.7

The skew over all registers fell from 94.6 to 73.7 ps. The latest register is
still one of a merge clocked later on purpose (``g_merge[6]``), and the
earliest a record staging register.

``top-targets-check`` failed. Its self test swaps cells of a copy of the
routed top to SLVT until 30% of them are SLVT and expects the check to fail
with exactly that figure. It did not count the 594 SLVT cells that the flow
had already placed, so the copy came to 31.5% and the expected line was not
found:

.. code-block:: text

   FAIL slvt share: 31.5% SLVT of 40,202 cells (18.9% LVT), at most 28%
   build/targets/top_bad.log lacks ^FAIL slvt share: 30\.0% SLVT

The target stopped there, so the routed top itself was not judged in the run.
Commit e92a66c makes the damage script count those cells. That commit's check
and damage script were then run on a copy of the release-1.1 routed top (run
targets-release11): the damaged copy failed with every expected line, and the
routed top passed all 11 targets (SLVT 1.5% of 40,202 cells, LVT 28.8%,
widest channel 11.83 um, 300 of 300 signal pins on the west edge, 2,881 scan
flops in 4 chains).

IR maps, scale in mV and in percent of the 0.7 V supply (each step is an
eighth of the level's share):

.. image:: release-1.1-ir-enschede_mf_VSS.png

The other maps are ``release-1.1-ir-enschede_mf_VDD.png``,
``release-1.1-ir-enschede_mf_sustained_*.png`` and
``release-1.1-ir-mf_tile_*.png``. The worst VSS drop lies on ``g_tile[0]``'s
supply pins (9.46 mV) and the worst VDD drop on ``g_tile[3]``'s (9.15 mV), as
in release-1.0.

Open
----

- ``top-targets-check`` did not pass in the run, as above. The next full run
  includes the fixed damage script.
- The flow's own extraction read -16.8 ps after detailed route, and the route
  ECO recovered it with threshold voltage swaps alone. Sign-off read +8.0 ps,
  so the top closes with 8 ps to spare at SS.
- Hold inside the tile is +4.56 ps alone and +4.7 ps in flat timing, which
  leaves little for a later change of the top's clock tree near the tiles.
