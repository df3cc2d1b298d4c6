#!/usr/bin/env python3
# ==========================================================================
# gds_picture.py : PNG of a routed GDS with the kit's layer colours
# ==========================================================================

import sys

import klayout.lay as lay

gds_file, layer_file, png_file, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
# An optional fifth argument lists the GDS layer numbers to show

view = lay.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(layer_file)
view.max_hier()

# The upper routing layers alone, so that the lower ones do not cover the picture
shown = {int(value) for value in sys.argv[5].split(",")} if len(sys.argv) > 5 else None
if shown is not None:
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current().dup()
        node.visible = node.source_layer in shown
        node.dither_pattern = 1
        view.set_layer_properties(layers, node)
        layers.next()
view.zoom_fit()

# Height follows the die's aspect ratio
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image(png_file, width, height)
print(f"gds_picture: {png_file} {width} x {height} from {gds_file}")
