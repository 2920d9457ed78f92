release-1.1b: release 1.1 rebuilt and judged at commit 3a1bc55
==============================================================

``make signoff`` rebuilt both levels from an empty build folder in a fresh
clone of commit 3a1bc55 and judged them with ``signoff`` and the own checks, in
one run with no restart and no change to the clone. Every step passed. The
tile gives ``SIGNOFF PASS mf_tile`` and the top gives ``SIGNOFF PASS
enschede_mf``, each with ``--record`` and with ``--release``, and every own
check passed in the same run, ``top-targets-check`` included. No row was
pending for a sign-off item. ``signoff/pending`` held one row of the project's
own, for the target check, which this run passed. ``make signoff`` exited 0.

This run replaces run release-1.1 (commit a21276f, ``release-1.1.rst``) as the
record of release 1.1. In that run the target check failed on its own self
test. Every figure that the two runs share is the same, as listed below.

How the run was made
--------------------

The clone's ``build/`` folder was new and empty. The tile
ran on six threads and the top on twelve, as the Makefile pins them.

===================  ========  ========  ==============================================
step                 status    minutes   beside
===================  ========  ========  ==============================================
tile flow to GDS     0         44
tile sign-off        0         23        the top's flow
tile release         0         26        the top's flow
top flow to GDS      0         73
top sign-off         0         49        own checks, top release, sustained runs
top release          0         69        own checks, top sign-off, sustained runs
sustained runs       0         16        power and IR of both levels
xcheck               0         0.5
latency              0         3
virus-toggle         0         4
floorplan-check      0         0.2
top-targets-check    0         0.4
scan-shift           0         9
wells-check          0         0.9
flat-timing          0         21        after the top's sign-off
clock-tree-report    0         7
ir-budget            0         0
views                0         2
ir-maps              0         0.1
===================  ========  ========  ==============================================

The run started at 17:21 and ended at 20:38 UTC on 2026-12-21, 3 h 17 min in
all. The status is the step's exit status. A sign-off run exits 0 for PASS.
Each step took less time than in release-1.1, which had shared the machine
with other work.

What changed since release-1.1
------------------------------

Between a21276f and 3a1bc55 neither the RTL, the constraints nor the flows
changed. What changed:

- ``tests/cases/targets_damage.py`` counts the cells that are already SLVT
  when it damages a copy of the routed top, so that the copy reaches exactly
  the 30.0% share that the check's expected failure names (commit e92a66c).
- The patterns run of the testbench ends with one more pass on the max tree's
  four-way picks (``model/make_cases.py``, with ``tests/cases/patterns_*.hex``
  generated again; commit 8032f0a).
- The README, the run records, the integration notes, the plan and
  ``signoff/pending``.

Figures against release-1.1
---------------------------

Both flows gave the same results as in release-1.1 at every point read. The
top read -31.3 ps and -478 ps of TNS after placement and +10.0 ps after the
tree (hold +15.2 ps), and +8.8 ps at global route with no overflow. Detailed
route went through the same violation counts, from 16,791 after the first
pass to none after the ninth. The route ECO went from -16.81 to +8.02 ps and
kept 107 of 289 swaps (38 to LVT, 69 to SLVT), and its first kept swaps are
the three that ``release-1.1.rst`` lists. The tile's flow had the same
sign-off figures (cell area 3,727.6 um2, wire length 153,685 um, setup
+8.903 ps).
The sign-off figures that ``--record`` wrote to ``runs/signoff.csv`` are the
same as release-1.1's, so the file did not change.

=========================  ====================  ====================
figure                     release-1.1           release-1.1b
=========================  ====================  ====================
top setup at SS            +8.03                 +8.03
top hold at FF             +8.22                 +8.22
top shift setup at SS      +775.5                +775.5
tile setup at SS           +8.90                 +8.90
tile hold at FF            +4.56                 +4.56
top lvs                    7 of 7                7 of 7
top IR drop, VSS and VDD   1.351% and 1.307%     1.351% and 1.307%
top power at the virus     271.1 mW              271.1 mW
top wire length (routed)   527,725 um            527,725 um
tile mutants, all draw     29 of 30              30 of 30
top mutants                29 of 30, 20 of 20    29 of 30, 20 of 20
flat timing, SS and FF     +8.9 and +4.7         +8.9 and +4.7
clock tree at SS           447.5 to 521.2        447.5 to 521.2
top-targets-check          failed (self test)    passed, 11 of 11
=========================  ====================  ====================

The tile's all-module mutant draw caught 30 of 30 (3 proved equivalent), with
the patterns pass of commit 8032f0a. Its control draw caught 18 of 20, and
both survivors are the tile's reset register ``reset_n_q`` stuck at 1, which
no port of the top can see (README). The top's draws caught 29 of 30 and 20 of
20. Its one survivor is the record FIFO SRAM's chip enable stuck at 1, which
is equivalent at the ports (README).

The worst setup path of the top at SS is still the one from
``g_tile[3].u_tile/run_exit[46]`` into ``g_merge[3]``'s group register
``group_exit[11]`` (+8.0 ps), and the worst hold path at FF the one from
``u_result/u_record/staging[1][21]`` to ``g_block[1]``'s
``own_distance[2]`` (+8.2 ps). ``release-1.1.rst`` shows both.

The layout picture and the IR maps drawn from this run's databases and IR
reports are byte for byte the same files as ``release-1.1.png`` and
``release-1.1-ir-*.png``, so no second copy is committed.

Own checks
----------

Every own check ran and passed:

.. code-block:: text

   LATENCY PASS 24 passes, at most 14 cycles against 14
   TOGGLE PASS virus: every match bit and every run counter toggled in each of 895 cycles
   tile: 9 passed, 0 failed                                 (floorplan-check)
   top: 11 passed, 0 failed                                 (top-targets-check)
   PASS slvt share: 1.5% SLVT of 40,202 cells (28.8% LVT), at most 28%
   PASS scan chains: 4 chains of 934 (clk), 935 (clk), 935 (clk), 77 (lite_clk) flops
   SCAN PASS                                                (all 36 chains)
   PASS wells: 0 n-wells reach no tap                       (2,857 n-wells)
   func   SS     setup       8.9        0.0       0 PASS    (flat-timing)
   shift  SS     setup     775.5        0.0       0 PASS
   mbist  SS     setup       8.9        0.0       0 PASS
   func   FF     hold        4.7        0.0       0 PASS
   shift  FF     hold        4.7        0.0       0 PASS
   mbist  FF     hold        4.7        0.0       0 PASS
   tight SDC fails on setup, as it must
   all                    26116     447.5     521.2    73.7 (clock-tree-report, SS)
   VDD      0.5880    1.3066    1.8946    2.3683  PASS      (ir-budget)
   VSS      0.4970    1.3511    1.8481    2.3101  PASS

The self tests of ``xcheck``, ``latency``, ``virus-toggle``,
``floorplan-check``, ``top-targets-check``, ``scan-shift`` (a cut scan input
and a low scan enable), ``wells-check``, ``flat-timing``,
``clock-tree-report`` and ``ir-budget`` ran on their bad inputs in the same
run and failed as they must. ``views`` and ``ir-maps`` have no self test in
the run. The target check's damaged copy of the routed top had 11,467 cells
swapped to SLVT and failed with every expected line.

Views
-----

``make views`` wrote both levels' views from the release databases. The
digests of the two GDS files, from the manifests:

.. code-block:: text

   mf_tile.gds          37336546  664c63097a15f6d7  build/flow_tile/results/asap7/mf_tile/base/6_final.gds
   enschede_mf.gds     129719248  89b64f35b8369f10  build/flow_top/results/asap7/enschede_mf/base/6_final.gds

Open
----

- The top closes with 8.0 ps of setup to spare at SS, and the flow's own
  extraction read -16.8 ps before the route ECO recovered it with threshold
  voltage swaps alone.
- Hold inside the tile is +4.56 ps alone and +4.7 ps in flat timing, which
  leaves little for a later change of the top's clock tree near the tiles.
- The SRAMs have typical views only, so their timing and their share of power
  and IR drop are estimates.
