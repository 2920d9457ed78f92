"""Draw a static IR-drop map from a voltage file of analyze_power_grid as a PNG.

usage: $PYTHON_EXE scripts/ir_map.py VOLTAGE.csv NOMINAL STEP_MV BIN_UM BOXES OUT.png

Each bin shows the worst drop of the cell supply pins inside it, in eight steps
of STEP_MV. BOXES lists macro outlines (name x0 y0 x1 y1 in um), or is "-".
"""
import csv
import sys

import klayout.db as db
import klayout.lay as lay

voltage_path, nominal, step_mv, bin_um, boxes_path, out_png = sys.argv[1:]
nominal = float(nominal)
step_mv = float(step_mv)
# the legend gives each step in percent of the 0.7 V supply too, for either rail
supply_mv = 700.0
bin_um = float(bin_um)

# blue to red, one colour a step
ramp = [0x2040a0, 0x2070d0, 0x20a0c0, 0x40b060, 0xa0c030, 0xe0c020, 0xe08020, 0xd02020]

macros = {}
if boxes_path != "-":
    for line in open(boxes_path):
        name, *coords = line.split()
        macros[name] = [float(value) for value in coords]

worst = {}
macro_drop = {}
peak = (0.0, 0.0, 0.0)
with open(voltage_path) as handle:
    for row in csv.DictReader(handle):
        x = float(row["X location"])
        y = float(row["Y location"])
        volts = float(row["Voltage"])
        drop_mv = abs(nominal - volts) * 1e3
        if drop_mv > peak[0]:
            peak = (drop_mv, x, y)
        if row["Instance"] in macros:
            macro_drop[row["Instance"]] = drop_mv
            continue
        key = (int(x // bin_um), int(y // bin_um))
        worst[key] = max(worst.get(key, 0.0), drop_mv)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ir")
steps = [layout.layer(step + 1, 0) for step in range(len(ramp))]
for (column, row), drop_mv in worst.items():
    step = min(int(drop_mv // step_mv), len(ramp) - 1)
    x0 = column * bin_um
    y0 = row * bin_um
    top.shapes(steps[step]).insert(db.DBox(x0, y0, x0 + bin_um, y0 + bin_um))

# a macro has one supply point in the voltage file, so its whole outline takes that drop
outline = layout.layer(100, 0)
for name, (x0, y0, x1, y1) in macros.items():
    if name in macro_drop:
        step = min(int(macro_drop[name] // step_mv), len(ramp) - 1)
        top.shapes(steps[step]).insert(db.DBox(x0, y0, x1, y1))
    top.shapes(outline).insert(db.DBox(x0, y0, x1, y1))

# legend under the die, one box a step
die = top.dbbox()
legend_width = die.width() / len(ramp)
legend_height = die.height() * 0.06
legend_y = die.bottom - 2.5 * legend_height
labels = layout.layer(102, 0)
for step, layer in enumerate(steps):
    x0 = die.left + step * legend_width
    top.shapes(layer).insert(db.DBox(x0, legend_y, x0 + legend_width * 0.9, legend_y + legend_height))
    text = db.DText(f"{step * step_mv:.3g} mV\n{100 * step * step_mv / supply_mv:.3g}%", x0,
                    legend_y - legend_height * 0.2)
    text.valign = db.VAlign.VAlignTop
    top.shapes(labels).insert(text)

# room for the two lines of each label, on a layer that is not drawn
padding = layout.layer(103, 0)
top.shapes(padding).insert(db.DBox(die.left, legend_y - 2.5 * legend_height, die.right, legend_y))

# worst point
marker = layout.layer(101, 0)
size = 2.0 * bin_um
top.shapes(marker).insert(db.DBox(peak[1] - size, peak[2] - size, peak[1] + size, peak[2] + size))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for step, color in enumerate(ramp):
    props = lay.LayerPropertiesNode()
    props.source = f"{step + 1}/0@1"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
for source, color, pattern in (("100/0@1", 0x000000, 1), ("101/0@1", 0xff00ff, 1), ("102/0@1", 0x000000, 1)):
    props = lay.LayerPropertiesNode()
    props.source = source
    props.frame_color = color
    props.dither_pattern = pattern
    props.width = 2
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
width = 1000
height = max(200, int(width * box.height() / box.width()))
view.save_image(out_png, width, height)
print(f"{out_png}: worst {peak[0]:.2f} mV ({100 * peak[0] / supply_mv:.3f}%) at {peak[1]:.1f} {peak[2]:.1f} um, "
      f"steps of {step_mv} mV")
