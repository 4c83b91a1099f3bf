#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gds_png.py
# Picture of a GDS layout
# ----------------------------------------------------------------------

import sys

import klayout.lay as lay

if len(sys.argv) < 4:
    sys.exit("usage: gds_png.py LAYOUT.gds PICTURE.png WIDTH [LAYER/DATATYPE ...]")

gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
shown = set(sys.argv[4:])

view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()

# Only the named layers are drawn, when any are named
if shown:
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current()
        node.visible = f"{node.source_layer}/{node.source_datatype}" in shown
        layer.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

box = view.cellview(0).layout().top_cell().dbbox()
height = max(1, int(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(png, width, height)
