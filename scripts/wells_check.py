#!/usr/bin/env python3
"""Count the n-wells of a GDS that touch no tap cell, taps inside hard blocks included."""
import sys

import klayout.db as db

NWELL = (1, 0)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: wells_check.py LAYOUT.gds")
    layout = db.Layout()
    layout.read(sys.argv[1])
    if len(layout.top_cells()) != 1:
        print("FAIL wells: the layout has no single top cell")
        return 1
    top = layout.top_cell()
    layer = layout.find_layer(*NWELL)
    if layer is None:
        print("FAIL wells: no n-well layer in the layout")
        return 1
    wells = db.Region(top.begin_shapes_rec(layer)).merged()

    taps = db.Region()
    instances = top.begin_instances_rec()
    while not instances.at_end():
        cell = layout.cell(instances.inst_cell().cell_index())
        if cell.name.startswith("TAPCELL"):
            taps.insert((instances.trans() * instances.inst_trans()) * cell.bbox())
        instances.next()

    untapped = wells.not_interacting(taps)
    print(f"n-wells {wells.count()}, tap cells {taps.count()}, untapped {untapped.count()}")
    for polygon in list(untapped.each())[:5]:
        box = polygon.bbox()
        print(f"  untapped at {box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f} um")
    if wells.count() == 0 or taps.count() == 0:
        print("FAIL wells: nothing to judge")
        return 1
    verdict = "PASS" if untapped.is_empty() else "FAIL"
    print(f"{verdict} wells: {untapped.count()} n-wells reach no tap")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
