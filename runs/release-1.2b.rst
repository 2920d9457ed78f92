release-1.2b: second full run of release 1.2, top failed sign-off again
========================================================================

``make signoff`` ran in a fresh clone of commit cb9c8b9 with an empty build
folder, with no restart and no change to the clone. The tile was signed off
again with the same figures as in run release-1.2a. The top's flow met its
own targets and failed sign-off on hold at four endpoints and on the slew
limit at two broadcast taps' inputs, so release 1.2 is not signed off and
release 1.1 remains the signed-off state of the design. The top's release
run failed on the same two checks (28 passed). Two own checks failed too:
``flat-timing`` and ``boundary-margin``.

=====================  ========  ========
step                   status    minutes
=====================  ========  ========
tile flow to GDS       0         33
tile sign-off          0         21
tile release           0         23
top flow to GDS        0         65
xcheck                 0         0.4
latency                0         3
virus-toggle           0         4
floorplan-check        0         0.2
top-targets-check      0         0.4
scan-shift             0         10
wells-check            0         0.6
ir-sustained           0         21
top sign-off           1         44
top release            1         63
flat-timing            2         21
clock-tree-report      0         7
boundary-margin        2         2.5
ir-budget              0         0
views                  0         1.5
ir-maps                0         0.1
power-breakdown        0         0.1
broadcast-report       0         0
=====================  ========  ========

The run started at 03:52 and ended at 06:51 UTC on 2026-12-22. A status of 1
is a failed sign-off, and 2 is make's status for a failed own check. The
figures that ``--record`` wrote to the clone's ``runs/signoff.csv`` were not
taken into the repository, which keeps those of release 1.1, the signed-off
state.

.. image:: release-1.2b.png

Tile
----

``SIGNOFF PASS mf_tile`` with 27 items, and 28 with ``--release``. The tile's
flow gave the same database as in release-1.2a (route ECO from -0.53 to
+9.40 ps with 5 swaps), so its figures are those of ``release-1.2a.rst``:
setup +9.4 ps at SS, hold +1.0 ps, 25.351 mW at the virus, 51 hold buffers.

Top
---

The three fixes of commit cb9c8b9 took effect. Setup passes at sign-off in
every mode, the tiles' scan inputs no longer miss hold, and after global
placement the slew repair added 51 buffers in 33 nets instead of 410 in 208,
since each root tap with a child on either side is now a BUFx12f. After the
tree the insertion was 500.6 to 571.4 ps at SS (skew 70.8 ps) and 1,031
HB4xp67 cells repaired hold. The global route needed 7 extra iterations and
ended without overflow, and detailed routing ended with no violation. The
route ECO took the flow's setup from -11.66 to +8.19 ps with 53 swaps.

Sign-off failed on two checks:

.. code-block:: text

   FAIL  electrical   10 of 19 items passed, 340 s
           fail slew/func/SS: 2 pins over; worst bcast_tap_213_013580/A 0.3781 ns (at most 0.32), bcast_tap_344_214105/A 0.3584 ns (at most 0.32)
   FAIL  slack        60 of 63 items passed, 344 s
           fail hold/func/FF: -0.008911 ns (at least 0), u_config/cfg_min_len[1]$_SDFFE_PN1P_/QN to u_pass_control/bcast_tag[8]$_SDFFE_PN0P_/D; 4 of 9796 endpoints miss, by 0.02876 ns in all

Slew. Both pins are inputs of taps fed from column 1. ``bcast_tap_344_2``,
a BUFx6f in column 2, hangs on its bit's root tap, a BUFx12f in the south
strip beside the banks, which also drives the column-0 tap and the pins of
T1 and T6 over 323.0 um of routed wire. ``bcast_tap_213_0`` hangs on a
BUFx16f that the slew repair put beside its root in the north strip, 242.4
um of routed wire away. Both nets passed the repair at global route with its
35% slew margin, so the routed wire of these long nets is far slower than its
estimate. A root tap in the strips of column 1 serves taps on both sides and
a pin across the banks, which is the longest net of the plan; the taps of
the other columns have no miss.

Hold. The worst miss goes from the AXI4-Lite clock's configuration register
``cfg_min_len`` into ``u_pass_control``, and the other three into
``g_merge[6]``'s group registers from ``u_pass_control`` and ``u_window``.
The flow read its worst routed hold at -22.8 ps with its class margins, on a
block-data pin of ``g_tile[0]``, which sign-off, with 8 ps of uncertainty
there instead of 32 ps, did not report as a miss. The flow's repairs after
the tree and at global route had left every endpoint above its margin, so
these paths lost more than their class margins between global route and the
routed top.

Own checks
----------

``xcheck``, ``latency``, ``virus-toggle``, ``floorplan-check``,
``top-targets-check``, ``scan-shift``, ``wells-check``,
``clock-tree-report`` and ``ir-budget`` passed, and each of their self
tests failed on its bad input as it must. Two failed:

.. code-block:: text

   func   SS     setup      -3.6      -24.6      11 FAIL      (flat-timing)
   shift  SS     setup     772.7        0.0       0 PASS
   func   FF     hold       -8.9      -28.8       4 FAIL
   tight SDC fails on setup, as it must
   g_tile[1].u_tile   chunk_data      321.0    368.7     47.7      50 SHORT    (boundary-margin, FF)
   g_tile[7].u_tile   blk_load        326.0    335.3      9.3      20 SHORT
   FAIL boundary at FF: 2 tile input groups arrive inside their hold budget
   all                    26116     495.8     581.7    85.9    (clock-tree-report, SS)
   VDD      0.5567    1.7331    2.2898    2.8623  PASS         (ir-budget)
   VSS      0.4606    1.6839    2.1445    2.6806  PASS

Flat timing misses setup by 3.6 ps at SS from the input port
``in_tkeep[2]`` into ``u_pass_control``'s ``slot_count_q`` registers, which
sign-off, timing the top with the tiles' views and its own extraction, does
not report; its hold miss is sign-off's. Of the boundary budgets,
``blk_load`` of ``g_tile[7]`` arrives 9.3 ps after the tile's mean clock and
the chunk data of ``g_tile[1]`` 47.7 ps. The top's hold check against the
tiles' fast views passes on both, because the tile's own paths behind them
need less than the budget, so the budget is not enforced at the top where a
tile's path has slack. ``blk_load`` is a single net to each tile from the
input unit at the west end and has no tap.

The clock tree spans 495.8 to 581.7 ps at SS over all 26,116 registers
(skew 85.9 ps) and 299.3 to 374.5 ps at FF (75.2 ps), within 595 ps and
100 ps.

Power by class
--------------

``make power-breakdown`` on this run, beside the same report on the clean
rebuild of commit 9c7209b (release 1.1, virus only, whose build folder is no
longer on the machine):

=====================  ==============  ===============  ===============
tile, class            release 1.1     release-1.2b     release-1.2b
                       virus (mW)      virus (mW)       sustained (mW)
=====================  ==============  ===============  ===============
registers              2,914: 6.956    2,914: 6.937     4.001
clock buffers          538: 3.106      597: 2.348       2.348
hold buffers           802: 0.480      51: 0.002        0.001
port buffers           745: 0.493      753: 0.505       0.127
other repair buffers   2,134: 3.423    2,133: 3.426     0.851
logic                  20,533: 12.128  20,532: 12.132   2.731
**total**              26.587          25.351           10.060
=====================  ==============  ===============  ===============

=====================  ==============  ===============  ===============
top, class             release 1.1     release-1.2b     release-1.2b
                       virus (mW)      virus (mW)       sustained (mW)
=====================  ==============  ===============  ===============
registers              2,968: 3.828    2,968: 3.835     3.281
clock buffers          746: 3.571      793: 3.686       3.695
hold buffers           3,199: 0.252    1,151: 0.056     0.057
broadcast taps         none            1,612: 10.703    3.516
other repair buffers   4,851: 12.125   2,019: 1.980     0.676
logic                  28,177: 8.354   28,178: 7.876    2.353
SRAMs                  4: 30.226       4: 30.215        30.249
tiles                  8: 212.698      8: 202.809       80.478
**total**              271.135         261.241          124.390
=====================  ==============  ===============  ===============

The top's clock gates and port buffers (0.08 mW) are left out of the release
1.1 column, which the notes of that rebuild do not give by class. The
broadcast's taps and the remaining repair buffers draw 12.68 mW against
12.13 mW for all repair buffers of release 1.1: the broadcast toggles its
256 wires to eight tiles in every cycle of the virus, and that switching is
counted at the cells that drive it, whoever places them. The trees of the
chunk bits draw 11.57 mW and those of the block bits 0.17 mW (``make
broadcast-report``).

.. image:: release-1.2b-ir-enschede_mf_VDD.png

The top's worst VDD drop (12.1 mV) lies in the row of column 2's taps on the
spine's centre line. The VSS map is ``release-1.2b-ir-enschede_mf_VSS.png``.

Targets of the release
----------------------

=======================================  ==============  ================
figure                                   release 1.1     release-1.2b
=======================================  ==============  ================
hold buffers, 8 tiles and top            9,615           1,559 (8 x 51 + 1,151)
top power at the virus                   271.1 mW        261.24 mW
top's own cells at the virus             28.21 mW        28.22 mW
tile power at the virus                  26.587 mW       25.351 mW
tile power, sustained                    10.989 mW       10.06 mW
top power, sustained                     256.6 mW        124.39 mW
top IR drop, VDD and VSS                 1.307, 1.351%   1.733, 1.684%
tile IR drop, VDD and VSS                0.588, 0.497%   0.557, 0.461%
IR sum x 1.25, VDD and VSS               2.37, 2.31%     2.86, 2.68%
broadcast trees, buffers (placed)        2,710 (trial)   1,682 (routed)
top setup at SS (sign-off)               +8.03 ps        +8.19 ps
top hold at FF (sign-off)                +8.22 ps        -8.9 ps
top slew (sign-off)                      passes          2 pins over
=======================================  ==============  ================

The top's power meets the target of 262 mW, with every tile 1.24 mW lower,
but its own cells draw 28.22 mW against 28.21 mW, so that part of the target
is missed. The top's worst drop lies at broadcast taps of column 2 on the
spine's centre line (``bcast_tap_245_2`` for VDD, ``bcast_tap_186_2`` for
VSS), where a column's taps stand in one row, and the sum of both levels'
drops at 1.25 times the virus is within 3% but higher than release 1.1's.
The sustained top counts each tile at its sustained 10.06 mW (``mf_tile counts
with 10.06 mW on test=workload``).

The 2,710 broadcast buffers without the plan come from run top-trial-1.2a
after placement (``trials-1.2.rst``); release 1.1's own trees were not
counted, since its databases are no longer on the machine. The hold buffer
count of release 1.1 comes from ``make power-breakdown`` on the clean rebuild
of commit 9c7209b.

Next
----

- Drive the broadcast from column 1 as two chains from the driver, one west
  and one east, each tap next to the spine's centre line, so that no tap
  drives a pin across the banks and taps on both sides at once, and give the
  repair at global route a margin that covers the routed wire of the longest
  stage.
- Derive the class margins again from this run's routed top, and time the
  AXI4-Lite clock's paths with one corner loaded, as sign-off does.
- Order the top's scan hops by clock arrival, which no run has tried yet.
