Runs
====

Each row is one run that decided something. Slack is at SS for setup and FF for
hold, in ps, from the flow's own reports unless the record says otherwise. Area
is the standard-cell area reported by the placer.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-t12
     - mf_tile
     - 66469be, T=12
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - synth-count-1.rst
   * - tile-place-1
     - mf_tile
     - 32e6fb7
     - detailed placement
     - 0
     - 0
     - -3.6 (SS, ideal clock)
     - not run
     - not run
     - 3,255 (synthesis)
     - tile-place-1.rst
   * - top-place-1
     - enschede_mf
     - 32e6fb7
     - global route after placement
     - -2,611
     - -7,471,586
     - not run
     - 2,378
     - not run
     - 64,936 (cells and macros)
     - top-place-1.rst
   * - ir-estimate-1
     - both
     - 32e6fb7 (tile), 66469be (top)
     - static IR estimate on placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ir-estimate-1.rst
   * - top-place-2
     - enschede_mf
     - 0de9ce2
     - global route after placement
     - -118 (top registers 175 ps late)
     - -16,133
     - not run
     - 0
     - not run
     - 64,787 (cells and macros)
     - top-place-2.rst
   * - tile-route-1
     - mf_tile
     - 32e6fb7
     - GDS and sign-off
     - -5.3 (sign-off)
     - -8.7 (sign-off)
     - +3.9 (sign-off, FF)
     - 0
     - 0 (router)
     - 3,697 (cells)
     - tile-route-1.rst
   * - top-place-3
     - enschede_mf
     - 4ba5d3b
     - global route after placement
     - -111.8 (top registers 175 ps late)
     - -11,753
     - not run
     - 0
     - not run
     - 64,824 (cells and macros)
     - top-place-3.rst
   * - top-place-3 repair
     - enschede_mf
     - 4ba5d3b
     - setup repair on the placement
     - -0.3 (top registers 175 ps late)
     - -0.3
     - not run
     - not run
     - not run
     - 64,830 (cells and macros)
     - top-place-3.rst
   * - tile-route-2
     - mf_tile
     - 72463bd
     - GDS, route ECO and sign-off
     - +9.87 (sign-off)
     - 0 (sign-off)
     - +4.6 (sign-off, FF)
     - 0
     - 0 (router and sign-off drc)
     - 3,728 (cells)
     - tile-route-2.rst
   * - top-route-1
     - enschede_mf
     - 72463bd
     - GDS, route ECO and sign-off
     - -18.6 (sign-off)
     - -215 (sign-off)
     - -4.2 (sign-off, FF)
     - 0
     - 1 (router)
     - 64,922 (cells and macros)
     - top-route-1.rst
   * - top-route-2
     - enschede_mf
     - fc466ec
     - GDS, route ECO and sign-off
     - -49.1 (sign-off)
     - -483 (sign-off)
     - -1.1 (sign-off, FF)
     - 0
     - 0 (router)
     - 65,031 (cells and macros)
     - top-route-2.rst
   * - release-1.0
     - mf_tile
     - 776737e
     - rebuilt from an empty build, sign-off and release run
     - +9.87 (sign-off)
     - 0 (sign-off)
     - +4.56 (sign-off, FF)
     - 0
     - 0 (router)
     - 3,727.6 (cells)
     - release-1.0.rst
   * - release-1.0
     - enschede_mf
     - 776737e
     - rebuilt from an empty build, sign-off and release run
     - -33.6 (sign-off)
     - -411 (sign-off)
     - +9.59 (sign-off, FF)
     - 0
     - 0 (router)
     - 65,221 (cells and macros)
     - release-1.0.rst
   * - release-1.1
     - mf_tile
     - a21276f
     - rebuilt from an empty build in one run, sign-off and release run
     - +8.90 (sign-off)
     - 0 (sign-off)
     - +4.56 (sign-off, FF)
     - 0
     - 0 (router)
     - 3,727.6 (cells)
     - release-1.1.rst
   * - release-1.1
     - enschede_mf
     - a21276f
     - rebuilt from an empty build in one run, sign-off and release run
     - +8.03 (sign-off)
     - 0 (sign-off)
     - +8.22 (sign-off, FF)
     - 0
     - 0 (router)
     - 65,205 (cells and macros)
     - release-1.1.rst
   * - targets-release11
     - enschede_mf
     - e92a66c, on the routed top of release-1.1
     - top-targets-check and its damaged copy
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release-1.1.rst
   * - release-1.1b
     - mf_tile
     - 3a1bc55
     - rebuilt from an empty build in one run, sign-off and release run
     - +8.90 (sign-off)
     - 0 (sign-off)
     - +4.56 (sign-off, FF)
     - 0
     - 0 (router)
     - 3,727.6 (cells)
     - release-1.1b.rst
   * - release-1.1b
     - enschede_mf
     - 3a1bc55
     - rebuilt from an empty build in one run, sign-off and release run, every own check passed
     - +8.03 (sign-off)
     - 0 (sign-off)
     - +8.22 (sign-off, FF)
     - 0
     - 0 (router)
     - 65,205 (cells and macros)
     - release-1.1b.rst
   * - tile-trial-1.2
     - mf_tile
     - 9c7209b with the flow changes later committed as 5072211 to cb7c189
     - clock tree
     - +11.77
     - 0
     - +6.07
     - not run
     - not run
     - not read
     - trials-1.2.rst
   * - top-trial-1.2
     - enschede_mf
     - as tile-trial-1.2, with 5e43c6d and BUFx4f top leaves
     - clock tree
     - +10.08
     - 0
     - +5.94
     - not run
     - not run
     - not read
     - trials-1.2.rst
   * - tile-trial-1.2b
     - mf_tile
     - 9c7209b with the changes later committed as 5072211 to 5e43c6d
     - routed, views
     - +9.00
     - 0
     - +2.75
     - 0
     - 0 (router)
     - not read
     - trials-1.2.rst
   * - tile-trial-1.2c
     - mf_tile
     - 5a57634
     - routed, views, sign-off timing and electrical
     - +8.42 (sign-off)
     - 0 (sign-off)
     - +2.38 (sign-off)
     - 0
     - 0 (router)
     - not read
     - trials-1.2.rst
   * - top-trial-1.2a
     - enschede_mf
     - 5e43c6d, views of tile-trial-1.2b
     - clock tree
     - +10.01
     - 0
     - +5.90
     - not run
     - not run
     - not read
     - trials-1.2.rst
   * - top-trial-1.2b
     - enschede_mf
     - 5e43c6d with the broadcast taps of ccbe5fb, views of tile-trial-1.2b
     - global route, stopped in the repair after it
     - +10.15 (tree)
     - 0 (tree)
     - +5.98 (tree)
     - 0 after 17 extra iterations
     - not run
     - not read
     - trials-1.2.rst
   * - top-trial-1.2c
     - enschede_mf
     - c08d178, views of tile-trial-1.2c
     - global route
     - +10.00
     - 0
     - +6.02
     - 0 after 6 extra iterations
     - not run
     - not read
     - trials-1.2.rst
   * - release-1.2a
     - mf_tile
     - c08d178
     - rebuilt from an empty build in one run, sign-off and release run
     - +9.40 (sign-off)
     - 0 (sign-off)
     - +1.00 (sign-off, SS)
     - 0
     - 0 (router)
     - 3,653.5 (cells)
     - release-1.2a.rst
   * - release-1.2a
     - enschede_mf
     - c08d178
     - routed, sign-off failed; run stopped
     - -21.8 (sign-off)
     - -4,284 (sign-off)
     - -15.2 (sign-off, FF)
     - 0
     - 0 (router)
     - not read
     - release-1.2a.rst
   * - release-1.2b
     - mf_tile
     - cb9c8b9
     - rebuilt from an empty build in one run, sign-off and release run
     - +9.40 (sign-off)
     - 0 (sign-off)
     - +1.00 (sign-off, SS)
     - 0
     - 0 (router)
     - 3,653.5 (cells)
     - release-1.2b.rst
   * - release-1.2b
     - enschede_mf
     - cb9c8b9
     - routed, sign-off failed on hold and slew
     - +8.19 (sign-off)
     - 0 (sign-off)
     - -8.9 (sign-off, FF)
     - 0
     - 0 (router)
     - not read
     - release-1.2b.rst
   * - tile-trial-1.2d
     - mf_tile
     - a242884
     - routed, views, sign-off slack and electrical
     - +9.4 (sign-off)
     - 0 (sign-off)
     - +1.00 (sign-off)
     - 0
     - 0 (router)
     - not read
     - trials-1.2.rst
   * - top-trial-1.2d
     - enschede_mf
     - b0b3fa5, views of the placed tile-trial-1.2d
     - placement
     - not read
     - not read
     - not run
     - not run
     - not run
     - not read
     - trials-1.2.rst
   * - top-trial-1.2e
     - enschede_mf
     - b0b3fa5, views of tile-trial-1.2d
     - detailed route, stopped
     - +10.07 (tree)
     - 0 (tree)
     - +5.95 (tree)
     - not read
     - not read
     - not read
     - trials-1.2.rst
   * - top-trial-1.2f
     - enschede_mf
     - top-trial-1.2e's placement, every gate beyond 30 um moved
     - clock tree
     - +10.09
     - 0
     - -33.66
     - not run
     - not run
     - not read
     - trials-1.2.rst
   * - top-trial-1.2g
     - enschede_mf
     - 1c20ced
     - clock tree
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - trials-1.2.rst
   * - top-trial-1.2h
     - enschede_mf
     - 6804e95 on top-trial-1.2g's placement
     - clock tree
     - +10.12
     - 0
     - +6.00
     - not run
     - not run
     - not read
     - trials-1.2.rst
   * - release-1.2c
     - mf_tile
     - d1374ba
     - rebuilt from an empty build in one run, sign-off and release run
     - +9.40 (sign-off)
     - 0 (sign-off)
     - +1.00 (sign-off)
     - 0
     - 0 (router)
     - 3,653.5 (cells)
     - release-1.2c.rst
   * - release-1.2c
     - enschede_mf
     - d1374ba, finish stage again at c8d2d6d
     - routed; sign-off: hold passes, 1 clock slew pin over
     - +8.05 (flow, route ECO)
     - not read
     - passes (sign-off, every mode)
     - 0
     - 0 (router)
     - not read
     - release-1.2c.rst
   * - top-trial-1.2i-e
     - enschede_mf
     - bdf5f39 on release-1.2c's placement
     - clock tree
     - +10.04
     - 0
     - +6.02
     - not run
     - not run
     - not read
     - trials-1.2.rst
   * - release-1.2d
     - mf_tile
     - bdf5f39
     - rebuilt from an empty build in one run, SIGNOFF PASS (27, 28 with --release)
     - +9.40 (sign-off)
     - 0 (sign-off)
     - +1.00 (sign-off)
     - 0
     - 0 (router)
     - 3,653.5 (cells)
     - release-1.2d.rst
   * - release-1.2d
     - enschede_mf
     - bdf5f39
     - rebuilt from an empty build in one run, SIGNOFF PASS (29 with --record, 30 with --release)
     - +8.10 (sign-off)
     - 0 (sign-off)
     - +0.59 (sign-off)
     - 0
     - 0 (router)
     - 4,731.9 (cells)
     - release-1.2d.rst
   * - top-trial-1.3a
     - enschede_mf
     - 8a9cbaa with the boundary budget and the first tap spread, views of release-1.2d
     - global route
     - +9.43
     - 0
     - not read
     - 0
     - not run
     - not read
     - trials-1.3.rst
   * - tile-trial-1.3b
     - mf_tile
     - 2c4c78c, tile flow as in 856b801 (spare groups)
     - routed, views, SIGNOFF PASS (28)
     - +11.24 (sign-off)
     - 0 (sign-off)
     - +5.16 (sign-off)
     - 0
     - 0 (router)
     - 3,667.1 (cells)
     - trials-1.3.rst
   * - top-trial-1.3c
     - enschede_mf
     - 2c4c78c, top flow as in 856b801 with 38 spare groups, views of tile-trial-1.3b
     - routed; final report stopped (SEQ view copy read while written)
     - +5.67 (extracted, before the route ECO)
     - not read
     - -5.75 (func, one corner, with the budget)
     - 0
     - not read
     - not read
     - trials-1.3.rst
   * - release-1.3a
     - both
     - f8a5b1b (bench 8749395), tile as tile-trial-1.3b
     - routed, views, SIGNOFF PASS (tile 27/28, top 29/30), every own check passed
     - +18.28 (sign-off, top); +11.24 (tile)
     - 0 (sign-off)
     - +6.97 (sign-off, top); +6.99 (tile, func)
     - 0
     - 0 (router)
     - 4,886.0 (cells, top)
     - release-1.3a.rst
   * - release-1.3b
     - both
     - 75f1468
     - routed, views, SIGNOFF PASS (tile 27/28, top 29/30), every own check passed
     - +17.08 (sign-off, top); +11.24 (tile)
     - 0 (sign-off)
     - +6.79 (sign-off, top); +6.99 (tile, func)
     - 0
     - 0 (router)
     - 4,891.1 (cells, top)
     - release-1.3b.rst
   * - mbist-fault
     - enschede_mf
     - 1f9eb58
     - RTL simulation (Icarus), MBIST with stuck SRAM bits, in CI
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mbist-fault.rst
