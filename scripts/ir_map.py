import csv
import sys

import klayout.db as db
import klayout.lay as lay

voltages, setup, bumps, net, png_file, width = sys.argv[1:7]
width = int(width)
BIN_UM = 2.0
BANDS = 10

settings = {}
slices = []
for line in open(setup):
    key, _, value = line.strip().partition(" ")
    if key == "slice_box":
        slices.append([float(word) for word in value.split()[1:]])
    else:
        settings[key] = value
supply = float(settings["supply"])
die = [float(word) for word in settings["die_um"].split()]
volts = supply if net == "VDD" else 0.0

worst_in_bin = {}
with open(voltages) as handle:
    rows = csv.reader(handle)
    header = [field.strip().lower() for field in next(rows)]
    x_at, y_at, v_at = header.index("x location"), header.index("y location"), header.index("voltage")
    for row in rows:
        drop = 100.0 * abs(float(row[v_at]) - volts) / supply
        key = (int((float(row[x_at]) - die[0]) // BIN_UM), int((float(row[y_at]) - die[1]) // BIN_UM))
        worst_in_bin[key] = max(drop, worst_in_bin.get(key, 0.0))
if not worst_in_bin:
    sys.exit(f"ir_map: no cells in {voltages}")
top = max(worst_in_bin.values())
step = max(0.1, round(top / BANDS + 0.005, 2))

layout = db.Layout()
layout.dbu = 0.001
canvas = layout.create_cell("drop_map")
bands = [layout.layer(index + 1, 0) for index in range(BANDS)]
outline, pads, text = layout.layer(20, 0), layout.layer(21, 0), layout.layer(22, 0)
for (column, row), drop in worst_in_bin.items():
    band = min(BANDS - 1, int(drop / step))
    x = die[0] + column * BIN_UM
    y = die[1] + row * BIN_UM
    canvas.shapes(bands[band]).insert(db.DBox(x, y, x + BIN_UM, y + BIN_UM))
canvas.shapes(outline).insert(db.DBox(*die))
for box in slices:
    canvas.shapes(outline).insert(db.DBox(*box))
for line in open(bumps):
    fields = line.strip().split(",")
    if len(fields) == 6 and fields[1] == net:
        x, y, size = float(fields[2]), float(fields[3]), float(fields[4])
        canvas.shapes(pads).insert(db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))

# legend to the east of the die
legend_x = die[2] + 8.0
band_height = (die[3] - die[1]) / (BANDS + 2)
for index in range(BANDS):
    y = die[1] + index * band_height
    canvas.shapes(bands[index]).insert(db.DBox(legend_x, y, legend_x + 12.0, y + band_height * 0.8))
    label = f"{index * step:.2f}-{(index + 1) * step:.2f}%"
    canvas.shapes(text).insert(db.DText(label, db.DTrans(legend_x + 15.0, y + band_height * 0.2)))
canvas.shapes(text).insert(db.DText(f"{net}, {settings['scale']} x full load",
                                    db.DTrans(legend_x, die[1] + (BANDS + 0.9) * band_height)))
canvas.shapes(text).insert(db.DText(f"worst {top:.3f}%", db.DTrans(legend_x, die[1] + (BANDS + 0.3) * band_height)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.set_config("default-text-size", "6")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.add_missing_layers()
colors = [0x2040a0, 0x2f6fc0, 0x3fa0d0, 0x50c0b0, 0x70c070, 0xb0d050, 0xf0d040, 0xf0a030, 0xe06020, 0xc02020]
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    number = node.source_layer
    if number <= BANDS:
        node.fill_color = node.frame_color = colors[number - 1]
        node.dither_pattern = 0
    elif number == 20:
        node.fill_color = node.frame_color = 0x202020
        node.dither_pattern = 1
    elif number == 21:
        node.fill_color = node.frame_color = 0xffffff
        node.dither_pattern = 1
        node.width = 2
    else:
        node.fill_color = node.frame_color = 0x000000
    layer.next()
view.max_hier()
box = db.DBox(die[0] - 4.0, die[1] - 4.0, legend_x + 110.0, die[3] + 4.0)
view.save_image_with_options(png_file, width, round(width * box.height() / box.width()), 0, 0, 0, box, False)
print(f"{png_file}: {net} drop map, worst {top:.3f}%, bands of {step:.2f}%")
