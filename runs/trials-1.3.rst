Trials for release 1.3: boundary budget, spread taps, spare groups, correlation
================================================================================

These trials judged the changes of release 1.3 before a full run. Each ran in
a build folder of its own, on the committed flow of its time or on a copy of
the working tree, as the table says. The first top trial reads the tile views
of run release-1.2d, so that only the top's changes differ.

==================  ===========  ================================================  ===============
run                 level        what changed against release 1.2                  stage reached
==================  ===========  ================================================  ===============
top-trial-1.3a      enschede_mf  boundary budget in the hold repair, taps spread   global route
                                 between their pins over 24 um of the spine
                                 (first form), release-1.2d's tile views
tile-trial-1.3b     ``mf_tile``  spare groups (3 x 3), hold budget file written    routed, views
                                 with the fast view
top-trial-1.3c      enschede_mf  everything of commit 856b801 but the last spare   routed; final
                                 layout (38 groups) and the ECO stage, views of    report failed
                                 tile-trial-1.3b
==================  ===========  ================================================  ===============

Boundary budget in the top's hold repair
----------------------------------------

The tile's fast view session of release-1.2d's tile, rerun with
``flow/mf_tile/hold_budget.tcl``, wrote 816 pin edges. Its mean register clock
is 91.09 ps after the tile's clock pin at FF, which flat timing confirms
(329.0 ps at the registers of ``g_tile[7]`` against 236.8 ps at its clock pin,
both early). On the routed top of release-1.2d at FF with sign-off's
parasitics, the budget check read:

.. code-block:: text

   applied 6139
   g_tile[0] chunk_valid -6.776635
   g_tile[7] chunk_valid -7.324447
   g_tile[0].u_tile/blk_data[2] -3.225892
   violations 6

``make boundary-margin`` read the same two pins 2.2 and 2.7 ps inside the
budget and ``blk_data`` of ``g_tile[0]`` 1.4 ps over it, so the check is 2 to
5 ps stricter than the flat reading there. Its first form kept 2 ps more for
the tile's sharp clock edge, which is dropped. In top-trial-1.3a the tree's
repair then applied the budget to 1,185 pin edges:

.. code-block:: text

   boundary hold budget: 1185 tile pin edges get extra hold
   [INFO RSZ-0046] Found 966 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 992 hold buffers.
   cts_repair: leftover hold, round 0: 3 endpoints, 3 delay cells in all

In release-1.2d the same repair stopped early (RSZ-0064, 6 buffers after the
tree) and the rest came at global route and in the leftover pass.

===============================  ================  ================
figure (top, before routing)     release-1.2d      top-trial-1.3a
===============================  ================  ================
tree target at SS                508.1 ps          493.6 ps
insertion at SS (estimate)       494.1 to 562.3    479.1 to 545.9
``lite_clk`` at SS               527.5 ps          495.8 ps
hold buffers, tree               6 + 4 cells       992 + 3 cells
setup at global route            +8.17 ps          +9.43 ps
hold buffers, global route       84                120
global route overflow            0                 0
global route wire length         594,006 um        598,872 um
===============================  ================  ================

Broadcast taps and IR drop
--------------------------

``make ir-estimate`` reads a placed top with sign-off's power per instance of
release-1.2d, so it compares tap layouts at equal power. Its tile nodes read
about 9 to 10 mV where sign-off's map of release-1.2d shows 1.6 to 4.7 mV, so
only the taps' figures are compared here.

=============================================  =======================  ===============
taps (global route of top-trial-1.3a)          worst node at the taps   where
=============================================  =======================  ===============
release-1.2d, one row on the centre line       12.13 mV                 column 2 row
between the pins, 24 um of spine               10.39 mV                 column 1 strips
at a pin, 24 um of spine                       9.23 mV                  column 1 strips
at a pin, west root tap two thirds to its      7.99 mV                  column 1 strips
child
=============================================  =======================  ===============

The last two rows moved the taps of top-trial-1.3a's database by script and
legalized them (``detailed_placement``, at most 1.2 um of displacement);
127 taps behind repair buffers kept their place. Sign-off read 11.8 mV at the
taps of release-1.2d, 0.3 mV under this estimate. Commit 856b801 has the last
layout.

Spare groups
------------

A trial placement of the top (release-1.2d's placed database before detailed
placement, with ``scripts/spare_cells.tcl`` and ``detailed_placement``)
measured each layout of groups with ``make spares``' own check:

=====================================================  ======  ===============
top layout                                             groups  largest distance
=====================================================  ======  ===============
two spine rows 36 um apart, one group a west channel   26      35.0 um
as above, rows 31 um apart, channels                   38      26.6 um
and the spine's west end                               39      25.4 um
and the strips of the window banks                     43      22.3 um
=====================================================  ======  ===============

The tile's 3 x 3 grid read 19.35 um in tile-trial-1.3b's placement. Its
unclocked-register check passed with the nine spare flops:

.. code-block:: text

   placed_checks: every register is clocked but 9 spare flops, whose clocks are tied low

Tile with spare groups
----------------------

tile-trial-1.3b ran the tile flow of commit 856b801 (from a copy of the
working tree before that commit, whose tile flow differs only in the cost of
moving a spare group across rows, which the tile's grid points on free rows
do not pay) from synthesis to views in
68 minutes on six threads, and ``signoff run signoff/mf_tile.toml`` on it
gave ``SIGNOFF PASS mf_tile: 28 passed`` (structure, lvs, equiv, rtl, gatesim
and crossings among them, with the 135 spare cells and nine tied spare
flops), its record within 2% of release-1.2d's. ``scripts/spare_check.py``
passed all six items on its routed database.

==========================  ==============  ===============
figure (tile, sign-off)     release-1.2d    tile-trial-1.3b
==========================  ==============  ===============
setup at SS                 +9.4 ps         +11.2 ps
hold                        +1.00 ps        +5.16 ps
power at the virus          25.351 mW       25.336 mW
IR drop                     0.557%          0.582%
hold buffers                51              28
placed cells (sign-off)     26,982          27,101
largest distance to spare   none            19.35 um
==========================  ==============  ===============

The budget file of its fast view gave a mean register clock of 90.83 ps and
816 pin edges.

Flow and sign-off correlation
-----------------------------

On release-1.2d's databases the one-corner hold check before the route ECO
read -13.54 ps at ``g_tile[7].u_tile/scan_in[2]`` in shift mode where
sign-off read +0.59 ps. The whole difference is the launch reference of the
port budgets: with the kit's enable condition on the clock gates' arcs and
``scan_en`` at 1, OpenSTA clocked 888 of 2,980 register clock pins, and the
mean arrival that the input delays refer to was taken over 712 registers
(309.1 ps against sign-off's 325.6 ps). Read without the condition, as
sign-off reads it, the check gives +0.59 ps.

The worst setup class of the top, the tiles' outputs into the merges, read:

=====================================  ==========
stage (release-1.2d, SS)               slack
=====================================  ==========
after the tree (placement estimate)    +10.19 ps
global route                           +8.17 ps
detailed route, before the route ECO   -26.76 ps
after the route ECO                    +8.10 ps
sign-off                               +8.1 ps
=====================================  ==========

On the same routed netlist the estimates read the class +10.5 and +8.2 ps
and extraction -26.8 ps. The estimate clocks the merges' registers about
30 ps late (their tree's double-spaced nets extract at 0.08 to 0.15 fF/um
against the layers' 0.17 to 0.19) and underestimates the tiles' output nets
by 30%. Layer figures from extraction moved other classes by as much, so the
merges' clock pins take 35 ps more setup uncertainty until routing; with it
the global-route estimate read the class at -26.83 ps.

Top with every change
---------------------

top-trial-1.3c ran the top's flow on the views of tile-trial-1.3b, 12 threads.
After the tree the target was 522.0 ps (493.6 ps in top-trial-1.3a, on
release-1.2d's tile views), with an estimated insertion of 505.7 to 570.6 ps
at SS, and ``lite_clk`` at 526.5 ps. The repair applied the budget to 1,086
pin edges and inserted 1,062 hold buffers after the tree and 101 at global
route, where setup read +9.34 ps with the merges' 35 ps margin and overflow
was 0. Once routed and extracted, before the route ECO, the top read:

.. code-block:: text

   route_eco: before, setup 5.67 ps, hold -11.03 ps
   hold_eco_check: 6137 tile pin edges get extra hold
   hold_eco_check: enschede_mf_func.sdc at the fast corner, worst hold -5.75 ps
   hold_eco_check: 11 endpoints under 5 ps

Release-1.2d read -26.76 ps of setup at the same point, so the merges'
margin took the class's optimism out before routing. The final report then
stopped: the three one-corner hold checks of a round run side by side, and
one read the SEQ view copy that another was writing (``STA-0164 ... syntax
error``). Each check now writes copies of its own (commit after 3b5e972).
No sign-off ran on this trial, and its IR drop, boundary margin and clock
tree are not measured.

ECO detailed route
------------------

On a copy of release-1.2d's routed top with a stand-in edit of four nets,
the stage's detailed route first spent 50 minutes in its first iteration
over the whole die. It now makes every untouched net special for the route,
gives the nets within 10 um of the touched ones a fixed copy of their wires,
and routes with the stored pin access: 52 s of detailed route, no violation
reported by the router, the 40,520 untouched nets identical to the base in
DEF. The kit's deck run by KLayout on two windows around the edit found one
new marker that the router did not report (M2.S.6, corner spacing, at
179.375 134.33 um, between a rerouted via and a via of an untouched net), so
the ECO's own drc item must judge the edit.

Not run
-------

The metal-only ECO stage has not run on a routed database with spare groups
and revision pairs, and its sign-off configuration has not run on an ECO
result. The frozen item failed as it must on a copy with one cell moved by a
site, and passed on a copy with only two reconnections. The top of release
1.3 has not been signed off in any trial.
