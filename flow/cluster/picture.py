import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# The DEF reader looks for relative LEF paths beside the DEF, so they are made
# absolute. Cells are drawn as their outlines, since their own shapes are far
# below a pixel at this size.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(lef) for lef in sys.argv[4:]]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (100/0)"
config.produce_regions = True
config.instance_property_name = 1
config.region_layer = "REGIONS (101/0)"
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
die, slices, cells, taps, regions, pins, trunk = (picture.layer(number, 0) for number in range(1, 8))
canvas.shapes(die).insert(top.bbox())
clock_cells = re.compile(r"^(clk_|slice\d_clock|\w+_clock_(tap|free|pad)|gate_bank_enable_clock)")
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith(("FILLER", "DECAP")):
        continue
    if name.startswith("TAPCELL"):
        canvas.shapes(taps).insert(inst.bbox())
    elif "_ASAP7_75t_" in name:
        layer = trunk if clock_cells.match(inst.property(1) or "") else cells
        canvas.shapes(layer).insert(inst.bbox())
    elif not name.startswith("VIA"):
        canvas.shapes(slices).insert(inst.bbox())
canvas.shapes(regions).insert(top.shapes(layout.layer(101, 0)))
for info in layout.layer_infos():
    if info.name in ("M4.PIN", "M5.PIN", "M6.PIN"):
        canvas.shapes(pins).insert(top.shapes(layout.layer(info)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.add_missing_layers()

# fill, frame, pattern (0 solid, 1 hollow) by layer number
styles = {
    1: (0xffffff, 0x404040, 1),
    2: (0xb8cde6, 0x5a7aa0, 0),
    3: (0x202020, 0x202020, 0),
    4: (0x9a9a9a, 0x9a9a9a, 0),
    5: (0xffffff, 0xd08020, 1),
    6: (0xc03030, 0xc03030, 0),
    7: (0x20a040, 0x20a040, 0),
}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.fill_color, node.frame_color, node.dither_pattern = styles[node.source_layer]
    layer.next()
view.max_hier()
box = top.dbbox()
view.save_image_with_options(png_file, width, round(width * box.height() / box.width()), 0, 3, 0, box, False)
