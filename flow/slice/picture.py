import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# The DEF reader looks for relative LEF paths beside the DEF, so they are
# made absolute.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(lef) for lef in sys.argv[4:]]
config.macro_resolution_mode = 1
config.special_routing_suffix = ".SUPPLY"
config.special_routing_datatype = 7
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# die, SRAM outlines and the signal wires of the top cell, one layer each
# Cells and vias are left out: at this size they only grey the wires over.
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
die = picture.layer(1, 0)
srams = picture.layer(2, 0)
canvas.shapes(die).insert(top.bbox())
for inst in top.each_inst():
    if inst.cell.name.startswith("fakeregfile"):
        canvas.shapes(srams).insert(inst.bbox())

wire_layers = ["M2", "M3", "M4", "M5", "M6"]
for number, name in enumerate(wire_layers, start=10):
    target = picture.layer(number, 0)
    for info in layout.layer_infos():
        if info.datatype == 0 and name in info.name.split(";"):
            canvas.shapes(target).insert(top.shapes(layout.layer(info)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.add_missing_layers()

# fill, frame, pattern (0 solid, 1 hollow) by layer number; upper metals last
styles = {
    1: (0xffffff, 0x404040, 1),
    2: (0xd8d8d8, 0x303030, 0),
    10: (0x6fa8dc, 0x6fa8dc, 0),
    11: (0x93c47d, 0x93c47d, 0),
    12: (0xe69138, 0xe69138, 0),
    13: (0xc27ba0, 0xc27ba0, 0),
    14: (0xe06666, 0xe06666, 0),
}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.fill_color, node.frame_color, node.dither_pattern = styles[node.source_layer]
    layer.next()
view.max_hier()
box = top.dbbox()
view.save_image_with_options(png_file, width, round(width * box.height() / box.width()), 0, 1, 0, box, False)
