top-place-1: first placement of the top
=======================================

The top of commit 32e6fb7 was synthesized with the tiles as black boxes and
placed on the planned floorplan: die 429.30 x 214.65 um (2:1), tiles in two rows
of four with the north row mirrored about the x axis, a 60.48 um spine,
channels of 10.6 to 11.1 um, the window banks back to back under tile column 1
and the staging and record SRAMs at the west end. A global route of the placed
design followed (``scripts/top_global_route.tcl``).

.. image:: top-place-1.png

Cells are coloured by unit: red is the result path (run merge, best per block,
records), gold the window and bank select, green pass control. The tiles and
SRAMs are the hatched boxes.

============================  ==================================
figure                        value
============================  ==================================
top cells after placement     35,864 (2,676 buffers of the flow)
standard-cell density         21% of the free core
WNS / TNS at SS               -2,611 ps / -7,472 ns
worst path of the top alone   -195 ps (pass control into MBIST)
global route overflow         2,378 (M2 758, M4 617, M6 951)
============================  ==================================

The global route's summary line::

    Total          5087788       1083196           21.29%            13 /  3 / 2378

Almost all of WNS and TNS is the tile's timing view: it was written from the
tile's placement without a clock tree, so every arc carries a 4.76 ns clock
path and every path into or out of a tile reads about -2.6 ns. The tile's views
are written from its clock tree from now on.

The worst path of the top's own logic runs from ``u_pass_control`` through
about 15 levels of the idle condition in ``u_pass_control`` and ``u_input``
into the MBIST start logic. MBIST now registers the idle condition, which it
may, because ``in_tready`` stays low outside a stream while a request is
pending (commit 66469be).

Overflow is all horizontal. About half lies in the spine between x 160 and
180 um, the bank-select gap between the window banks and its mouths, and most
of the rest along tile column 1. The nets that cross the bank centres number
1,061 (bank 0), 1,184 (bank 1) and 1,584 at the centre of the gap, against about
1,060 usable tracks. The broadcast, ``run_exit``/``run_lead`` and ``blk_data``
are the main crossers. With the north row mirrored about the x axis, the exit
and lead vectors of T5 and T6 meet across the banks, so the north row is placed
R180 next, with lead pins at the west end and exit pins at the east end of the
tile's spine edge, which takes those vectors off the banks.

Not run: clock tree, routing, hold.
