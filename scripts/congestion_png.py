"""Draw the routing congestion map that scripts/top_global_route.tcl dumps as a small PNG.

usage: $PYTHON_EXE scripts/congestion_png.py MAP.csv BOXES OUT.png

BOXES is the instance list of scripts/layout_dump.tcl, whose macros are drawn as outlines.
"""
import csv
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

map_path, boxes_path, out_png = sys.argv[1:]

# Bins of 0.57 um are averaged over 4 x 4, which keeps the picture small and the hot spots
# readable. Bins under half full are left white.
MERGE = 4
classes = [
    (100.0, "full", 0x800020),
    (85.0, "85 to 100%", 0xe04040),
    (70.0, "70 to 85%", 0xf0a030),
    (50.0, "50 to 70%", 0xf0e080),
]

sums = defaultdict(float)
counts = defaultdict(int)
with open(map_path) as handle:
    rows = csv.reader(handle)
    next(rows)
    first = next(rows)
    size = float(first[2]) - float(first[0])
    for row in [first, *rows]:
        x0, y0, x1, y1, value = (float(field) for field in row)
        key = (round(x0 / size) // MERGE, round(y0 / size) // MERGE)
        sums[key] += value
        counts[key] += 1

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
layers = {}
for limit, name, color in classes:
    layers[name] = layout.layer(len(layers) + 1, 0, name)
layers["macro"] = layout.layer(len(layers) + 1, 0, "macro")
layers["die"] = layout.layer(len(layers) + 1, 0, "die")

step = size * MERGE
for (column, row), total in sums.items():
    mean = total / counts[(column, row)]
    for limit, name, color in classes:
        if mean >= limit:
            top.shapes(layers[name]).insert(db.DBox(column * step, row * step, (column + 1) * step, (row + 1) * step))
            break

for line in open(boxes_path):
    group, *coords = line.split()
    x0, y0, x1, y1 = (float(value) for value in coords)
    if group == "die":
        points = [db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1), db.DPoint(x0, y0)]
        top.shapes(layers["die"]).insert(db.DPath(points, 0.6))
    elif group == "macro":
        points = [db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1), db.DPoint(x0, y0)]
        top.shapes(layers["macro"]).insert(db.DPath(points, 0.4))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
colors = {name: color for limit, name, color in classes}
colors["macro"] = 0x203060
colors["die"] = 0x202020
for name, layer_index in layers.items():
    info = layout.get_info(layer_index)
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = colors[name]
    props.frame_color = colors[name]
    props.dither_pattern = 0
    props.name = name
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(out_png, 900, 470)
print(f"wrote {out_png}")
