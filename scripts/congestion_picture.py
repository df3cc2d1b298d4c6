#!/usr/bin/env python3
# ==========================================================================
# congestion_picture.py : PNG of global routing overflow over the macros
# ==========================================================================
#
# Usage: congestion_picture.py BOXES CONGESTION_RPT PNG WIDTH
# BOXES is the file of scripts/dump_placement.tcl (die and macros are used),
# CONGESTION_RPT the global router's -congestion_report_file. Each routing
# cell with overflow is drawn by the sum of its overflow over all layers.

import re
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, report_file, png_file, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")

# --------------------------------------------------------------------------
# Die and macros
# --------------------------------------------------------------------------

die = None
macros = layout.layer(1, 0)
for line in open(boxes_file):
    fields = line.split()
    if fields[0] == "die":
        die = db.Box(*map(int, fields[1:5]))
    elif fields[0] == "macro":
        top.shapes(macros).insert(db.Box(*map(int, fields[1:5])))
if die is None:
    sys.exit("congestion_picture: no die line in " + boxes_file)
outline = layout.layer(100, 0)
top.shapes(outline).insert(die)

# --------------------------------------------------------------------------
# Overflow by routing cell
# --------------------------------------------------------------------------

classes = [(1, 2, 0xf6d55c), (3, 6, 0xed7d31), (7, 10**9, 0xc00000)]
layers = [layout.layer(10 + index, 0) for index in range(len(classes))]
cells = {}
pattern = re.compile(r"comment: capacity:\d+ usage:\d+ overflow:(\d+)\s*\n\s*"
                     r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
for match in pattern.finditer(open(report_file).read()):
    box = tuple(int(round(float(value) * 1000)) for value in match.groups()[1:])
    cells[box] = cells.get(box, 0) + int(match.group(1))
if not cells:
    sys.exit("congestion_picture: no overflow entry in " + report_file)
for box, overflow in cells.items():
    for layer, (low, high, _) in zip(layers, classes):
        if low <= overflow <= high:
            top.shapes(layer).insert(db.Box(*box))

# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
styles = [(1, 0xb0b0b0, 0)] + [(10 + i, colour, 0) for i, (_, _, colour) in enumerate(classes)] + [(100, 0x000000, 1)]
for number, colour, dither in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(db.DBox(die.left * layout.dbu, die.bottom * layout.dbu, die.right * layout.dbu, die.top * layout.dbu))
height = int(width * die.height() / max(die.width(), 1))
view.save_image(png_file, width, height)
print("congestion_picture:", png_file, width, "x", height, len(cells), "routing cells with overflow,",
      sum(cells.values()), "overflow in all")
