Enschede-MF integration
=======================

Enschede-MF is delivered as one hard block, ``enschede_mf``, with an outline of
433.62 x 216.81 um. It contains eight placed copies of the hardened tile ``mf_tile``
and four SRAMs. All signal pins are on the west edge, and ``clk`` and
``s_axil_aclk`` enter at the southwest corner. Supply comes from bumps over
the whole outline. Port functions and the register map are given in the
interface, and record and stream rules in the specification.

Ports and budgets
-----------------

A budget counts from the mean arrival of the port's clock at the block's
port registers, which is the convention used at sign-off. An input budget is
the time after that edge by which the neighbour must settle the port. An output
budget is the time that the neighbour keeps for the wire from the port and its
own logic and setup, so the block settles the port by the period less that
budget. All minimum budgets are 0 ps, and no port may change before the edge
on either side.

.. list-table::
   :header-rows: 1
   :widths: 46 14 12 14 14

   * - ports
     - clock
     - period
     - input
     - output
   * - ``in_tdata``, ``in_tkeep``, ``in_tlast``, ``in_tvalid`` in,
       ``in_tready`` out
     - ``clk``
     - 943 ps
     - 380 ps
     - 380 ps
   * - ``rec_tready`` in, ``rec_tdata``, ``rec_tlast``, ``rec_tvalid`` out
     - ``clk``
     - 943 ps
     - 425 ps
     - 425 ps
   * - ``s_axil_*``
     - lite_clk
     - 1886 ps
     - 940 ps
     - 940 ps
   * - ``tms``, ``tdi`` in, ``tdo``, ``tdo_en`` out
     - ``tck``
     - 20 ns
     - 8 ns
     - 8 ns
   * - every port in scan shift
     - ``clk``, lite_clk
     - 5 ns
     - 2 ns
     - 2 ns

Seen from the neighbour, the input stream gets 380 ps from its own clock edge
to settle ``in_tdata`` at the block's pins, and ``in_tready`` is settled at
943 - 380 = 563 ps, leaving it 380 ps to its register. On the record stream
``rec_tdata`` is settled at 518 ps and ``rec_tready`` must arrive within
425 ps. These figures hold only if the neighbour's registers see the same
mean clock edge as the block's port registers, which is the reference that the
chip's clock tree must give. The block's own 30 ps setup uncertainty is
already inside its side of each budget.

Inputs are timed as driven by ``BUFx2_ASAP7_75t_R`` and outputs as loaded by
5 fF. A long route to a neighbour therefore needs a buffer near the pin.
The scan ports keep the input stream's budget in functional mode, where they
are idle. A change on ``scan_in`` there is given a second core cycle into the
``clk`` chains, because ``scan_en`` low keeps every scan flop on its data
input, so the tester and the chip's scan router may change ``scan_in`` at any
time outside shift.

Clocks
------

``clk`` comes from the chip's clock spine to the pin at the southwest corner.
Inside the block a trunk runs up the west channel and along the central spine
to the tiles and the top's registers. The insertion delay from the pin to the
registers is planned at about 550 ps and is at most 595 ps, and the Liberty
view of the block carries it as the latency of the ``clk`` pin. The chip's tree
must reach the ``clk`` pin that much earlier than the neighbours' registers, so
that the neighbours and the block's port registers share one mean edge.

``s_axil_aclk`` carries ``lite_clk``, which is ``clk`` divided by 2. Its rising
edges must fall on rising edges of ``clk`` at the block's pins, because paths
between the two clocks are timed inside the block with no offset and the
block pads its ``lite_clk`` tree to the mean arrival of ``clk``. Any phase
error between the two pins adds directly to those paths. ``tck`` is
asynchronous to both and runs at 20 ns.

In scan shift the tester drives ``clk`` and ``s_axil_aclk`` at 200 MHz.

Resets
------

All three resets are asynchronous inputs, active low. ``rst_n`` and
``s_axil_aresetn`` are sampled by three-flop synchronizers made of plain flops,
so their clocks must run while they are asserted.

==================  ================  ==============================================
reset               clock             requirement
==================  ================  ==============================================
``rst_n``           ``clk``           low across at least two rising edges of
                                      ``clk``
``s_axil_aresetn``  ``s_axil_aclk``   low across at least two rising edges of
                                      ``s_axil_aclk``
``trst_n``          none              asynchronous, resets the TAP only
==================  ================  ==============================================

At power-up all three are asserted with both clocks running and may be
released in any order. After a release the logic leaves reset on the third or
fourth rising edge of its clock, and the ports of that domain open in the same
cycle. A transfer may be offered in that cycle. Configuration that differs from
the reset values must be written through AXI4-Lite before the first stream,
because a pass samples the registers when it starts. Each reset may also be
asserted alone at any time, with the effects given in the specification's
Resets section.

Scan
----

The block has 36 scan chains, four in each tile and four in the top. Each chain
holds flops of one clock domain, and no chain has a lockup latch. The TAP's
flops are not scanned. Shift mode is ``test_mode`` = 1 and ``scan_en`` = 1,
and ``test_mode`` opens every clock gate.

=======================================  ======================================
ports                                    chain
=======================================  ======================================
``scan_in[4t+k]``, ``scan_out[4t+k]``    chain k of tile t (``g_tile[t].u_tile``),
                                         t = 0 to 7, k = 0 to 3
``scan_in[35:32]``, ``scan_out[35:32]``  chains 0 to 3 of the top
=======================================  ======================================

``test_mode`` and ``scan_en`` must be held at 0 in functional use.

JTAG
----

The block has its own IEEE 1149.1 TAP with a 4-bit instruction register. Its
``tdi`` and ``tdo`` can be chained with the other TAPs of the chip. ``tdo`` changes on
the falling edge of ``tck``, and ``tdo_en`` is high in Shift-IR and Shift-DR.

=======  ==================  ==========  ======================================
bits     field               value       note
=======  ==================  ==========  ======================================
31:28    version             0
27:12    part number         0x4D46
11:1     manufacturer        0           set by integration
0        fixed               1
=======  ==================  ==========  ======================================

The IDCODE is ``0x04D46001`` as delivered. The manufacturer field is the
``IDCODE_VALUE`` constant of package ``mf_pkg``. Setting it means rebuilding
the top level.

Power and layers
----------------

Bumps sit at 50 um pitch over the whole outline, alternating VDD and VSS. The
block's IR analysis places them on a grid of 8 x 4 bumps at x = 41.81 + 50i and
y = 33.41 + 50j um from the block's origin, so the chip's bump grid must land on
those points. Each bump feeds the M9 power straps under it. The power-virus
load is estimated at about 220 mW, roughly 20 mA for each VDD bump.

The block routes signals on M1 to M7 (the tiles on M1 to M6) and uses M8 and
M9 for power only. It obstructs all layers over its outline, and no chip
signal may cross it. The block's IR budget is 2.4% of the supply on the virus, split
as 0.6% in a tile and 1.8% in the top. The chip's drop up to the bumps is not
part of it.

Hand-off views
--------------

``make views`` builds the hand-off views under ``build/`` from the routed
databases, and ``make signoff`` rebuilds every level from a clean checkout to
GDS and runs sign-off.

===============  =========================  =============================================
view             levels                     content
===============  =========================  =============================================
GDS              ``mf_tile``,               full layout, the top with the tiles merged
                 ``enschede_mf``
LEF              ``enschede_mf``            outline, pins on the west edge, obstructions
                                            on M1 to M9, power pins on M9
Liberty          ``enschede_mf``            timing model with the ``clk`` pin latency
Verilog netlist  ``mf_tile``,               gate-level, scan stitched
                 ``enschede_mf``
SPEF             ``mf_tile``,               extracted parasitics
                 ``enschede_mf``
SDC              ``enschede_mf``            one file each for ``func``, ``shift`` and
                                            ``mbist``, with the port budgets above
===============  =========================  =============================================

The SRAM Liberty views are typical only and carry a 10% derate. Timing of
paths through the SRAMs in the block's Liberty view is therefore an estimate.
