#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_image.py
# PNG picture of placed cells coloured by unit
# ----------------------------------------------------------------------------
# usage: $PYTHON_EXE tools/layout_image.py BOXES.json PICTURE.png [--width N]

import argparse
import json
import os
import tempfile

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "u_transform":                  0x3b7dd8,
    "u_spectral.u_rotator":         0xe08a1e,
    "u_spectral.u_term_accumulate": 0xc0392b,
    "u_spectral":                   0xf2c14e,
    "u_newton":                     0x27ae60,
    "u_coef_port":                  0x16a085,
    "u_regfile":                    0x8e44ad,
    "u_control":                    0xd35400,
    "other":                        0xc8c8c8,
    "clock":                        0x000000,
    "macro":                        0x2c3e50,
}

parser = argparse.ArgumentParser(description="Draws placed cells coloured by unit into a PNG.")
parser.add_argument("boxes")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=1200)
arguments = parser.parse_args()

with open(arguments.boxes) as handle:
    data = json.load(handle)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("imdc")
indices = {}
for number, (group, boxes) in enumerate([("outline", [data["die"], data["core"]])] + list(data["groups"].items())):
    indices[group] = layout.layer(number + 1, 0, group)
    for x0, y0, x1, y1 in boxes:
        top.shapes(indices[group]).insert(db.DBox(x0, y0, x1, y1))

scratch = tempfile.NamedTemporaryFile(suffix=".oas", delete=False)
scratch.close()
layout.write(scratch.name)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(scratch.name, True)
view.max_hier()
os.unlink(scratch.name)

names = list(indices)
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    group = names[properties.source_layer - 1]
    colour = COLOURS.get(group, 0x000000)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if group == "outline" else (5 if group == "macro" else 0)
    iterator.next()

die = db.DBox(*data["die"])
height = int(arguments.width * die.height() / die.width())
view.zoom_box(die.enlarged(1.0, 1.0))
view.save_image(arguments.png_file, arguments.width, height)
