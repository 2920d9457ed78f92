release-1.3b: release run of release 1.3, both levels signed off
=================================================================

``make signoff`` ran in a fresh clone of commit 75f1468 with an empty build
folder, with no restart and no change to the clone. Both levels were rebuilt
to GDS and both were signed off, with ``--record`` and with ``--release``,
and every own check passed. The commit differs from the RTL and flow of run
release-1.3a (``release-1.3a.rst``) only in the phase tolerance between
``clk`` and ``lite_clk``: 100 ps of lag at the pins in place of 60 ps.

=====================  ========  ========
step                   status    minutes
=====================  ========  ========
tile flow to GDS       0         35
tile sign-off          0         21
tile release           0         24
top flow to GDS        0         60
xcheck                 0         0.4
latency                0         2.5
virus-toggle           0         3.8
floorplan-check        0         0.1
top-targets-check      0         0.2
scan-shift             0         8.3
wells-check            0         0.5
spares                 0         0.1
ir-sustained           0         17
top sign-off           0         34
top release            0         46
flat-timing            0         12
clock-tree-report      0         4.3
boundary-margin        0         1.8
ir-budget              0         0
views                  0         1.2
ir-maps                0         0.1
power-breakdown        0         0.1
broadcast-report       0         0
=====================  ========  ========

The run started at 23:05 UTC on 2026-12-23 and ended at 01:34 UTC on
2026-12-24 with exit status 0, beside the end of run release-1.3a and a CI
run, which passed on commit 3481f8e in 15 minutes. The figures that
``--record`` wrote to the clone's ``runs/signoff.csv`` were taken into the
repository.

.. image:: release-1.3b.png

Spare groups are the magenta squares, broadcast taps black.

Tile
----

``SIGNOFF PASS mf_tile`` with 27 items, and 28 with ``--release``. The
tile's DEF, GDS and netlist have the digests of release-1.3a's, which was
built in another folder from the same inputs, and so have its figures:
setup +11.24 ps at SS, hold +6.99 ps at FF in func and shift (+5.16 ps at
its worst corner), 25.336 mW at the virus, IR drop 0.582% on VDD and 0.490%
on VSS, 28 hold buffers.

Top
---

The tree stage inserted 1,061 hold buffers, 51 more than in release-1.3a,
for the 40 ps of added hold uncertainty on the paths from ``clk`` into
``lite_clk``. Global route repair added 66 hold buffers and ended without
overflow. Detailed routing took 33:01 and ended with no violation. The route
ECO found no setup path to swap (setup +17.08 ps once extracted), and its
hold pass kept 33 swaps and left no endpoint under 5 ps.

Sign-off of the top ended ``SIGNOFF PASS enschede_mf: 29 passed``, and the
release run ``SIGNOFF PASS enschede_mf: 30 passed``:

.. code-block:: text

   setup/func/SS   +17.08 ps  g_tile[0].u_tile/run_exit[131] to u_result/g_merge[0].u_merge/group_length[40]/D (mbist the same)
   setup/shift/SS +783.12 ps  u_mbist_status_sync/hold[4] to u_mbist_status_sync/data_out[4]/D
   hold/func/FF    +6.79 ps   u_pass_control/bcast_tag[12] to u_result/outstanding[7]/SI (shift and mbist the same)
   slew/func/SS    0 pins over, worst bcast_tap_235_215401/A 290.7 ps (at most 320)
   drop/VDD        1.2514 %, 8.76 mV at g_tile[6].u_tile (at most 1.8)
   drop/VSS        1.2896 %, 9.03 mV at g_tile[0].u_tile
   power           261.04 mW at the virus
   crossings       11 of 11 items, 93 crossings

Sign-off put the mean arrival at the port registers of ``clk`` at 486.2,
374.4 and 310.7 ps (SS, TT, FF) and of ``lite_clk`` at 431.4, 299.5 and
225.3 ps. A chip tree that follows the port budgets therefore puts the edge
of ``s_axil_aclk`` 54.8, 74.9 and 85.4 ps after that of ``clk`` at the pins,
inside the 100 ps that sign-off held.

Own checks
----------

Every own check passed:

.. code-block:: text

   mode   corner check  worst_ps     tns_ps failing verdict     (flat-timing)
   func   SS     setup      14.6        0.0       0 PASS
   shift  SS     setup     783.1        0.0       0 PASS
   mbist  SS     setup      14.6        0.0       0 PASS
   func   FF     hold        6.8        0.0       0 PASS
   shift  FF     hold        6.8        0.0       0 PASS
   mbist  FF     hold        6.8        0.0       0 PASS

   level              registers  earliest    latest    skew    (clock-tree-report)
   all at SS              26120     468.7     543.4    74.7
   all at FF              26120     293.1     353.1    60.0

   rail   tile_pct   top_pct   sum_pct x1.25_pct  verdict     (ir-budget, limit 3%)
   VDD      0.5824    1.2514    1.8338    2.2923  PASS
   VSS      0.4904    1.2896    1.7800    2.2250  PASS

``boundary-margin`` passed at FF, the closest pin group ``scan_in`` of
``g_tile[7]`` at 28.6 ps against its 20 ps budget. ``make spares``: the tile
has 9 groups (135 cells) with no cell farther than 19.35 um (at most 20),
the top 43 groups (645 cells) with none farther than 22.71 um (at most 25),
every spare input tied, every spare fixed, and no spare flop clocked or on a
chain. ``scan-shift`` passed on all 36 chains.

Power by class
--------------

=====================  ===============  ===============  ===============
top, class             release-1.2d     release-1.3b     release-1.3b
                       virus (mW)       virus (mW)       sustained (mW)
=====================  ===============  ===============  ===============
registers              2,968: 3.827     2,966: 3.852     3.298
clock gates            43: 0.081        43: 0.080        0.081
clock buffers          748: 3.592       758: 3.654       3.665
hold buffers           1,132: 0.056     1,129: 0.048     0.046
broadcast taps         1,868: 11.546    1,885: 9.928     3.271
other repair buffers   2,002: 1.207     2,943: 2.400     0.784
logic                  28,179: 7.911    28,140: 8.185    2.458
SRAMs                  4: 30.218        4: 30.210        30.248
tiles                  8: 202.809       8: 202.686       80.452
spare cells            none             645: 0           0
**total**              261.248          261.045          124.307
=====================  ===============  ===============  ===============

The top's own cells draw 28.15 mW at the virus, against 28.22 mW in
release-1.2d and 28.21 mW in release 1.1. The taps draw 1.6 mW less than in
release-1.2d and the other repair buffers 1.2 mW more. ``make
broadcast-report``: the chunk trees hold 1,515 buffers over 178,214 um of
routed wire (1.10 times their shortest trees) and draw 10.90 mW, the block
trees 608 buffers, 107,550 um (1.03) and 0.17 mW. The hold buffers of both
levels are 8 x 28 + 1,129 = 1,353.

.. image:: release-1.3b-ir-enschede_mf_VDD.png

The top's worst drop at the virus lies inside the tiles, no longer at a
broadcast tap (release-1.2d: 11.8 mV at the taps of column 2). The VSS map
is ``release-1.3b-ir-enschede_mf_VSS.png``. The tile's maps are the same
files as release-1.3a's (``release-1.3a-ir-mf_tile_VDD.png`` and
``release-1.3a-ir-mf_tile_VSS.png``).

Targets of the release
----------------------

=======================================  ====================  ====================  ===================
figure                                   release-1.2d          release-1.3b          target
=======================================  ====================  ====================  ===================
SIGNOFF, tile and top                    PASS, PASS            PASS, PASS            PASS, ``--record``
                                         (27/28, 29/30)        (27/28, 29/30)        and ``--release``
hold buffers, 8 tiles and top            1,540                 1,353 (8 x 28 +       at most 2,000, met
                                                               1,129)
top power at the virus                   261.25 mW             261.04 mW             at most 262, met
tile power at the virus                  25.351 mW             25.336 mW             below 26.587, met
top's own cells at the virus             28.22 mW              28.15 mW              below 28.21, met
top setup at SS / hold at FF (sign-off)  +8.10 / +0.59 ps      +17.08 / +6.79 ps     at least 0, met
flat timing, worst setup / hold          +10.0 / +1.5 ps       +14.6 / +6.8 ps       at least 0, met
clock tree at SS (clock-tree-report)     482.9 to 574.4 ps,    468.7 to 543.4 ps,    595 ps, 100 ps, met
                                         skew 91.5 ps          skew 74.7 ps
top IR drop, VDD and VSS (sign-off)      1.687, 1.659%         1.251, 1.290%         within 1.8%, met
IR sum x 1.25, VDD and VSS               2.805, 2.649%         2.292, 2.225%         within 3% and below
                                                                                     2.37, 2.31%, met
spare distance, tile and top             none                  19.35, 22.71 um       20, 25 um, met
own checks                               boundary-margin       all pass              all pass, met
                                         fails (2.7 ps)
=======================================  ====================  ====================  ===================

Hand-off views
--------------

``make views`` wrote both levels' views. The manifests name checkout 75f1468
with local changes (``runs/signoff.csv``, which ``--record`` had written).

=====================  ==================================================================
file                   sha256
=====================  ==================================================================
mf_tile.def            ed04611fed00be5ff8d33124d445c0a82d95a414647999ae0daabc4f6e37708a
mf_tile.gds            7f2d44238b0f90a6dff7c73d83677e0edc167bd17edf89b91e61ac04850ec486
mf_tile.v              858e0df5adaeff4e8a738c008c23f5d356b2f3623a49b743c59b6127234e17db
enschede_mf.def        d7c4ea8b8e4c72d74f1f6872a64dcbddd55264b12847906383cf8e51eee22ab3
enschede_mf.gds        ec306684aa4bb646f272b0189939a622b4c2c79e93e08c59345622bf0945d12d
enschede_mf.v          1c58cc52b7a2d29863247b2d92fc9ae237d65df25e60dcbdaa869c3db2284253
=====================  ==================================================================

What was not run
----------------

- The trial ECO did not run on this base. On release-1.3a's base it left
  one short (``release-1.3a.rst``, Trial ECO), and no ECO has routed clean
  on a base with spare cells.
- No run measured the latency at the ports for T = 12 or T = 20.
