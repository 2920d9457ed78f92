top-route-2: the top after the fixes for top-route-1's sign-off misses
======================================================================

The top was taken from synthesis to GDS again (``make top-gds``, ten threads)
with the RTL changes of the specification's RTL freeze section, on the routed
tile of tile-route-2 with its views written anew. Synthesis and placement ran
at commit d866c7b, and the clock tree and later stages at commit fc466ec, whose
RTL is the same.

.. image:: top-route-2.png

What changed since top-route-1
------------------------------

- RTL: ``rec_tready`` drives only the last select in front of the record
  count, ``result_room`` and ``result_idle``, and of the record FIFO's output
  queue. The MBIST status is registered in ``clk`` ahead of its ``tck``
  synchronizer. The register arrays that synthesis had turned into memories
  and back (merge groups, bank address, slot counts, chunk index pipe) are
  packed, so that every register keeps its name.
- Tile views: written from the tile's flow SDC, so that ``scan_en`` and
  ``test_mode`` keep their arcs, with setup arcs at a 320 ps input slew and a
  ``max_transition`` of 320 ps on every data input. The old views were written
  at a sharp edge and carried no slew limit. Flat timing of top-route-1 put 694
  tile inputs over 320 ps at SS, and the old views read setup at those pins 21
  to 149 ps better than the flat netlist.
- Constraints: ``scan_in`` gets a second cycle into ``clk`` in func and mbist,
  where ``scan_en`` is held low (proved by sign-off's rtl check, which compares
  with ``scan_en`` at 0 and finds no register that reads ``scan_in``). The flow
  gives ``scan_en`` and ``test_mode`` the whole cycle, and ``scan_out`` 20 ps
  more hold, because flat timing refers the port budgets to a later mean
  clock arrival than sign-off does.
- Power grid: a second set of M5 straps (every 2.7 um a rail), two more M6
  pairs in each spine strip beside the banks and three M7 pairs every 5.4 um.
  The flow's IR estimate, now fed as sign-off feeds it, read 1.49% on
  top-route-1's layout with this grid, against 2.75% with the old one.
- Floorplan: M2 and M3 keep 0.2 um clear of every SRAM.
- Clock tree: register sinks more than 30 um from their leaf buffer move to a
  copy of it at their centre.
- Repair: 10 ps setup and hold margins (5 before), and 20% slew and
  capacitance margins at global route.

Two starts were stopped. The first, on the old tile views, was stopped in
placement when the flat timing findings above came in. The second ran its
clock tree with the ``scan_in`` multicycle into every clock: into ``lite_clk``,
whose period is twice the core's, it moved the hold check a whole core cycle
later, and hold repair strung about 900 ps of buffers on the first hop of the
``lite_clk`` chain. The multicycle was limited to ``clk``, the placed
database's SDC was given the same two lines, and the run went on from the
clock tree.

Figures
-------

Setup at SS, hold at FF, from the flow's reports (ps). After the clock tree and
global route the flow's setup figure is set by the tiles' ``scan_en`` pins,
which the flow times because it leaves ``scan_en`` free and the new views give
the pin an arc. Sign-off holds ``scan_en`` by case analysis in every mode, so
that path does not exist there. On the extracted wires the worst path is the
``g_merge[5]`` one, at the same -49.1 ps as sign-off. The route ECO moved 672
cells to LVT without gaining on it, since its cells were LVT already.

=====================  =========  ======  ================  ============================================
stage                  WNS        TNS     hold              other
=====================  =========  ======  ================  ============================================
placement, repaired    n/a        -17     n/a               70% of the core, 1 slew miss left
clock tree, repaired   -82.0      -290    +10.0             1,181 hold buffers, worst setup at the
                                                            tiles' ``scan_en``, then ``g_merge[5]`` -14
global route           -42.5      -313    +10.0             overflow 0, 605,030 um, 95 hold buffers,
                                                            ``g_merge[5]`` group exit -33.6
route ECO, final       -49.1      -565    -3.8              672 cells to LVT, 8 slew misses of up to
                                                            329 ps on the extracted wires
=====================  =========  ======  ================  ============================================

Clock insertion at SS after the tree: 480.5 to 538.4 ps over the 2,820 clock
sinks of ``clk`` (tiles through their views' latency), skew 57.8 ps; 298.2 to
349.7 ps at FF. Thirteen register leaves were split. Global route put 122 ps of
clock slew (SS, estimated) on the clock pin of the record staging clock gate,
which the tree builder left 112 um from its leaf buffer: the split covers
register sinks only. A version that also moved clock gates and checked the
leaves again after balancing was tried on a copy of the clock tree stage, and
raised the skew to 129 ps, so it was not kept.

Detailed route ran 94 minutes on ten threads: 17,390 violations after the
first pass, 3,115 after the second and 2,571 after the third, then 113, 21 and
none. Wire length is 533,826 um. The flow's own IR analysis of the routed top
read 1.10% (VDD) and 1.05% (VSS).

The own target check passes all 11 targets on the routed top (38,202 cells,
35.9% LVT, 0% SLVT; 2,881 scan flops in chains of 934, 935, 935 and 77).

Sign-off
--------

``signoff run signoff/enschede_mf.toml --record`` ran whole on the routed top
in all three modes (``build/signoff/enschede_mf``), and wrote the top's rows of
``runs/signoff.csv``. The verdict is ``SIGNOFF OPEN enschede_mf``: 25 checks
passed, and the four that fail are all on the pending list.

Passed, against top-route-1: rtl (every register, output and macro input
proved equal to the RTL), crossings, structure, routing (no marker), ir
(1.35% worst, VSS, against 1.8%), and, as before, lock, size, placement,
design, equiv, parasitics, corners, grid, constrained, exceptions, sdc, bench,
coverage (100% and 100%), macros, power (269.9 mW at the virus, 242.2 of it in
the tiles and SRAMs), gatesim, mutants (29 of 30, 18 of 20), drc (0 markers
outside the stock rules), levels and goals (die 93,545 um2 against 93,546).

Open:

- slack: setup -49.1 ps at SS in func and mbist, 33 endpoints and -483 ps in
  all, from ``g_tile[6].u_tile/run_lead[6]`` through sixteen levels of merge
  logic into ``g_merge[5]`` group exit and column registers. The tile's output
  arc is 379.7 ps at SS. Flat timing reads the same path at -34.1 ps. Output
  setup -23.5 ps from tile 3's ``scan_out[0]`` to the ``scan_out[12]`` port,
  which func holds to the stream budget of 380 ps. Hold -1.1 ps at FF on four
  endpoints, three scan hops into the record staging and ``bcast_tag[7]``.
- clocks: 71.1 ps of clock slew at TT on one of 2,968 clock pins,
  ``u_result/u_record/staging[0][8]``, against 60 ps. Clock skew 59.2 ps and
  port skew 15.6 ps pass.
- electrical: 8 pins over the 320 ps slew limit at SS, worst 329.1 ps. Five
  are tile data inputs, which the new views limit, and which the old views hid
  (694 over the limit in top-route-1, by flat timing).
- lvs: the wells item, a fault of the command (see ``signoff/pending``); opens,
  shorts, ports and devices pass, and ``make wells-check`` finds no untapped
  n-well in the flattened GDS.

The IR map of the virus run puts the worst VDD drop at the south end of the
bank select gap again, now at 9.12 mV (1.30%). Each step of the scale is
1.575 mV.

.. image:: top-route-2-ir-VDD.png

The VSS map is ``top-route-2-ir-VSS.png``. The sustained workload's power and IR
run (``-D workload=workload``, ``build/signoff/enschede_mf_sustained``) gave
255.8 mW and 1.33% (9.35 mV on VSS, 9.02 mV on VDD). It is close to the virus
figure because each tile counts with the 26.5 mW of its own virus run, which
sign-off takes for a hard block. Its maps are
``top-route-2-ir-sustained_VDD.png`` and ``top-route-2-ir-sustained_VSS.png``.

Own checks on the routed top
----------------------------

- ``make top-targets-check``: all 11 targets pass.
- ``make wells-check``: 0 of 2,857 n-wells untapped; the copy without the
  tiles' taps fails.
- ``make scan-shift-top``: all 36 chains pass.
- ``make clock-tree-report`` (flow netlists and SPEFs): 472.0 to 524.2 ps at
  SS over all 26,116 registers, skew 52.2 ps (top 51.1 ps, each tile 16.9 ps).
- ``make flat-timing`` (flow netlists and SPEFs): func and mbist setup -34.1 ps
  at SS (13 endpoints, the ``g_merge[5]`` paths), shift +769.9 ps; func hold
  -1.1 ps at FF (4 endpoints, the same as sign-off's). The ``scan_in`` paths
  of top-route-1 (-109.2 ps) are gone. Shift hold -0.8 ps at FF on one
  endpoint. The mbist session at FF had not finished when this record was
  written.

Not done in this run
--------------------

The route ECO still has no hold step: a Vt-only hold swap was tried on
top-route-1's database and left setup at -1,277 ps after the swaps were taken
back, so it was dropped. The remaining setup needs a later clock on the
``g_merge[5]`` group registers or one less logic level between the tile lead
and them, which was not tried.
