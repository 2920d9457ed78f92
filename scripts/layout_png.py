"""Draw the instance boxes that scripts/layout_dump.tcl lists as a PNG.

usage: $PYTHON_EXE scripts/layout_png.py BOXES OUT.png
"""
import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, out_png = sys.argv[1:]

colors = {
    "die": 0x202020,
    "macro": 0x5070c0,
    "u_result": 0xe04040,
    "u_pass_control": 0x40a040,
    "u_window": 0xe0a020,
    "u_input": 0x30b0b0,
    "u_mbist": 0xa040c0,
    "u_config": 0x808000,
    "u_tap": 0x808080,
    "u_compare": 0x4080e0,
    "u_runs": 0xe06030,
    "u_edges": 0x40b040,
    "u_max": 0xc040c0,
    "u_block": 0xe0c020,
    "other": 0x909090,
    "broadcast": 0x000000,
    "spare": 0xff00c0,
}

# a spare group is a few um long, so it is drawn as a square of this share of the die width
SPARE_MARK = 0.012

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
die_width = None
for line in open(boxes_path):
    group, *coords = line.split()
    x0, y0, x1, y1 = (float(value) for value in coords)
    if group == "die":
        die_width = x1 - x0
    if group not in colors:
        group = "other"
    if group == "spare" and die_width:
        half = SPARE_MARK * die_width / 2
        x_mid, y_mid = (x0 + x1) / 2, (y0 + y1) / 2
        x0, y0, x1, y1 = x_mid - half, y_mid - half, x_mid + half, y_mid + half
    if group not in layers:
        layers[group] = layout.layer(len(layers) + 1, 0, group)
    box = db.DBox(x0, y0, x1, y1)
    if group == "die":
        top.shapes(layers[group]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1), db.DPoint(x0, y0)], 0.6))
    else:
        top.shapes(layers[group]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for group, layer_index in layers.items():
    info = layout.get_info(layer_index)
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = colors[group]
    props.frame_color = colors[group] if group != "macro" else 0x203060
    props.dither_pattern = 0 if group in ("die",) else (2 if group == "macro" else 0)
    props.name = group
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(out_png, 900, 470)
print(f"wrote {out_png}")
