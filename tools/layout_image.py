#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_image.py
# PNG picture of a DEF with its LEF abstracts
# ----------------------------------------------------------------------------

import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draws a DEF with its LEF abstracts into a PNG.")
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
parser.add_argument("--width", type=int, default=1000)
parser.add_argument("--layers", default="", help="comma-separated layer names to show; default all")
arguments = parser.parse_args()

options = db.LoadLayoutOptions()
config = db.LEFDEFReaderConfiguration()
config.lef_files = arguments.lef
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
options.lefdef_config = config

view = lay.LayoutView()
view.load_layout(arguments.def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

shown = set(name for name in arguments.layers.split(",") if name)
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    name = node.source.split("/")[0].split("@")[0].strip()
    if shown:
        node.visible = any(name.startswith(layer) for layer in shown)
    iterator.next()

view.zoom_fit()
height = int(arguments.width * view.box().height() / max(view.box().width(), 1))
view.save_image(arguments.png_file, arguments.width, height)
