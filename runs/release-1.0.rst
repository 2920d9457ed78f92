release-1.0: both levels rebuilt and judged for release 1.0
===========================================================

Both levels were rebuilt from an empty build folder in a fresh clone and judged
by ``signoff`` and the own checks. The tile is signed off, and its release run
passes. The top ends ``SIGNOFF OPEN enschede_mf``, with setup on one merge and the wells
item (a fault of the command) open.

.. image:: release-1.0.png

How the run was made
--------------------

``make signoff`` was started at commit d159034 on twelve threads for the top and
six for the tile. The clone was moved forward to later commits while the tile
was routed, and the top's flow started at 776737e: those commits changed the
merges' clock delays (f6be793), the virus case, the own checks, the views, the
``scan_out`` budget, documents and the IR map legend, and none of them touched
the tile's RTL, flow or constraints. The script of d159034 ran the top's
sign-off one step after the other, so it was stopped while the top was routed,
and ``SIGNOFF_FROM=top scripts/signoff_all.sh`` of bea7f2d ran the rest on the
same databases once the pending list had been set from the routed top's own
extraction (20eaf09). The release commit, 7a5f2c2, differs from that only in
records, documents and the reasons written in ``signoff/pending``.

===================  ========  ==========  =============================================
step                 status    minutes     at commit
===================  ========  ==========  =============================================
tile flow to GDS     0         88          d159034 (tile inputs unchanged to 776737e)
tile sign-off        0         52          776737e, beside the top's flow
tile release         0         51          776737e, beside the top's flow
top flow to GDS      0         159         776737e (clock tree script of f6be793)
top sign-off         0         91          20eaf09, beside the checks below
top release          running               20eaf09
sustained runs       0         26          20eaf09, power and IR of both levels
own checks           below                 20eaf09
===================  ========  ==========  =============================================

The status is the step's exit status. A sign-off run exits 0 for PASS and OPEN.


What changed since top-route-2
------------------------------

- Clock tree: every merge but ``g_merge[0]`` is clocked later as a whole, at
  both of its clock gates (``g_merge[5]`` 50 ps, the others 35 ps), so that the
  tile-to-group stage gains the delay, the merge's second stage keeps its
  slack and the paths out of its result registers (at least 142 ps in
  top-route-2) give it up. ``g_merge[0]`` was left on time because its result
  registers had 16.5 ps to the record FIFO SRAM. The delays are bounded by the
  skew limit: 70 ps on ``g_merge[5]`` gave 111.5 ps of skew at SS on a copy of
  top-route-2's placed top, 50 ps gave 90.6 ps.
- Clock tree: far register sinks of a leaf move to copies of its buffer in
  clusters of 30 um, not to one copy at their common centre, which had left a
  record staging register 92 um from its buffer (71.1 ps of clock slew at TT).
- Repair: hold margin 20 ps (10 before) and slew margin 35% (20% before).
- Flow constraints: the setup paths from ``scan_en`` and ``test_mode`` are
  false in the flow, since sign-off holds both by case analysis in every mode;
  the tiles' ``scan_en`` arcs had been the worst paths of every repair.
- Constraints: ``scan_out`` has a budget of 100 ps in func and mbist, where
  nothing samples it (380 ps before, missed by 23.5 ps at ``scan_out[12]``).
- Testbench: the virus case is two passes longer, so that the tiles are busy
  to the end of the measured window (99.5% of the match bits toggled a cycle
  in that window before, 100% now).


Figures
-------

The tile came out as in tile-route-2, with the same netlist: setup +9.87 ps at
SS, hold +4.56 ps at FF, IR drop 0.588% (VDD) and 0.497% (VSS) at the virus,
which now draws 26.59 mW (26.50 mW with the old case), and 10.99 mW and 0.267%
on the sustained workload.

The top, from the flow's reports (ps):

=====================  =========  ======  ========  ==============================================
stage                  WNS        TNS     hold      other
=====================  =========  ======  ========  ==============================================
placement, repaired    -33.0      -614    n/a       70.8% of the core at the end
clock tree, repaired   +10.0      0       +15.3     3,213 hold buffers, skew 75.4 ps at SS
                                                    (flow estimate, tiles by their views)
global route           -5.9       -26     n/a       overflow 0, 600,469 um, 139 hold buffers,
                                                    ``g_merge[0]`` group length worst
route ECO, final       -33.6      -410    +9.6      462 cells to LVT with no gain, no pin over
                                                    320 ps at SS, worst clock pin 30.2 ps at TT
=====================  =========  ======  ========  ==============================================

The hold margin of 20 ps took 3,213 hold buffers at the tree, against 1,181
with 10 ps in top-route-2, and the top's own cells went from 38,202 to 40,399
(32.1% LVT, no SLVT). Detailed route ran 88 minutes on twelve threads: 16,022
violations after the first pass, 3,132 and 2,484 after the next two, then
157, 52 and none. The flow took 159 minutes in all.

Sign-off
--------

``signoff run signoff/mf_tile.toml --record`` gave ``SIGNOFF PASS mf_tile``
(27 passed), and ``--release`` gave ``SIGNOFF PASS mf_tile`` (28 passed).

``signoff run signoff/enschede_mf.toml --record`` gave ``SIGNOFF OPEN
enschede_mf`` with 27 passed and two open, both on the pending list:

- slack: setup -33.6 ps at SS in func and mbist, 33 of 9,808 endpoints and
  -410.5 ps in all, from ``g_tile[1].u_tile/run_lead[20]`` through sixteen
  logic levels into ``g_merge[0]`` group registers. The tile's output arc is
  381.6 ps at SS into 13.7 fF. Every other mode and corner passes: hold
  +9.59 ps at FF (-1.1 ps in top-route-2), shift setup +773.4 ps, TT setup
  +173.3 ps. The merges clocked later (``g_merge[1]`` to ``g_merge[6]``),
  which missed by up to 49.1 ps in top-route-2, and the ``scan_out`` ports
  pass.
- lvs: the wells item counts the tiles' n-wells but not the tap cells inside
  them (1,056, the same as in top-route-1 and top-route-2); opens, shorts,
  ports and devices pass.

Passed, against top-route-2: clocks (clock slew 30.2 ps at TT against 71.1,
skew 92.4 ps over the top's own registers, port skew 25.0 ps against 47.2),
electrical (no pin over a limit, 8 in top-route-2), and as before lock, size,
placement, design, structure, crossings, equiv, grid, parasitics, corners,
bench, power (271.1 mW at the virus, 242.9 of it in the tiles and SRAMs),
coverage (100% of 871 lines and 406 branches), macros, exceptions,
constrained, sdc, rtl, ir (1.351% VSS and 1.307% VDD against 1.8%), gatesim,
routing (no marker), mutants (29 of 30 and 18 of 20), drc (no marker outside
the stock rules), levels (the tile's release run) and goals (die 93,545 um2
against 93,546).

The mutant survivors are the record FIFO SRAM's chip enable stuck at 1, which
is equivalent at the ports (README), and in the control draw the reset of the
first lane's bank select register stuck inactive (``u_window.g_lane[0]``,
seen from ``u_pass_control.hold_q``) and the record FIFO's bypass condition
``queue_count != QUEUE_DEPTH`` stuck at 0. Neither of the last two was examined
in this run.

The top's IR map at the virus puts the worst VDD drop on ``g_tile[3]``'s supply
pins (9.15 mV, 1.31%) and the worst VSS drop on ``g_tile[0]``'s (9.46 mV).


Own checks
----------

Run in release-1.0 and passing: ``xcheck``, ``latency`` (14 cycles against
14), ``virus-toggle`` (100% of the match bits and run counters in each of 895
cycles, the sustained run 11.87% and 12.44%), ``floorplan-check`` (9 targets),
``top-targets-check`` (11 targets), ``scan-shift`` (all 36 chains),
``wells-check`` (0 of 2,857 n-wells untapped), ``clock-tree-report`` (448.8 to
543.4 ps at SS over all 26,116 registers, skew 94.6 ps against 100; the tight
limits fail), ``ir-budget`` (2.37% VDD and 2.31% VSS against 3%), ``views``
and ``ir-maps``.

``flat-timing`` fails on the same merge as sign-off: func and mbist setup at
SS -19.0 ps (13 endpoints, -88.7 ps), shift setup +773.4 ps, hold at FF +4.7 ps
in every mode. The target stops at that failure, so its tight-SDC case did not
run in this run.

The clock tree puts its latest registers on the merges clocked later, and the
skew of 94.6 ps leaves 5.4 ps to the limit.

IR maps, scale in mV and in percent of the 0.7 V supply (each step is an eighth
of the level's share):

.. image:: release-1.0-ir-enschede_mf_VSS.png

The other maps are ``release-1.0-ir-enschede_mf_VDD.png``,
``release-1.0-ir-enschede_mf_sustained_*.png`` and
``release-1.0-ir-mf_tile_*.png``.

Open, and what would close it
-----------------------------

Setup on ``g_merge[0]`` is the one timing miss. Its group registers are the
only ones of a merge still clocked with the rest, because the paths from its
result registers into the record FIFO SRAM's write data had 16.5 ps in
top-route-2. Clocking only its edge gate (the group registers) about 35 ps later
would take that much from its second stage, which had 40.7 ps in top-route-2,
so the next run needs that change together with a shorter second stage, or
fewer logic levels between the tile's lead and the group registers. No ECO was
tried on the routed database.
