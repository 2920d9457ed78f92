#!/usr/bin/env python3
"""Write a copy of a layout whose tile has lost its tap cells, which wells_check.py must fail."""
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
tile = layout.cell(sys.argv[3])
doomed = [inst for inst in tile.each_inst() if layout.cell(inst.cell_index).name.startswith("TAPCELL")]
for inst in doomed:
    inst.delete()
for cell in list(layout.top_cells()):
    if cell.name.startswith("TAPCELL"):
        layout.delete_cell(cell.cell_index())
print(f"removed {len(doomed)} tap cells from {sys.argv[3]}")
layout.write(sys.argv[2])
