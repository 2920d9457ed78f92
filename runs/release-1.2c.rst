release-1.2c: third run of release 1.2, restarted at the top's finish stage
===========================================================================

``make signoff`` ran in a fresh clone of commit d1374ba with an empty build
folder. The tile was rebuilt and signed off. The top's flow routed, and its
finish stage stopped in the new hold pass of the route ECO: the shift and
mbist SDCs source the func SDC by a path relative to the repository, and the
pass ran its checks from the flow's folder. Commit c8d2d6d runs them from the
repository's root. The clone was moved to c8d2d6d (which changes only that
script, the run records and the docs against d1374ba), the finish stage was
run again on the routed database, and ``SIGNOFF_FROM=top
scripts/signoff_all.sh`` ran the top's sign-off and the own checks. This is
therefore not the clean one-commit run that a release needs, and release 1.2
is not signed off by it.

=====================  ========  ========
step                   status    minutes
=====================  ========  ========
tile flow to GDS       0         67
tile sign-off          0         41
tile release           0         39
top flow to GDS        2         109 (stopped in the finish stage)
top finish, again      0         15 (at c8d2d6d)
xcheck                 0         0.7
latency                0         6
virus-toggle           0         4.6
floorplan-check        0         0.2
top-targets-check      0         0.5
scan-shift             0         16
wells-check            0         1.3
ir-sustained           0         35
=====================  ========  ========

The run started at 16:12 UTC on 2026-12-22; the steps of the first script
that ran after the top flow had failed (xcheck, latency) were run again by
the second. Steps after these had not ended when this record was written;
the README says which.

Tile
----

``SIGNOFF PASS mf_tile`` with 27 items, and 28 with ``--release``: setup
+9.4 ps at SS, hold +1.00 ps, 25.351 mW at the virus, the figures of runs
release-1.2a and release-1.2b. With the boundary budgets of commit a242884
(``chunk_data`` 40 ps, ``blk_load`` 0 ps) its flow took 36 hold buffers (10
after the tree, 26 at global route).

Top
---

The flow placed 1,868 broadcast taps on 403 nets, 260 more than in
release-1.2b, since column 1's root taps are split in two. After the tree the
insertion was 488.4 to 551.0 ps at SS (skew 62.6 ps), against 500.6 to
571.4 ps in release-1.2b, with the record staging gate moved to a copy of its
leaf buffer. Hold repair inserted 551 buffers after the tree and 280 at
global route. Global route ended without overflow and detailed routing with
no violation. The route ECO took the flow's setup from -17.32 to +8.05 ps
with 96 swaps (41 to LVT, 55 to SLVT). Its hold pass then read, one mode and
the fast corner at a time:

.. code-block:: text

   hold_eco: round 0, func: worst hold 2.96 ps, shift: -4.98 ps, mbist: 2.96 ps
   hold_eco: round 1, func: worst hold 5.44 ps, shift: -4.98 ps, mbist: 5.44 ps
   hold_eco: 4 swaps tried, 4 kept, 1 endpoints left under 5 ps

The endpoint left is ``g_tile[7].u_tile/scan_in[2]`` in shift, whose path
had no cell that a slower threshold voltage could slow. The four swaps were
``g_merge[6]``'s ``group_length[46]`` (SLVT to LVT), ``input272`` (SLVT to
LVT, then RVT) and one AND2 of the record FIFO (LVT to RVT).

Sign-off of the top ended ``SIGNOFF FAIL enschede_mf (not signed off): 27
passed; failed: slack; open: electrical``, with setup +8.05 ps at SS, hold
+5.44 ps at FF and 261.26 mW at the virus (its figures line):

.. code-block:: text

   FAIL  slack        63 of 64 items passed
           fail pending/hold/*: nothing fails under the pending row enschede_mf:slack:hold/*: remove the row
   OPEN  electrical   10 of 19 items passed
           fail slew/func/SS: 1 pins over; worst clock_split_10/A 0.3723 ns (at most 0.32)
   PASS  lock, placement, size, design, structure, crossings, equiv, grid,
         parasitics, corners, exceptions, clocks, constrained, sdc, bench,
         rtl, macros, coverage, gatesim, ir, routing, mutants, and the rest
         of the 27

Hold now passes in every mode at every corner; the slack item fails only
because the pending row for release-1.2b's hold miss no longer matches a
miss, and the row is gone from ``signoff/pending`` since. Both broadcast slew
misses of release-1.2b are gone. One new pin is over the slew limit in every
mode and corner: ``clock_split_10``, the copy of a clock leaf buffer that the
tree script made for a clock gate beyond 100 um of its leaf buffer. The copy
stands at x = 406.3 um and hangs on the net of ``clkbuf_1_1_0_clock_tap_net``
at x = 205.5 um, 200 um of clock wire that nothing repeats. The gate reach
moved the record staging gate, as meant, but also this gate at the east end;
a copy needs a repeater, or a feed nearer the gate, where its feed is that
far.

The top's IR drop at the virus is 1.72% on VDD and 1.71% on VSS (sign-off ir),
against 1.733% and 1.684% in release-1.2b.

What was not run or not read
----------------------------

The record was first written after the top's sign-off, while its release run and
the later own checks were still running. The session ended during the top's
release run (its log ends after the mutants item, so no verdict of it is
claimed) and during ``make flat-timing``. Three own checks were run again
afterwards, in the same clone on the same databases (``make flat-timing``,
``make boundary-margin``, ``make clock-tree-report``):

=====================  =======  ==============================================
own check              result   figures
=====================  =======  ==============================================
flat-timing            FAIL     setup passes in func, shift and mbist at SS;
                                hold -4.0 ps at FF in func and mbist (11
                                endpoints, tns -9.0 ps): eight from tiles
                                3 and 4 into ``g_merge[3]``, whose edge gate
                                the far gate copy above clocks (145.2 ps in
                                the copy and its wire at FF, worst -4.0 ps),
                                two from tile 2 into ``g_merge[2]`` (-0.62
                                and -0.36 ps); shift passes
boundary-margin        PASS     every tile input at FF at least its budget
                                after the tile's mean register clock; the
                                tight budgets fail, as they must
clock-tree-report      FAIL     insertion 464.8 to 565.3 ps at SS, skew
                                100.5 ps against 100 ps; the latest register
                                is ``g_merge[3]``'s ``group_exit[37]``, behind
                                the far gate copy, the earliest
                                ``u_result/index_pipe[24]``
=====================  =======  ==============================================

ir-budget, views, ir-maps, power-breakdown and broadcast-report were not run
on this run's databases.
