Cell count and TILE_BYTES
=========================

The first synthesis of both levels at T=16 counted the cells below. The tile
was synthesized flat by the tile flow (run tile-place-1), and the top with the
tiles as black boxes by the top flow (run top-place-1). The T=12 tile was
synthesized by the same flow on a copy of commit 66469be with only
``TILE_BYTES`` changed (run synth-t12).

================================  ==========  ==========
level                             T=16        T=12
================================  ==========  ==========
``mf_tile``                       25,216      17,679
``enschede_mf`` own logic         33,200      33,200 (taken as equal)
total, eight tiles and the top    234,900     174,600
difference from 206,000           +14.0%      -15.2%
================================  ==========  ==========

The top's own logic hardly depends on T: the merge is 7 boundaries of 32
columns at every T. T=16 comes nearest the planned size and stays. T=20 was not
synthesized, because the tile engineer's own mapping already gave 34,290 cells
a tile there.

By unit, after placement of the top (run top-place-1):

=============================  ======
unit                           cells
=============================  ======
run merge (7)                  19,751
best per block (8)             4,271
window and bank select         2,981
pass control                   2,390
MBIST                          754
records                        701
record FIFO and port           690
input and staging              485
AXI4-Lite registers            407
result path, own               372
TAP                            323
synchronizers                  63
buffers added by the flow      2,676
total                          35,864
=============================  ======

By submodule of the tile, from a hierarchical synthesis that keeps module
edges and so counts 32,773 in total: max tree 13,718, runs 8,739, compare
6,623, edges 2,584, block registers 576, tile top 531.

The merge is about twice the reviewed estimate of 9,500 cells. The estimate
counted 2,700 input flops that the design does not need, because every tile
output is registered, and about 7,000 cells of logic. The mapped logic is
32 five-bit adders and 31 six-bit compare-selects a boundary, which the flow
sizes for the 620 ps boundary stage. The top is therefore near 33,000 cells
rather than 19,500, and the design near 235,000 cells rather than 206,000.
