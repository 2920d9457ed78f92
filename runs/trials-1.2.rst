Trials for release 1.2: boundary budget, delay cells, clock leaves, broadcast taps
===================================================================================

Release 1.1 carried about 9,600 hold buffers over both levels and spent a third
of the top's own power in repair buffers. These trials judged each change of
release 1.2 at placement and after the clock tree, before any full run. Each
one ran the committed flow of its time in a build folder of its own. The
databases of the first two are no longer on the machine, so their figures
come from the logs and probes of the day, as quoted here.

======================  ============  ==========================================  ==============
run                     level         what changed against release 1.1            stage reached
======================  ============  ==========================================  ==============
tile-trial-1.2          ``mf_tile``   boundary budget 30 / 20 ps, HB delay cells  clock tree
                                      for hold, BUFx4f clock leaves
top-trial-1.2           enschede_mf   hold margin by class, BUFx4f leaves at the  clock tree
                                      top too, views of tile-trial-1.2
tile-trial-1.2b         ``mf_tile``   as tile-trial-1.2                           routed, views
tile-trial-1.2c         ``mf_tile``   as tile-trial-1.2b, with a scan_in port     routed, views
                                      buffer (commit 5a57634)
top-trial-1.2a          enschede_mf   hold margin by class, BUFx12f leaves,       clock tree
                                      views of tile-trial-1.2b
top-trial-1.2b          enschede_mf   as top-trial-1.2a, with the broadcast taps  global route
                                      at each column's centre                     after repair
top-trial-1.2c          enschede_mf   taps spread along each column (commit       global route
                                      c08d178), views of tile-trial-1.2c
======================  ============  ==========================================  ==============

Tile
----

With the minimum input delays of the boundary hold budget, the tile's hold
repair after the tree found 64 endpoints instead of 790 in release 1.1, and
inserted 62 buffers, 59 of them a single HB4xp67 delay cell
(tile-trial-1.2). Before ``scan_in`` had a budget, one scan hop could not be
repaired:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   scan_in[1] -> u_block.next_data[67]/SI   slack -12 ps at the slow corner

The budget of 20 ps on ``scan_in`` removed that miss. The clock leaves of
BUFx4f under a BUFx12 trunk gave 261 BUFx4f and 75 BUFx12, and a probe at TT
put the clock buffers' power at 2.37 mW against 3.22 mW with the BUFx12 tree
of release 1.1. The insertion from the tile's views was 144.8 to 189.5 ps at
SS, as in release 1.1.

Routed (tile-trial-1.2b), the flow read setup +9.00 ps and hold +2.75 ps after
the route ECO, with 80 hold buffers. Sign-off's timing items passed on that
tile, but its electrical check failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[1]

The scan chains are stitched after the flow has buffered the ports, so each
``scan_in`` met its first flop's SI directly. In release 1.1 every one of
them carried a hold buffer, which served as the port buffer. With the budget
``scan_in[1]`` needed none. Commit 5a57634 gives each chain's ``scan_in`` a
buffer beside its first flop, as ``scan_out`` has beside its last. In
tile-trial-1.2c sign-off's timing and electrical checks passed (13 of 13
electrical items, setup +8.42 ps, hold +2.38 ps).

That tile held 131 hold buffers: 58 after the tree and 58 at global route,
78 of them on ``chunk_data`` inputs, 26 on ``blk_data`` inputs and the rest
inside. At the top (top-trial-1.2b, below) every ``chunk_data`` pin had at
least 73.5 ps of hold to spare against that tile's fast view, so commit
c2e4966 raises the chunk data's budget to 50 ps and keeps the chunk controls
at 30 ps. The block data had 33.1 ps to spare at the top, against a least
margin of 29.5 ps flat in release-1.1b, and keeps its 20 ps.

Top
---

With the hold margin by class (6 ps everywhere, 12 or 6 ps more on the
classes named in the flow SDC) the top's hold repair after the tree inserted
998 buffers instead of 3,087 (top-trial-1.2). With BUFx4f leaves at the top
too, its insertion reached 604.6 ps at SS, over the limit of 595 ps, so the
top keeps its BUFx12f leaves. In top-trial-1.2a and top-trial-1.2b the
insertion after the tree was 520.2 to 591.0 ps and 521.1 to 590.5 ps at SS,
against 485.0 to 554.6 ps in release 1.1, since the tiles' own insertion
grew with their BUFx4f leaves and the top is balanced to them.

A report of the tree database of top-trial-1.2b confirms that the pin
uncertainties take effect: the hold check of a ``u_window`` register counts
20.0 ps of uncertainty, one of ``u_pass_control`` 14.0 ps and one of
``u_tap`` 8.0 ps.

The broadcast taps were judged by the two runs side by side from the same
tile views. ``make broadcast-report`` gave these buffer counts on the trees of
the 403 bits after placement (wire is each net's spanning tree there, as
nothing is routed):

=========================================  ==============  ==============
after placement                            top-trial-1.2a  top-trial-1.2b
                                           (no taps)       (taps)
=========================================  ==============  ==============
slew repair after global placement         358 buffers     33 buffers
                                           in 190 nets     in 20 nets
setup before placement repair (WNS, TNS)   -48.2, -1,286   -42.0, -42.0
buffers on the chunk trees (259 bits)      1,770           1,036
buffers on the block trees (144 bits)      940             576
setup after placement repair               met             met
=========================================  ==============  ==============

=========================================  ==============  ==============
after the clock tree                       top-trial-1.2a  top-trial-1.2b
=========================================  ==============  ==============
hold endpoints repaired                    970             975
hold buffers inserted                      1,021           1,029
setup (worst slack, flow)                  +10.01 ps       +10.15 ps
hold (worst slack, flow)                   +5.90 ps        +5.98 ps
insertion at SS                            520.2 to 591.0  521.1 to 590.5
skew at SS                                 70.9 ps         69.4 ps
=========================================  ==============  ==============

In top-trial-1.2b the taps sat at the tile columns' centres, which in column
1 is the window banks' gap. The first global route reported congestion on 316
gcells, 226 of them within x = 160 to 180 um and y = 100 to 120 um, among the
taps' nets of column 1:

.. code-block:: text

   violation type: Horizontal congestion
   srcs: net:chunk_data\[8\] net:bcast_net_104_011908 net:bcast_net_90_011852 ...
   comment: capacity:8 usage:9 overflow:1
   bbox = (156.1800, 106.5900) - (156.7500, 107.1600) on Layer -

It ended without overflow after 17 extra iterations, but the incremental
route after the repair at global route ran on for over 25 minutes, and the run
was stopped there. Commit c08d178 puts each tap at the x of its bit's south
tile pin, which costs no wire since any point between the pair is as short,
and moves a tap that falls within 10 um of an SRAM to the strip below or above
it. In top-trial-1.2c the first global route needed 6 extra iterations, the
stage took 6 minutes, and no layer overflowed.

=========================================  ==============
top-trial-1.2c                             value
=========================================  ==============
slew repair after global placement         412 buffers in 208 nets
buffers on the chunk trees, placed         1,414
buffers on the block trees, placed         576
buffers on the chunk trees, global route   1,501
buffers on the block trees, global route   585
insertion at SS after the tree             486.2 to 548.8 ps, skew 62.7 ps
hold buffers after the tree                1,047 (all HB4xp67)
hold buffers after global route            1,094
setup, hold after global route (flow)      +10.00 ps, +6.02 ps
=========================================  ==============

The spread taps of column 1 lie in the strips beside the banks, away from
their drivers in the gap, so the slew repair buffers about one chunk bit in
two between driver and root tap. The chunk trees then hold 1,501 buffers
against 1,036 for the taps alone. After the tree the hold repair left one
scan hop at -12.6 ps (``u_result/g_block[0].u_block_best/own_offset[2]``,
RSZ-0064), which the repair at global route mended.

After run release-1.2b
----------------------

These trials ran on a new build machine, so nothing of the earlier builds was
left. Each ran the flow of main with the change named, and each change is in the
commit given; 1.2d, 1.2f and 1.2h ran it before it was committed.

======================  ============  ==========================================  ==============
run                     level         what changed against release-1.2b            stage reached
======================  ============  ==========================================  ==============
tile-trial-1.2d         ``mf_tile``   boundary budgets ``chunk_data`` 40 ps,      routed, views
                                      ``blk_load`` 0 ps (a242884)
top-trial-1.2d          enschede_mf   split root taps (d4fcad8), taps spread      placement
                                      over 16 heights (b0b3fa5), views of the
                                      placed tile-trial-1.2d
top-trial-1.2e          enschede_mf   as top-trial-1.2d, views of the routed      detailed route,
                                      tile-trial-1.2d                             stopped
top-trial-1.2f          enschede_mf   top-trial-1.2e's placement, every clock     clock tree
                                      gate beyond 30 um of its leaf buffer
                                      moved to a copy of the buffer
top-trial-1.2g          enschede_mf   taps on the centre line again, split roots  clock tree
                                      kept (1c20ced)
top-trial-1.2h          enschede_mf   top-trial-1.2g's placement, clock gates     clock tree
                                      beyond 100 um only (6804e95)
======================  ============  ==========================================  ==============

The tile's flow read setup -0.53 ps before the route ECO and +9.40 ps after
it (5 swaps to LVT), and hold -0.97 ps with both corners loaded. Sign-off's
slack and electrical items alone (not a full run) passed on it with setup
+9.4 ps and hold +1.00 ps, the same as release-1.2b. The tile took 36 hold
buffers in its flow (10 and 26 in the two hold repairs), against 51 in
release-1.2b.

On the routed tile, the hold pass of the route ECO (``scripts/hold_eco.tcl``)
was tried by hand with the tile's two sign-off modes and a margin of 15 ps,
since the tile's flow does not run it. Its one-corner check read 4.31 ps in
func and 5.14 ps in shift, where sign-off read 1.00 ps; the 16 endpoints under
5 ps were all fed from input ports through port buffers already at RVT, so
the first version, which left out the launching register, tried no swap. With
the launching register included (ef0219d) it kept 9 swaps, LVT scan flops to
RVT, and shift rose to 9.92 ps. The top's margin is 5 ps for that 3.3 ps
difference (d1374ba). Given a mode whose SDC does not exist, the pass
stopped the stage with the failed check's log (STA-0340), as a check that
cannot run must.

==================================  ==========================  ==========================
figure                              top-trial-1.2e / 1.2g       top-trial-1.2h
==================================  ==========================  ==========================
broadcast taps                      1,868 on 403 nets           1,868 (1.2g's placement)
setup after placement repair (flow) -31.7 / -31.0 to 0.0 ps     as 1.2g
insertion at SS after the tree      549.6 to 620.2 ps /         488.4 to 551.0 ps,
                                    559.3 to 626.4 ps           skew 62.6 ps
balance target of the branches      564.5 / 572.9 ps            501.9 ps
hold buffers after the tree         624 (1.2e)                  551
worst setup, hold after the tree    +10.07, +5.95 ps (1.2e)     +10.12, +6.00 ps
==================================  ==========================  ==========================

Spreading the taps did not cause the later tree: with the taps back on the
centre line (1.2g) it came out as late. In both, the tree builder hung the
record staging gate 153 um from its leaf buffer, which read 73.9 ps and the
gate 75.7 ps at SS; the staging branch was then the latest one that the
balancing does not pad, and every other branch was padded towards it. Moving
every gate beyond 30 um (1.2f) brought the target to 521.1 ps but left the
merges' branches up to 64 ps past theirs (506.5 to 620.7 ps, skew 114.2 ps,
hold -33.7 ps after the tree), so only gates beyond 100 um move (1.2h). The
taps stayed on the centre line, since 1.2e was not routed and the drop under
the spread taps was never measured. No trial of this series was routed to the
end: 1.2e was stopped in detailed routing for the release run.

After run release-1.2c
----------------------

Each trial ran the top's tree stage alone (ORFS ``do-cts``) on a copy of
release-1.2c's placed top, with the views of release-1.2c's routed tile, and
the tree script of main with the change named. Trials 1.2i-a to 1.2i-c ran
on eight threads, 1.2i-d and 1.2i-e on twelve, as the release run does; c and
d gave the same figures. 1.2j and 1.2k ran on two threads up to the balance
target and were stopped there.

==========  ==========================================  =====================================
run         what changed                                 after the tree (flow, both corners)
==========  ==========================================  =====================================
1.2i-a      feeds longer than 90 um get repeaters        5 repeaters, target 508.1 ps, two
                                                         SRAMs clocked at 456 ps (fed from a
                                                         net 96.9 um away); hold +6.02 ps
1.2i-b      as a, SRAM feeds kept by the SRAM's          SRAMs as in release-1.2c (396.4 to
            measured arrival                             401.6 ps); hold -1.40 ps (RSZ-0064)
1.2i-c, d   as b, feeds longer than 150 um only          2 repeaters, target 508.1 ps; hold
                                                         -38.13 ps on one scan hop (RSZ-0064)
1.2i-e      as d, and delay cells for the endpoints     3 endpoints, 4 delay cells; setup
            that the hold repair leaves (bdf5f39)        +10.04 ps, hold +6.02 ps
1.2j, 1.2k  as d, with (j) and without (k) repeaters,   target 508.1 ps (j) and 501.9 ps (k),
            printing the leaf that sets the target      both set by ``clock_split_4/A``
==========  ==========================================  =====================================

The hold repair after the tree is fragile here: with the same placement it
passed in 1.2i-a and stalled in 1.2i-b and 1.2i-c on different scan hops,
each from a register clocked early into one clocked late.

At SS 1.2i-e read insertion 494.1 to 562.3 ps and skew 68.2 ps, where
release-1.2c's tree stage read 488.4 to 551.0 ps and 62.6 ps. The balance
target is set by one leaf, the copy ``clock_split_4`` of a record staging
leaf 149.7 um from its feed, and it came out 6.2 ps later once the far gate
copy's feed had repeaters (1.2j against 1.2k); why that feed's change moves
this leaf was not found. In the placement estimate the worst clock input of
1.2i-d was 169.1 ps (``clock_delay_233/A``), the first feed repeater of the
gate copy 136.8 ps, where release-1.2c's tree read 272.6 ps at
``clock_split_10/A`` (372.3 ps routed).

In release-1.2c's routed database the own check ``make clock-tree-report``
read insertion 464.8 to 565.3 ps at SS and skew 100.5 ps, over the 100 ps
target: the latest register was ``g_merge[3]``'s ``group_exit[37]``, behind
the far gate copy, and the earliest ``u_result/index_pipe[24]``. ``make
flat-timing`` on the same database missed hold by 4.0 ps in func and mbist
at FF, tile 3 into ``g_merge[3]`` (the gate copy's wire read 145.2 ps at FF),
and passed setup in every mode; ``make boundary-margin`` passed.


Scan hops of release-1.2c
-------------------------

``scripts/scan_hops.tcl`` (run by hand in the top's flow environment on
release-1.2c's routed top, with sign-off's FF extraction) pairs each SI pin
with the register that launches into it through any hold buffers, and bins
the hops by the difference of their clock arrivals at FF:

=====================  ======  =============
capture - launch (ps)  hops    hold buffers
=====================  ======  =============
-80 to -60             2       1
-60 to -40             59      68
-40 to -20             47      39
-20 to 0               795     262
0 to 20                1,859   457
20 to 40               50      39
40 to 60               58      29
60 to 80               1       1
=====================  ======  =============

Of 2,871 hops between registers, 109 are clocked more than 20 ps later at
the capturing register, and they carry 69 of the 896 hold buffers on hops.
Ordering the chains by clock arrival, which no run has tried, could save at
most those; the other buffers sit on hops within 20 ps of skew, where the
flow's hold margins and uncertainty ask for the delay. Why hops clocked 40 to
60 ps earlier at the capture still carry 68 buffers was not looked into.


What was not checked
--------------------

The trials ran the tile on six threads and the tops on four to six, so their
figures are not those of a release run. top-trial-1.2a was stopped after
the tree, top-trial-1.2b during the repair at global route and
top-trial-1.2c after global route, so no trial of the top was routed or
judged by sign-off. The setup figures of the tops after the tree and at
global route were read without the 30 ps setup uncertainty on the clock pins
of the hold classes (``release-1.2a.rst``), so they are about 30 ps too
optimistic on those endpoints; the comparison between top-trial-1.2a and
top-trial-1.2b carries the same error on both sides. The hop order of the
top's scan chains was not changed in any trial.
