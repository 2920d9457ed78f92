release-1.3a: first run of release 1.3, both levels signed off
===============================================================

The run built the RTL repairs of commit f8a5b1b (the TAP's updates on the
falling edge of TCK, the MBIST status handshake, the request after
``rst_n``, the latency assertion, the ``lite_clk`` phase tolerance and the
exact unread-input waiver) with the spare groups, revision pairs, boundary
budget and spread broadcast taps of release 1.3. Both levels were signed off
with ``--record`` and with ``--release``, and every own check passed.

It was not one ``make signoff`` of one commit in a fresh clone. It ran in the
working checkout, whose build folder was empty at the start:

- ``make tile-views`` built the tile at commit af163c5 (20:49 to 21:12 UTC).
  No tile input changed between af163c5 and 8749395.
- ``scripts/signoff_all.sh`` started at commit 2e34dc4 at 21:18, found the
  tile up to date (61 s) and built the top. No top flow input changed
  between f8a5b1b and 8749395.
- The testbench commits 1c6e08a and 8749395 landed during the top flow, so
  the top's sign-off (from 22:22) read the bench of 8749395.
- The checkout's func and shift SDCs held a 100 ps lag for less than a
  minute at about 23:04:50, while ``flat-timing`` read its func SDC at FF.
  That case was run again on the committed SDC and read the same +7.0 ps.

=====================  ========  ========
step                   status    minutes
=====================  ========  ========
tile flow to GDS       0         23 (before the script; 1 in it)
tile sign-off          0         23
tile release           0         22
top flow to GDS        0         60
xcheck                 0         0.3
latency                0         0
virus-toggle           0         3
floorplan-check        0         0.1
top-targets-check      0         0.3
scan-shift             0         8.2
wells-check            0         0.5
spares                 0         0.1
ir-sustained           0         16
top sign-off           0         36
top release            0         55
flat-timing            0         19
clock-tree-report      0         7.7
boundary-margin        0         2.8
ir-budget              0         0
views                  0         1.9
ir-maps                0         0.1
power-breakdown        0         0.1
broadcast-report       0         0
=====================  ========  ========

The script ran from 21:18 to 23:28 UTC on 2026-12-23 and ended with exit
status 0. CI (``.ci/run`` in a fresh clone with an empty HOME) passed on
1c6e08a in 14 minutes beside it.

.. image:: release-1.3a.png

Spare groups are the magenta squares, broadcast taps black.

Tile
----

``SIGNOFF PASS mf_tile`` with 27 items, and 28 with ``--release``. Setup
+11.24 ps at SS (``u_block.block_data[105]`` to ``u_edges.run_lead[127]``),
hold +6.99 ps at FF in func and shift (``u_edges.run_lead[39]`` to
``run_lead[69]/SI``) and +5.16 ps at its worst corner, 25.336 mW at the
virus, IR drop 0.582% on VDD (4.08 mV) and 0.490% on VSS, 28 hold buffers,
27,101 placed cells. These equal tile-trial-1.3b's, whose inputs were the
same.

Top
---

After the tree the flow's estimate put ``clk`` at 478.5 to 552.0 ps at SS
(skew 73.5 ps), with 1,010 hold buffers. Global route repair added 67 hold
buffers and ended without overflow. Detailed routing took 31:54 and ended
with no violation. The route ECO found no setup path to swap (setup +18.28
ps once extracted), and its hold pass, one mode at the fast corner at a time,
kept 30 swaps and left no endpoint under 5 ps.

Sign-off of the top ended ``SIGNOFF PASS enschede_mf: 29 passed``, and the
release run ``SIGNOFF PASS enschede_mf: 30 passed``:

.. code-block:: text

   setup/func/SS   +18.28 ps  g_tile[0].u_tile/run_exit[131] to u_result/g_merge[0].u_merge/group_length[40]/D (mbist the same)
   setup/shift/SS +783.11 ps  u_mbist_status_sync/hold[4] to u_mbist_status_sync/data_out[4]/D
   hold/func/FF    +6.97 ps   u_pass_control/bcast_tag[12] to u_result/outstanding[7]/SI (shift and mbist the same)
   slew/func/SS    0 pins over, worst bcast_tap_235_215401/A 281.6 ps (at most 320)
   drop/VDD        1.2513 %, 8.76 mV at g_tile[6].u_tile (at most 1.8)
   drop/VSS        1.2897 %, 9.03 mV at g_tile[0].u_tile
   power           261.04 mW at the virus
   crossings       11 of 11 items, 93 crossings

The worst drop is no longer at a broadcast tap. In release-1.2d it was
11.8 mV at the taps of column 2 on the spine's centre line. The taps now
stand at the pins' x positions within 12 um of that line.

Own checks
----------

Every own check passed:

.. code-block:: text

   mode   corner check  worst_ps     tns_ps failing verdict     (flat-timing)
   func   SS     setup      14.6        0.0       0 PASS
   shift  SS     setup     783.1        0.0       0 PASS
   mbist  SS     setup      14.6        0.0       0 PASS
   func   FF     hold        7.0        0.0       0 PASS
   shift  FF     hold        7.0        0.0       0 PASS
   mbist  FF     hold        7.0        0.0       0 PASS

   level              registers  earliest    latest    skew    (clock-tree-report)
   all at SS              26120     471.9     547.0    75.1
   all at FF              26120     295.4     355.0    59.6

   rail   tile_pct   top_pct   sum_pct x1.25_pct  verdict     (ir-budget, limit 3%)
   VDD      0.5824    1.2513    1.8337    2.2922  PASS
   VSS      0.4904    1.2897    1.7801    2.2252  PASS

``boundary-margin`` passed at FF. The closest pin group is ``scan_in`` of
``g_tile[7]``, 29.3 ps after the tile's mean clock against its 20 ps
budget, and ``chunk_valid`` no longer comes near its budget (it failed by
2.7 ps in release-1.2d). ``make spares``: the tile has 9 groups (135 cells),
no cell farther than 19.35 um from one (at most 20), and the top 43 groups
(645 cells), at most 22.71 um (at most 25). Every spare input is tied,
every spare is fixed, and no spare flop is clocked or on a chain.
``scan-shift`` passed on all 36 chains (the top's four hold 936, 936, 936
and 77 flops).

Power by class
--------------

=====================  ===============  ===============  ===============
top, class             release-1.2d     release-1.3a     release-1.3a
                       virus (mW)       virus (mW)       sustained (mW)
=====================  ===============  ===============  ===============
registers              2,968: 3.827     2,966: 3.852     3.297
clock gates            43: 0.081        43: 0.080        0.081
clock buffers          748: 3.592       758: 3.653       3.664
hold buffers           1,132: 0.056     1,079: 0.048     0.046
broadcast taps         1,868: 11.546    1,885: 9.922     3.268
other repair buffers   2,002: 1.207     2,943: 2.403     0.785
logic                  28,179: 7.911    28,140: 8.185    2.457
SRAMs                  4: 30.218        4: 30.210        30.248
tiles                  8: 202.809       8: 202.686       80.452
spare cells            none             645: 0           0
**total**              261.248          261.039          124.303
=====================  ===============  ===============  ===============

The top's own cells draw 28.14 mW at the virus, against 28.22 mW in
release-1.2d and 28.21 mW in release 1.1. ``make broadcast-report``: the
chunk trees hold 1,515 buffers over 178,192 um of routed wire (1.10 times
their shortest trees) and draw 10.89 mW, the block trees 608 buffers,
107,552 um (1.03) and 0.17 mW. The hold buffers of both levels are
8 x 28 + 1,079 = 1,303.

.. image:: release-1.3a-ir-enschede_mf_VDD.png

The VSS map and the tile's maps are ``release-1.3a-ir-enschede_mf_VSS.png``,
``release-1.3a-ir-mf_tile_VDD.png`` and ``release-1.3a-ir-mf_tile_VSS.png``.

Hand-off views
--------------

``make views`` wrote both levels' views. The manifests name checkout 8749395
with local changes (``runs/signoff.csv``, which ``--record`` had written).

=====================  ==================================================================
file                   sha256
=====================  ==================================================================
mf_tile.def            ed04611fed00be5ff8d33124d445c0a82d95a414647999ae0daabc4f6e37708a
mf_tile.gds            7f2d44238b0f90a6dff7c73d83677e0edc167bd17edf89b91e61ac04850ec486
mf_tile.v              858e0df5adaeff4e8a738c008c23f5d356b2f3623a49b743c59b6127234e17db
enschede_mf.def        8b5d7e674ab5bd0f5ff1fb97bc3d3ebaac38c78e3111de863106288bfcd69a64
enschede_mf.gds        0cc143b94271534b2d602ad97c91779e8d37b7cd43d4ea85a0aa4bea47aeb334
enschede_mf.v          8bc6098618258578d6403bdcdeadccbfa9277986088d3f7d203b40d9614168fc
=====================  ==================================================================

Finding: the phase tolerance misses the port budgets
-----------------------------------------------------

Sign-off put the mean arrival at the port registers of ``clk`` at 489.0,
376.7 and 312.7 ps (SS, TT, FF) and of ``lite_clk`` at 431.8, 299.7 and
225.5 ps. A chip tree that reaches each pin that much earlier than the
neighbours' registers therefore puts the edge of ``s_axil_aclk`` 57 to 87 ps
after that of ``clk`` at the pins. The SDCs of this run allowed 60 ps, so
the two rules of the integration notes disagree at TT and FF. Commit
75f1468 allows 100 ps, and run release-1.3b builds the top with it.

Trial ECO
---------

``make eco-top TOP_CORES=4`` ran once on this run's base after the run, at
commit 3481f8e, whose SDCs already allow the 100 ps lag (the base was built
with 60 ps). It is not part of ``make signoff``. The start check passed
against the manifest, and the edits of ``eco/revision_2.edits`` were made:

.. code-block:: text

   eco: id_version\[0\] from u_revision/g_id\[0\].g_pair.u_tie_high to u_revision/g_id\[0\].g_pair.u_tie_low, now 0
   eco: least hold slack at a tile input, g_tile[7].u_tile/scan_in[2] in enschede_mf_func, 14.17 ps
   eco: spare_g2_0_delay0 in front of g_tile[7].u_tile/scan_in[2]
   eco: 4 edits, 6 nets routed again: id_version\[0\], id_version\[1\], idcode_version\[0\], spare_g2_0_low, net340, eco_spare_g2_0_delay0
   eco: 41462 nets keep their wires, 2340 of them near the touched nets

Detailed routing took 5 min 24 s on four threads and ended with one short,
so the stage stopped:

.. code-block:: text

   violation type: Short
   	srcs: net:idcode_version\[0\] net:clknet_3_6__leaf_tck
   	bbox = (17.5900, 130.8960) - (17.6270, 130.9140) on Layer M2

The revision pair's unused tie cell has an output pin that no net used in
the base, and a ``tck`` leaf wire passes over it. That wire is frozen, so
the router cannot reach the pin without a short. Either the pins of the
revision pairs must be kept clear of other nets in the base, or the stage
must free the wires of the nets that it shorts and route again. Neither was
done, and the ECO's sign-off was not run.

What was not run
----------------

- No run measured the latency at the ports for T = 12 or T = 20.
