ir-estimate-1: first static IR-drop estimate on the placed tile and top
=======================================================================

The tile's clock-tree database (``4_cts.odb`` of the tile flow, written after
the tree and its repair) and the top's placed database of variant ``r4``
(``3_place.odb``, the floorplan with the north row at R180 and no global-route
overflow) were copied to ``build/ir/`` and analyzed with
``scripts/ir_estimate.tcl``::

    make ir-estimate IR_TOP_VARIANT=r4

Both levels fail their share of the budget at the power that this estimate
finds. The power is about 2.3 times the virus figure of 220 mW in the
implementation plan (Power grid and IR drop), and the drops scale with it.

Settings
--------

Power and drop are taken at the typical corner and 0.70 V, which is the corner
that sign-off uses for power and ir. The budget percentages are therefore
counted against 0.70 V: 0.6% is 4.2 mV, 1.8% is 12.6 mV and 2.4% is 16.8 mV.

=========================  ====================================================
item                       setting
=========================  ====================================================
Liberty                    TT views of RVT, LVT and SLVT, the fakeram views and
                           the tile's typical view
clock                      ``clk`` at 943 ps, ``lite_clk`` declared at 1,886 ps
parasitics                 ``estimate_parasitics -placement`` with the
                           platform's layer RC
M8 and M9 resistance       0.01 a layer, as sign-off takes it
activity                   ``set_power_activity -global -activity 1.0``
tile sources               the tile's own M6 pins, 14 full-width straps a rail
top sources                every point of ``flow/enschede_mf/bumps.toml`` as
                           a 0.48 um source on its M9 strap (636 VDD, 642 VSS,
                           each checked to lie on a strap of its net)
tiles at the top           ``set_pdnsim_inst_power`` of 53.7 mW on each
SRAMs at the top           Liberty power plus 6 mW a window bank and 3 mW for
                           the staging and record SRAMs
=========================  ====================================================

The activity was set by command and not read from the bench. The netlists are
flat, so the RTL names of a virus VCD do not map onto them. An activity of 1.0
gives every net that is not a clock one transition a cycle, which is what the
virus does to the match bits and run values. Setting only the registers and the
inputs to 1.0 and letting the tool propagate through the logic gave a tile power
of 48.7 mW against 53.7 mW.

Power
-----

======================================  ========
item                                    mW
======================================  ========
tile, ``report_power``                  53.7
  sequential                            23.7
  combinational                         26.5
  clock tree                            3.5
tile, as counted by the grid analysis   49.5
top's own cells, ``report_power``       56.6
SRAMs, Liberty                          12.8
SRAM adders                             18.0
eight tiles                             429.6
top, as counted by the grid analysis    499
======================================  ========

The grid analysis counts about 8% less than ``report_power`` at the tile,
probably because power on nets that the ports drive belongs to no cell. The tile
draws 8.1 W/mm2 over its core, against the 2.6 W/mm2 that the plan assumes for
the whole die.

Drop
----

The tool's lines for the worst rail at each level::

    tile, VSS                              top, VSS
    Total power      : 4.95e-02 W          Total power      : 4.99e-01 W
    Worstcase voltage: 1.01e-02 V          Worstcase voltage: 2.75e-02 V
    Average IR drop  : 2.81e-03 V          Average IR drop  : 6.27e-03 V
    Worstcase IR drop: 1.01e-02 V          Worstcase IR drop: 2.75e-02 V
    Percentage drop  : 1.45 %              Percentage drop  : 3.93 %

=====  ====  ==========  =====  ======  ==========================================
level  rail  worst (mV)  worst  budget  worst place
=====  ====  ==========  =====  ======  ==========================================
tile   VDD   9.58        1.37%  0.6%    (50.4, 69.9) um, top edge of the tile
tile   VSS   10.14       1.45%  0.6%    (50.3, 69.7) um, same place
top    VDD   26.67       3.81%  1.8%    pins of ``u_tile7`` (north-west)
top    VSS   27.53       3.93%  1.8%    pins of ``u_tile0`` (south-west)
sum    VSS   37.7        5.38%  2.4%
=====  ====  ==========  =====  ======  ==========================================

At 1.25 times the virus, the sum is 6.7% against the limit of 3%.

Inside the tile, the average drop is 2.8 mV and the hot band runs along the
edge that faces the spine, where the input registers of the broadcast
(``chunk_data_q``) are placed. The drop there is local. The M6 pins feed the
full width, and the loss is in the M1 and M2 rails and the M5 straps at
8.64 um.

At the top, the worst points are the pins of the tiles in the west column and
of T2 and T5. The SRAMs see 12.6 to 17.1 mV, and the worst cell of the top's
own logic 14.1 mV (VDD, in the bank select between the window banks) and 14.5
mV (VSS, at the reset synchronizer on the west edge). The plan expected the peak
over T1 and T6.

Mesh
----

A second VDD run took every M9 node as a source, which stands for an ideal M9.
The drop fell to 10.9 mV (1.55%) at the pins of T2 and T5 and 2.9 mV at T3 and
T4, with an average of 0.6 mV. Of the 26.7 mV at T7, about 16 mV is therefore
the spread from the bumps through M9 and M8, and the rest is the way down from
M8 through the M7 straps into the tiles' M6 pins. That part alone uses most of
the top's 1.8%.

The M8 and M9 mesh at 40% a rail does not hold 1.8% at this power (3.8% and
3.9%). Scaled to the plan's 220 mW, the same grid would read 1.7% on both
rails, so the mesh is sized for the plan's figure and not for this estimate.

A tile with its M5 straps at 4.32 um instead of 8.64 um was also tried, by
rebuilding the tile's grid on a copy of the database with the same commands.
It read 0.52% on both rails, against 1.15% and 1.18% for the unchanged grid
rebuilt the same way, at the 43.7 mW that the rebuilt session counted. Scaled to
49.5 mW, that is about 0.6%.

Maps
----

Each map shows the worst drop of the cell supply pins in each bin (1 um in the
tile, 2 um at the top) in eight colour steps from blue to red. The magenta box
marks the worst point. A macro has one supply point in the voltage file, so
its whole outline takes that colour.

.. image:: ir-estimate-1-tile-vdd.png
.. image:: ir-estimate-1-tile-vss.png

Tile, VDD and VSS, in steps of 1.25 mV (0.6% is 4.2 mV).

.. image:: ir-estimate-1-top-vdd.png
.. image:: ir-estimate-1-top-vss.png

Top, VDD and VSS, in steps of 3.75 mV (1.8% is 12.6 mV).

What is estimated
-----------------

Every figure is an estimate. The activity of 1.0 on every net bounds the
virus from above, while sign-off takes the power of the bench's virus run on
the routed netlist. Wire loads come from placement, and the top has no clock
tree yet. A tile enters the top as one current spread over its pins, and the
two levels' worst points are added as if they coincided. Current density
(``-enable_em``) was not checked, and neither the routed tile nor a flat
analysis of both levels was run.
