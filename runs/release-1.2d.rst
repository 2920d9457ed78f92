release-1.2d: fourth run of release 1.2, both levels signed off
===============================================================

``make signoff`` ran in a fresh clone of commit bdf5f39 with an empty build
folder, with no restart and no change to the clone. Both levels were rebuilt
to GDS and both were signed off, with ``--record`` and with ``--release``.

=====================  ========  ========
step                   status    minutes
=====================  ========  ========
tile flow to GDS       0         66
tile sign-off          0         41
tile release           0         45
top flow to GDS        0         128
xcheck                 0         0.6
latency                0         4
virus-toggle           0         6.3
floorplan-check        0         0.3
top-targets-check      0         0.5
scan-shift             0         15
wells-check            0         1.1
ir-sustained           0         34
top sign-off           0         75
top release            0         116
flat-timing            0         49
clock-tree-report      0         18
boundary-margin        2         6.2
ir-budget              0         0
views                  0         4.3
ir-maps                0         0.2
power-breakdown        2         0.1
broadcast-report       0         0.1
=====================  ========  ========

The run started at 22:49 UTC on 2026-12-22 and ended at 04:36 UTC on 2026-12-23 with exit status 2, since two own
checks failed (status 2 is make's status for a failed own check). A CI run (``.ci/run``
in a fresh clone with an empty HOME) passed beside it on commit d299318 in
26 minutes. The figures that ``--record`` wrote to the clone's
``runs/signoff.csv`` were taken into the repository.

.. image:: release-1.2d.png

Tile
----

``SIGNOFF PASS mf_tile`` with 27 items, and 28 with ``--release``. The
tile's netlist is the same as release-1.2c's (the tile's inputs did not
change), and so are its figures: setup +9.4 ps at SS
(``u_block.block_data[83]`` to ``u_edges.run_lead[143]``), hold +1.00 ps at
FF (``u_edges.run_lead[154]`` to ``u_block.next_data[22]/SI`` in func and
shift), 25.351 mW at the virus, IR drop 0.557% on VDD and 0.461% on VSS, 51
hold buffers (``make power-breakdown``).

Top
---

The flow placed the same database as release-1.2c (1,868 broadcast taps on
403 nets). The tree stage then ran the changes of bdf5f39 (design review
F-12): the far clock-gate copy got two feed repeaters, the SRAMs' clock feeds
came out on the nets of release-1.2c, and the hold repair, which again ended
short on three endpoints (RSZ-0064), was completed by 4 HB4xp67 cells in
front of their pins. After the tree the insertion was 494.1 to 562.3 ps at
SS (skew 68.2 ps, placement estimate), setup +10.04 ps and hold +6.02 ps in
the flow. The repair at global route inserted 84 hold buffers (280 in
release-1.2c); global route ended without overflow and detailed routing with
no violation. The route ECO took the flow's setup from -26.76 to +8.10 ps
with 198 swaps (78 to LVT, 120 to SLVT). Its hold pass, one sign-off mode at
the fast corner at a time, found 31 endpoints under 5 ps at -14.87 ps, the
worst from the AXI4-Lite configuration registers into ``u_pass_control``,
and kept 52 swaps to slower threshold voltages; it left 6 endpoints under
5 ps, the worst ``g_tile[7].u_tile/scan_in[2]`` at -13.54 ps in shift, whose
path has no cell that a swap could slow.

Sign-off of the top ended ``SIGNOFF PASS enschede_mf: 29 passed``, and the
release run ``SIGNOFF PASS enschede_mf: 30 passed``:

.. code-block:: text

   setup/func/SS   +8.10 ps  g_tile[3].u_tile/run_exit[121] to u_result/g_merge[3].u_merge/group_column[12]/D
   hold/func/FF    +0.59 ps  scan_in[30] to g_tile[7].u_tile/scan_in[2] (shift and mbist the same)
   hold/func/SS   +13.25 ps  u_window/chunk_q[221] to u_result/g_block[0].u_block_best/own_distance[6]/SI
   slew/func/SS    0 pins over, worst output442/Y 272.9 ps (at most 320)
   drop/VDD        1.687 %, 11.8 mV at bcast_tap_258_213877 (at most 1.8)
   drop/VSS        1.659 %, 11.6 mV at bcast_tap_258_213877
   power           261.25 mW at the virus

The worst hold at sign-off is the scan input that the flow's one-corner
check read at -13.54 ps; sign-off, with the tile's fast view, reads +0.59 ps
there. The flow's check is therefore about 14 ps pessimistic on that pin,
and nothing in the flow holds a margin on it: it passes by 0.59 ps.

Own checks
----------

``xcheck``, ``latency``, ``virus-toggle``, ``floorplan-check``,
``top-targets-check``, ``scan-shift``, ``wells-check``, ``ir-sustained`` and
``flat-timing`` passed, and ``clock-tree-report`` passed at SS and FF:

.. code-block:: text

   mode   corner check  worst_ps     tns_ps failing verdict     (flat-timing)
   func   SS     setup      10.0        0.0       0 PASS
   shift  SS     setup     769.8        0.0       0 PASS
   mbist  SS     setup      10.0        0.0       0 PASS
   func   FF     hold        1.5        0.0       0 PASS
   shift  FF     hold        1.5        0.0       0 PASS
   mbist  FF     hold        1.5        0.0       0 PASS
   tight SDC fails on setup, as it must

   level              registers  earliest    latest    skew    (clock-tree-report)
   all at SS              26116     482.9     574.4    91.5
   all at FF              26116     302.3     371.9    69.6

Flat timing now passes hold in every mode (release-1.2c missed by 4.0 ps
behind the far gate copy). The clock tree spans 482.9 to 574.4 ps at SS over
all 26,116 registers, within 595 ps, with 91.5 ps of skew against 100 ps:
the earliest register is ``u_window/slot_valid_q[91]``, the latest
``g_merge[5]``'s ``merge_offset[1]``, which the tree clocks 50 ps late on
purpose (plan, Clock tree). In release-1.2c the same report read 100.5 ps,
with the far gate copy's branch the latest.

``ir-budget`` passed: the sum of both levels' drops at 1.25 times the virus
is 2.805% on VDD and 2.649% on VSS, within 3% but above release 1.1's 2.37%
and 2.31%.

``boundary-margin`` failed, and its tight budgets failed as they must:

.. code-block:: text

   g_tile[0].u_tile   chunk_valid     333.6    361.4     27.8      30 SHORT g_tile[0].u_tile/input408/A
   g_tile[7].u_tile   chunk_valid     329.0    356.3     27.3      30 SHORT g_tile[7].u_tile/input408/A
   FAIL boundary at FF: 2 tile input groups arrive inside their hold budget

``chunk_valid`` reaches the two tiles at the west end of the spine 27.8 and
27.3 ps after their mean register clock at FF, against its budget of 30 ps;
in release-1.2c it reached ``g_tile[7]`` 44.4 ps after it. The top's own hold
check against the tiles' fast views passes there, since the tile's paths
behind that pin have slack, so the budget is not enforced at the top. The
tiles' clocks moved with the new balance target, and the check fails by
2.7 ps; no fix was tried in this run.

Power by class
--------------

``make power-breakdown`` stopped in the run on a tap name that its classes
did not know (``bcast_tap_207_1w13623``: the tool appends a number to the
name that the broadcast script gives), and on repair clones (``clone*``) and
the tree stage's delay cells (``hold_mend_*``) once that was mended. With
its classes mended (commit 1ac116a, whose script was copied into the clone
once the run had ended), it was run again in the same clone on the same
databases:

=====================  ==============  ===============  ===============
top, class             release 1.1     release-1.2d     release-1.2d
                       virus (mW)      virus (mW)       sustained (mW)
=====================  ==============  ===============  ===============
registers              2,968: 3.828    2,968: 3.827     3.276
clock gates                            43: 0.081        0.081
clock buffers          746: 3.571      748: 3.592       3.602
hold buffers           3,199: 0.252    1,132: 0.056     0.051
broadcast taps         none            1,868: 11.546    3.778
other repair buffers   4,851: 12.125   2,002: 1.207     0.440
logic                  28,177: 8.354   28,179: 7.911    2.361
SRAMs                  4: 30.226       4: 30.218        30.253
tiles                  8: 212.698      8: 202.809       80.478
**total**              271.135         261.248          124.322
=====================  ==============  ===============  ===============

The tile's classes are those of release-1.2b (``release-1.2b.rst``): 25.351
mW at the virus, clock buffers 2.348 mW against 3.106 mW in release 1.1,
51 hold buffers. The top's own cells draw 28.22 mW at the virus, as in
release-1.2b, against 28.21 mW in release 1.1: the taps draw what the repair
buffers drew, since the broadcast toggles its 256 wires to eight tiles in
every cycle of the virus. ``make broadcast-report``: the chunk trees hold
1,316 buffers over 185,152 um of routed wire (1.14 times their shortest
trees) and draw 11.62 mW, the block trees 591 buffers, 104,711 um (1.01) and
0.17 mW.

.. image:: release-1.2d-ir-enschede_mf_VDD.png

The top's worst drop at the virus (11.8 mV on VDD) lies at the broadcast
taps of column 2 on the spine's centre line (``make ir-maps``). The VSS map
is ``release-1.2d-ir-enschede_mf_VSS.png``.

Targets of the release
----------------------

=======================================  ==============  ====================  ===================
figure                                   release 1.1     release-1.2d          target
=======================================  ==============  ====================  ===================
SIGNOFF, tile and top                    PASS, PASS      PASS, PASS            PASS, ``--record``
                                                         (27/28, 29/30)        and ``--release``
hold buffers, 8 tiles and top            9,615           1,540 (8 x 51 +       at most 2,000, met
                                                         1,132)
top power at the virus                   271.1 mW        261.25 mW             at most 262, met
tile power at the virus                  26.587 mW       25.351 mW             lower, met
top's own cells at the virus             28.21 mW        28.22 mW              lower, missed
top setup at SS / hold at FF (sign-off)  +8.03 / +8.22   +8.10 / +0.59 ps      at least 0, met
flat timing, worst setup / hold          +8.9 / +4.7     +10.0 / +1.5 ps       at least 0, met
clock tree at SS (clock-tree-report)     447.5 to 521.2  482.9 to 574.4 ps,    595 ps, 100 ps, met
                                         ps, 73.7 ps     skew 91.5 ps
top IR drop, VDD and VSS (sign-off)      1.307, 1.351%   1.687, 1.659%         within 1.8%, met
IR sum x 1.25, VDD and VSS               2.37, 2.31%     2.805, 2.649%         within 3%, met; not
                                                                               above release 1.1,
                                                                               missed
own checks                               all pass        boundary-margin       all pass, missed
                                                         fails (2.7 ps)
=======================================  ==============  ====================  ===================

The hold buffers are counted by ``make power-breakdown`` (cells named
``hold*`` and ``hold_mend_*``). The top's IR drop rose from release 1.1's where the
broadcast taps of a column stand in one row on the spine's centre line
(``bcast_tap_258_213877`` is the worst node on both rails), so the sum of
both levels' drops stays above release 1.1's, though within 3%.

What was not run or not read
----------------------------

- The hop order of the top's scan chains is unchanged. On release-1.2c's
  routed top, 109 of 2,871 hops are clocked more than 20 ps later at the
  capturing register, and they carry 69 of the 896 hold buffers on hops
  (``trials-1.2.rst``), so ordering them could save at most those.
- The hold repair after the top's tree gave up on three endpoints again; the
  delay cells completed it, but why the repair stops on those hops was not
  found.
- ``lite_clk``'s root was padded to 527.5 ps at SS against the 508.1 ps
  target of ``clk`` (one delay buffer too many); the hold pass mended the
  paths from its registers, and the padding was not changed.
- The balance target rose by 6.2 ps against release-1.2c when the far gate
  copy's feed got repeaters, set by another copy (``clock_split_4``); the
  cause was not found.
