#!/usr/bin/env python3
# ==========================================================================
# layout_picture.py : PNG of a placement, coloured by unit
# ==========================================================================

import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# --------------------------------------------------------------------------
# One layer per unit, in database units of 1 nm
# --------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}
units = []
for line in open(boxes_file):
    fields = line.split()
    unit, x0, y0, x1, y1 = fields[0], *map(int, fields[1:5])
    if unit == "die":
        die = db.Box(x0 // 1, y0 // 1, x1 // 1, y1 // 1)
        continue
    if unit not in layers:
        layers[unit] = layout.layer(len(layers) + 1, 0, unit)
        units.append(unit)
    top.shapes(layers[unit]).insert(db.Box(x0, y0, x1, y1))
outline = layout.layer(100, 0, "die")
top.shapes(outline).insert(die)

# --------------------------------------------------------------------------
# Colours: macros grey, units from a fixed palette
# --------------------------------------------------------------------------

palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b,
           0xe377c2, 0x17becf, 0xbcbd22, 0x7f7f7f, 0x393b79, 0xad494a]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for position, unit in enumerate(units + ["die"]):
    node = lay.LayerPropertiesNode()
    node.source = f"{position + 1 if unit != 'die' else 100}/0@{index + 1}"
    colour = 0x909090 if unit == "macro" else 0x000000 if unit == "die" else palette[position % len(palette)]
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if unit == "die" else 0
    node.name = unit
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(db.DBox(die.left * layout.dbu, die.bottom * layout.dbu, die.right * layout.dbu, die.top * layout.dbu))
height = int(width * die.height() / max(die.width(), 1))
view.save_image(png_file, width, height)
print("picture:", png_file, width, "x", height, "units:", " ".join(units))
