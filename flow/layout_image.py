import os
import sys

import klayout.db as db
import klayout.lay as lay

source, target = sys.argv[1], sys.argv[2]
pdk = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.macro_resolution_mode = 1          # cells from their LEF, no GDS needed
config.lef_files = [
    os.path.join(pdk, "sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef"),
    os.path.join(pdk, "sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef"),
    os.path.join(pdk, "sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"),
]
layout = db.Layout()
layout.read(source, options)
top = layout.top_cell()

# PICTURE LAYERS
# The picture is redrawn as plain boxes, one layer for each kind of object,
# because the abstract views carry no drawing that reads at block scale.
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("fde")
kinds = {
    "die": (1, 0x000000, 1),
    "cells": (2, 0x2E8B57, 0),
    "taps": (3, 0xD8D8D8, 0),
    "sram": (4, 0x4169E1, 2),
    "blockage": (5, 0xFFA500, 3),
    "pins": (6, 0xDC143C, 0),
}
layers = {name: picture.layer(number, 0, name) for name, (number, _, _) in kinds.items()}

canvas.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if not name.startswith("sky130_"):
        continue
    if "sram" in name:
        kind = "sram"
    elif "tapvpwrvgnd" in name:
        kind = "taps"
    else:
        kind = "cells"
    canvas.shapes(layers[kind]).insert(instance.bbox())
for name, kind in (("PLACEMENT_BLK", "blockage"), ("met2.PIN", "pins")):
    index = layout.find_layer(name)
    if index is not None:
        for shape in top.shapes(index).each():
            canvas.shapes(layers[kind]).insert(shape.bbox())

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for name, (number, colour, dither) in kinds.items():
    properties = lay.LayerProperties()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(target, 2400, 640)
