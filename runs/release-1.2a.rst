release-1.2a: first full run of release 1.2, top failed sign-off
=================================================================

``make signoff`` ran in a fresh clone of commit c08d178 with an empty build
folder. The tile was signed off, and the top failed sign-off on setup, hold
and one slew limit. The run was stopped once the top's first sign-off run
had reported, and its build folder was not kept.

Two earlier starts, at commits 9d7158c and c2e4966, were stopped during the
tile's flow: the first for the chunk data's hold budget (commit c2e4966), the
second when a trial showed the broadcast taps crowding the window banks' gap
(commit c08d178, ``trials-1.2.rst``). Neither reached a result.

===================  ========  ========
step                 status    minutes
===================  ========  ========
tile flow to GDS     0         33
tile sign-off        0         21
tile release         0         22
top flow to GDS      0         59
xcheck               0         0.5
latency              0         3
virus-toggle         0         5
floorplan-check      0         0.2
top-targets-check    0         0.5
top sign-off         failed    (stopped after 11 minutes of checks)
===================  ========  ========

Tile
----

``SIGNOFF PASS mf_tile`` with 27 items, and 28 with ``--release``. Setup at
SS +9.4 ps, hold +1.0 ps (an input path from ``blk_data[13]`` at SS; +4.3 ps
at FF), power at the virus 25.351 mW against 26.587 mW in release 1.1, and
10.06 mW on the sustained workload against 10.99 mW. The tile holds 51 hold
buffers (25 HB4xp67 and 26 BUFx2), 24 of them on ``blk_data`` inputs, against
802 in release 1.1, and 261 BUFx4f leaves under 75 BUFx12. Its cell area is
3,653.5 um2 against 3,727.6 um2.

Top
---

The flow met its own targets: 1,612 broadcast taps after 2,360 synthesis
buffers were removed, 6 extra global-route iterations and no overflow, no
detailed-route violation, insertion 477.0 to 542.5 ps at SS after the tree
(skew 65.5 ps), and 1,167 hold buffers (1,024 after the tree, 143 at global
route). The route ECO took setup from -9.09 to +8.24 ps. Sign-off failed:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 381 s
           fail slew/func/SS: 1 pins over; worst bcast_tap_324_212758/A 0.3203 ns (at most 0.32)
   FAIL  slack        58 of 63 items passed, 386 s
           fail setup/func/SS: -0.021759 ns (at least 0), g_tile[4].u_tile/run_lead[30] to u_result/g_merge[3].u_merge/group_column[2]$_DFF_P_/D; 448 of 9808 endpoints miss, by 4.284 ns in all
           fail hold/func/FF: -0.015155 ns (at least 0), scan_in[29] to g_tile[7].u_tile/scan_in[1]; 5 of 9796 endpoints miss, by 0.05254 ns in all

Setup. The flow's report of the same path gave every cell and wire delay
that sign-off gave, and +8.24 ps of slack, but no clock uncertainty. The flow
SDC gives the clock pins of its hold classes their own hold uncertainty, and
in OpenSTA a pin's uncertainty replaces the clock's for setup as well, so
those pins (the merges among them) were repaired without the 30 ps of setup
uncertainty. The trials after the tree in ``trials-1.2.rst`` carry the same
error in their setup figures. Commit cb9c8b9 sets the setup uncertainty on
those pins again.

Hold. The five misses are the tiles' scan inputs, driven from the top's
``scan_in`` ports through one port buffer each. At global route the flow had
repaired them to its margin (+6.0 ps), and the routed top read -14.7 ps in
the flow and -15.2 ps at sign-off. Release 1.1 repaired every endpoint with
20 ps of margin, which covered this drop. Commit cb9c8b9 gives the tiles'
clock pins 24 ps more hold uncertainty in the flow SDC.

Slew. The root tap of one chunk bit, a BUFx6f in column 1, drove the
taps of columns 0 and 2 and two tile pins over 327.6 um of routed wire, and
the input of the column-2 tap saw 320.3 ps against the limit of 320 ps.
Commit cb9c8b9 makes a tap with a child on either side a BUFx12f.

The broadcast trees of the routed top held 1,492 buffers on the 259 chunk
bits and 584 on the 144 block bits (``make broadcast-report``), with 179,301
um and 105,208 um of routed wire against rectilinear spanning trees of
161,928 um and 103,274 um (1.11 and 1.02).

What was not run
----------------

The top's release run, the sustained top, the flat checks, ``scan-shift``,
``wells-check``, ``views``, ``ir-maps``, ``power-breakdown`` and
``broadcast-report`` were stopped or not reached, so the top's power at the
virus was not read in this run.
