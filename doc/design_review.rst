Enschede-MF design review
=========================

Before design work began, the plan was checked against the statement of work by
working concrete cases through it. Each finding below was shown with a failing
case, and the plan was changed as stated before any RTL was written. Findings
DR-1 to DR-11 come from the first review, and R2-1 to R2-5 from a second
reading of the corrected plan. F-1 to F-4 are design faults that sign-off found
in the first routed top (run top-route-1), after the RTL freeze, and F-5 and F-6
faults of the layout found in release 1.0. C-1 to C-5 are causes of the hold
and buffer cost of release 1.1, read from its databases and sign-off's power
report, F-7 a fault that a trial of release 1.2 found, F-8 to F-11 faults
that run release-1.2b found, and F-12 one that run release-1.2c found. E-1 to
E-6 come from a review of the release 1.3 design (plan, ECO readiness)
against the statement of work and the design as built at release 1.2. Run
release-1.3a covers E-1 and E-4 to E-6. E-2 and E-3 stay open until an ECO
runs on a routed base.

Bench runs are runs of the top-level testbench selected with ``+test=NAME``.
Flow runs are named by the stage that they reach. A flow run that has not been
made yet is named as the run that will cover the finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - T=16 with window and input all zero. A rule that starts a run only at
       its first matching cell makes block 1 report (32, d=4112, offset 0),
       a distance outside the window, while the tiles give (32, d=48, 0).
     - high
     - A match of block b may start at any row of block b. The longest one
       begins where the previous cell on its diagonal is a mismatch or lies
       in the previous block, which the tiles compute.
     - patterns (zero page, repeated byte), random
   * - DR-2
     - With the first record at cycle 11, records of blocks 1 to 7 leave at
       cycles 12 to 18, and block 7 misses the 14-cycle bound by four.
     - high
     - The bound is counted to the eighth record. The pipeline was re-cut so
       that the bank output feeds the tile input registers, and the merge runs
       beside the tile max tree. Block 7's record now leaves at cycle 14
       (R2-1).
     - latency assertion in ``mf_result``, workload
   * - DR-3
     - ASAP7 scan flops at SS take about 135 ps of clock to output plus
       setup, not 60 ps. The merge as first planned needs about 1,150 ps in
       one cycle.
     - high
     - Budgets restated as about 740 ps within a level and 620 ps across
       the tile/top boundary. The merge is split into two stages and the max
       tree keeps two.
     - tile placement, top placement (timing at SS)
   * - DR-4
     - ``rec_tready`` held low with 248 FIFO entries in use when pass p+1
       starts while the eight records of pass p are still in flight. Both
       passes' records arrive and eight have no entry.
     - high
     - Passes and markers are admitted against the FIFO entries in use plus
       the records in flight (specification, Pass schedule and window).
     - backpressure
   * - DR-5
     - Stream A with ``MIN_LEN`` 3 and stream B with 6, written between them
       and sent back to back. A 4-byte match in A's last pass is reported as
       length 0.
     - medium
     - Every pass carries a tag with the configuration sampled at its start
       and its end-of-stream flag, applied at the record stage.
     - streams, lite
   * - DR-6
     - Sixteen full beats end a pass without ``in_tlast``, then a beat with
       ``in_tkeep`` 0 and ``in_tlast`` 1. No record carries ``rec_tlast``.
     - medium
     - One marker record carries the end bit and ``rec_tlast``.
     - streams
   * - DR-7
     - ``in_tvalid`` and ``in_tready`` high at edge k, ``rst_n`` falls 200 ps
       later, the logic is reset at edge k+1 with ``in_tready`` still high.
       The source retires a beat that is discarded. The AXI4-Lite ready
       outputs behave the same way.
     - medium
     - Resets are synchronized with synchronous assertion, and the ports of
       the domain close one edge before its logic enters reset (now from the
       second flop of three, R2-3).
     - resets
   * - DR-8
     - Input rows 0 to 47 equal window bytes 1000 to 1047. The 48-byte match
       is reported as 32 for block 0, because a match is cut at the end of the
       next block, and the 9-bit carry add becomes 6 bits.
     - medium
     - None. A run that may cross every block edge needs the top to track the
       start block of every open run and reduce 7 x 32 candidates by start
       block each cycle, well beyond the cell budget and the 14-cycle bound.
       The carry keeps its structure and one-cycle timing at the width that
       the 2T limit needs, and each block reports its own longest match.
     - patterns (48-byte match) against the model
   * - DR-9
     - The run merge holds 2,240 registered exit and lead bits, 224 adders
       and 224 compare-selects, about 9,500 cells against the 4,000 planned,
       which puts the top's own logic near 19,500 cells.
     - medium
     - Estimates corrected, exit and lead narrowed to 5 bits. ``TILE_BYTES``
       is set after the first synthesis to come nearest the planned total.
     - cell count by unit at synthesis in tile placement and top placement
   * - DR-10
     - With the banks on the centre line, the T1/T2 and T5/T6 boundaries fall
       inside the bank pair, where 4.6 um strips cannot hold a merge. Over a
       bank only M6 carries east-west signals.
     - medium
     - Banks moved under tile column 1, each boundary keeps a merge site in
       the spine, and the spine grows to about 60 um. The plan derives the
       track budget over the banks.
     - top global route (congestion over the banks), when it is run
   * - DR-11
     - The virus draws about 220 mW over about 0.085 mm2, roughly 20 mA a
       VDD bump. A mesh as sparse as the platform's gives about 4% at the top
       against 1.8%.
     - medium
     - The M8 and M9 mesh is sized for the virus density, about 40% a rail,
       with feed points under each bump.
     - top IR analysis with bump sources, when it is run
   * - R2-1
     - The leads of chunks 126 and 127 would both need the tile's edge output
       in the same cycle, because the leads of chunk 127 end at once while
       those of chunk 126 wait for chunk 127.
     - high
     - The leads of every chunk leave one cycle after the chunk is compared,
       with a zero continuation after chunk 127, and the exits are delayed to
       match. The last record leaves at cycle 14.
     - patterns (leads at the window end), latency assertion in
       ``mf_result``
   * - R2-2
     - Whole passes, then an empty last beat that arrives late. The marker
       depended on when the beat arrived, and a late beat could leave the
       stream without ``rec_tlast``.
     - medium
     - One marker is sent whenever an empty last beat follows a whole number
       of full passes, including none, whatever its timing.
     - streams
   * - R2-3
     - The first flop of a reset synchronizer drove the handshake ports while
       it could still be metastable.
     - medium
     - Three-flop synchronizers. The ports close from the second flop and the
       logic is reset from the third.
     - resets
   * - R2-4
     - The planned clock insertion of about 550 ps uses up the 425 ps
       ``rec_*`` output budget if port delays count from the ``clk`` pin.
     - high
     - Port budgets count from the mean clock arrival at the port registers,
       which is the sign-off convention, and chip integration must give its
       neighbours the same reference. The integration notes give the total
       insertion and the budgets.
     - top timing with propagated clocks after clock tree synthesis
   * - R2-5
     - MBIST could start in a pause between two beats of one stream and
       overwrite its staging and window contents.
     - medium
     - Idle means no open stream, staging SRAM and record FIFO empty and
       nothing in flight. ``in_tready`` falls before the SRAM multiplexers
       switch.
     - tap_mbist
   * - F-1
     - ``rec_tready`` has a 425 ps input budget, and it passed ten logic
       levels of ``mf_result`` into ``result_room``, ``result_idle`` and
       ``outstanding``: -18.6 ps of setup at SS (sign-off slack).
     - high
     - Both outcomes of the record handshake are computed from registered
       state, and the handshake drives only the last select in front of each
       register. The record FIFO's output queue is built the same way.
     - bench, mutants, latency, run top-route-2 (slack)
   * - F-2
     - The MBIST status reached the ``tck`` synchronizer through decode and OR
       logic that can glitch (sign-off crossings).
     - high
     - The status word is copied in ``clk`` by a request and acknowledge
       handshake (``u_mbist_status_sync``) and taken in ``tck`` only from
       that copy, so no decode logic and no word of two values is captured.
     - tap_mbist and the status poll of the testbench, release 1.3
       (crossings)
   * - F-3
     - Three unpacked register arrays (merge groups, window bank address,
       slot counts) were inferred as memories and mapped back under other
       names, so the formal comparison with the RTL matched 271 registers
       to the wrong bits (sign-off rtl).
     - medium
     - The arrays are packed, and synthesis keeps every register's name.
     - run top-route-2 (rtl)
   * - F-4
     - The buffers on the 1,024 bank pins in the bank select gap draw over
       10 W/mm2 under M5 straps every 5.4 um: 2.68% of static drop at the
       virus against 1.8% (sign-off ir).
     - high
     - M5 straps every 2.7 um, two more M6 pairs in each spine strip beside
       the banks and three M7 pairs every 5.4 um. The flow's own estimate
       reads 1.49% on the old layout with the new grid.
     - run top-route-2 (ir)
   * - F-5
     - The tree's balancing put one delay buffer ahead of tile column 1,
       estimated at 30 ps and costing 74 ps at SS, so ``g_tile[1]`` and
       ``g_tile[6]`` were clocked about 25 ps after the other tiles. Their
       lead outputs missed setup into ``g_merge[0]`` by 33.6 ps (sign-off
       slack, run release-1.0).
     - high
     - A branch delay buffer that overshoots its target is removed again,
       the leaves are padded one by one, and each leaf still more than 3 ps
       off is trimmed by the size and threshold voltage of its own buffers.
       The edge gate of ``g_merge[0]`` is clocked 15 ps later, and the setup
       repairs may use SLVT.
     - runs release-1.1 and release-1.1b (slack, clocks), clock-tree-report, flat-timing
   * - F-6
     - The top placed LVT tap cells and the tiles RVT ones. Sign-off's wells
       item knows tap cells by the masters of the top's own database, so it
       counted 1,056 of the tiles' n-wells as untapped (sign-off lvs, run
       release-1.0).
     - medium
     - The top places the RVT tap cell too. The tap's function does not
       depend on its threshold voltage.
     - runs release-1.1 and release-1.1b (lvs), wells-check
   * - C-1
     - The tile's inputs had a minimum input delay of 0 at the mean clock
       arrival, while the top drives every chunk and block bit from its own
       clocked logic through the spine. The tile's tree-stage hold repair
       found 790 endpoints, mostly ``chunk_data_q`` and ``next_data``
       behind the input ports, and each of the eight tiles carried about
       800 hold buffers.
     - medium
     - Boundary hold budget of the tile's inputs (plan, Boundary hold
       budget): 50 ps on the chunk data, 30 ps on the chunk controls and
       20 ps on the block and scan inputs, which the top meets through its
       hold check against the tile's fast view.
     - run release-1.2b (slack, power-breakdown), boundary-margin, flat-timing
   * - C-2
     - The top repaired hold with 20 ps of margin on every endpoint, set for
       four scan hops, and its hold repair after the tree inserted 3,087
       buffers, almost all on scan SI pins, many as chains of buffers.
     - medium
     - 6 ps of margin and more hold uncertainty on the clock pins of the
       classes whose hold read lower at sign-off than after the tree (plan,
       Clock tree); the RVT HB delay cells are freed for hold repair alone.
       The hop order of the chains is unchanged.
     - run release-1.2b (slack, power-breakdown), flat-timing
   * - C-3
     - The chunk broadcast and the block data were buffered by repair with
       a slew margin of 35%: 2,710 buffers on the trees of the 403 bits
       after placement (run top-trial-1.2a).
     - low
     - One planned tap a tile column for each bit, chained from the
       driver's column (plan, Broadcast repeaters).
     - runs top-trial-1.2b and release-1.2b (broadcast-report)
   * - C-4
     - The tile's clock tree was BUFx12 throughout, 307 buffers drawing
       11.3% of the tile's power at the virus.
     - low
     - BUFx4f leaves under a BUFx12 trunk. The top keeps BUFx12f, since
       smaller leaves there put its insertion over 595 ps.
     - run release-1.2b (clock-tree-report, power-breakdown)
   * - C-5
     - The top's sustained power and IR run counted each tile at its virus
       power, so the sustained map showed 256.6 mW instead of the
       sustained workload.
     - low
     - The tile's sustained power is carried into the top's sustained run
       as the tile's macro power, from a report whose database digest
       matches the routed tile.
     - run release-1.2b (ir-sustained)
   * - F-7
     - With the boundary budget no hold buffer was left on ``scan_in[1]``
       of the tile, and the port met its first flop's SI directly, which
       sign-off's port_buffers item failed (run tile-trial-1.2b).
     - medium
     - Scan stitching gives each chain's ``scan_in`` a port buffer beside
       its first flop.
     - runs tile-trial-1.2c and release-1.2b (electrical)
   * - F-8
     - The routed top passed hold in the flow and missed it at sign-off by
       up to 8.9 ps at FF (run release-1.2b). The flow times both corners in
       one session, where the AXI4-Lite clock, generated from the core
       clock, took the slow corner's latency at the fast corner too.
     - high
     - The route ECO reads hold once more in each sign-off mode with the
       fast corner alone, in a process of its own, and mends endpoints
       under 5 ps by swaps to a slower threshold voltage that keep setup
       (plan, Vt mix).
     - run release-1.2c (slack), flat-timing
   * - F-9
     - Two broadcast tap inputs exceeded the slew limit (378.1 and
       358.4 ps against 320 ps, run release-1.2b): the chunk bits' root tap
       in column 1 drove both sides, up to 323 um of routed wire.
     - high
     - Such a root is two taps on the driver's net, one for each side (plan,
       Broadcast repeaters).
     - run release-1.2c (electrical), broadcast-report
   * - F-10
     - Flat timing missed setup by 3.6 ps at SS from ``in_tkeep[2]`` into
       the pass control (run release-1.2b), since it refers the port budgets
       to the mean clock over the tiles' registers too, which is later than
       the top's own.
     - medium
     - The flow SDC gives the core clock's inputs 20 ps more input delay.
     - run release-1.2c (flat-timing)
   * - F-11
     - The boundary budgets of ``blk_load`` (20 ps) and ``chunk_data``
       (50 ps) were above the routed top's margins at T7 (9.3 ps) and T1
       (47.7 ps) in run release-1.2b.
     - medium
     - ``blk_load`` has a budget of 0 ps and ``chunk_data`` 40 ps (plan,
       Boundary hold budget).
     - run release-1.2c (boundary-margin)
   * - F-12
     - One clock pin exceeded the slew limit (``clock_split_10/A``, 372.3 ps
       against 320 ps, run release-1.2c): the tree script moved a clock gate
       beyond 100 um of its leaf buffer to a copy of that buffer, fed from a
       driver 200 um away with no repeater.
     - high
     - The tree script gives a copy's feed repeaters of its driver's master,
       evenly along the way, where the feed is longer than 150 um, the
       longest that passed in run release-1.2c (149.7 um). The same wire made
       the gate's branch late at FF against the balance at SS: flat timing of
       release-1.2c missed hold by 4.0 ps from tile 3 into ``g_merge[3]``,
       whose edge gate the copy clocks. On release-1.2c's placement, the
       tree stage with the repeaters read the worst input of the chain at
       136.8 ps in the placement estimate (the first repeater), where the
       copy without them read 272.6 ps (372.3 ps once routed). In run
       release-1.2d the electrical item passed (worst clock or data pin
       272.9 ps at SS) and flat timing passed hold in every mode (+1.5 ps).
     - release-1.2d
   * - E-1
     - A tile carries nine spare ``SDFHx1`` flops with tied clock pins. The
       flow's check for unclocked registers after detailed placement stops
       the tile's flow, and CI and the release with it. The scan targets of
       the floorplan and top checks cannot trace those flops' clocks to a
       port, ``make scan-shift`` counts nine scan flops on no chain, and
       ``make power-breakdown`` finds spare buffers in no class.
     - high
     - Every check of the project that counts registers, clocks, chains or
       cell classes names the spare cells (``spare_*``) as a class of their
       own, with the reason (plan, Spare cells).
     - run release-1.3a: ``floorplan-check``, ``top-targets-check``,
       ``scan-shift``, ``power-breakdown`` and ``make spares`` passed with
       the spares as their own class
   * - E-2
     - The GDS writer stores the time of writing in the library and in
       every structure, so two clean builds of one layout give different
       digests, and an ECO could start from a rebuild that had drifted and
       still pass its ``[frozen]`` items.
     - high
     - The GDS is written without time stamps, the digests of database,
       DEF and GDS stand in the release record, and the ECO stage compares
       its rebuilt start with them before it runs (plan, Base database and
       ECO stage).
     - open: run release-1.3a recorded the digests of both levels' DEF,
       GDS and netlist, but the ECO stage did not run on that base
   * - E-3
     - Both levels run threshold-voltage swaps before the final report, and
       the top a hold pass. An ECO stage followed by the report and GDS
       steps runs them again, a path that loses a fraction of a picosecond
       gets a swap, and a swap changes a base layer, so ``[frozen]`` fails.
     - high
     - The ECO stage runs without the swap and hold passes of the route ECO
       and repairs only by reconnecting spare cells and by metal (plan, Base
       database and ECO stage).
     - open: the ECO stage no longer runs in ``make signoff`` and did not
       run on a routed base with spare cells
   * - E-4
     - The top's worst static drop (11.8 mV on VDD, run release-1.2d) sits
       on the row of column 2's broadcast taps and must fall to release
       1.1's 9.15 mV. Decap draws only its leakage in a static analysis, so
       it adds current and lowers no drop.
     - medium
     - No decap. The taps of a column are spread over several rows of the
       centre region, or the region is strapped more densely, and a strap
       states the tracks that it takes from the broadcast (plan, Broadcast
       repeaters).
     - run release-1.3a: the top's worst drop is 8.76 mV on VDD, inside
       ``g_tile[6]``, and no longer at a broadcast tap (sign-off ir)
   * - E-5
     - ``lite_clk`` is clocked 19 ps after ``clk``'s target (run
       release-1.2d). That lateness is hold margin on the paths from the
       AXI4-Lite registers into ``u_pass_control``, which start near -27 ps
       without it, beyond what the route ECO's swap pass mended.
     - medium
     - The padding stays, with its purpose stated, unless delay cells chosen
       at FF replace it (plan, Clock tree).
     - run release-1.3a: hold at FF +6.97 ps in every mode, with the
       AXI4-Lite paths held to the phase tolerance of the SDCs (sign-off
       slack)
   * - E-6
     - The first statement of the top's spare cells understated their
       share. About 400 spare cells are about 1.1% of the top's own cells.
     - low
     - Corrected (plan, Spare cells).
     - run release-1.3a: 645 spare cells in 43 groups at the top
       (``make spares``), 2.1% of its 31,164 logic cells
