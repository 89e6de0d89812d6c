#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_handoff import faults, read_lef

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--level", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=800)
args = parser.parse_args()

size, pins, obstructions = read_lef(args.lef, args.level)
if faults:
    sys.exit(1)

# SHAPES
# Obstructions of every metal in grey, signal pins in blue, supply pins in red (VDD)
# and green (VSS). Pins are drawn at least 0.4 um across, or they vanish at this scale.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(args.level)
layers = {name: layout.layer(index, 0) for index, name in enumerate(("outline", "obs", "signal", "VDD", "VSS"))}


def box(rect, grow=0.0):
    x0, y0, x1, y1 = rect
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    half_x, half_y = max(x1 - x0, grow) / 2, max(y1 - y0, grow) / 2
    return db.DBox(cx - half_x, cy - half_y, cx + half_x, cy + half_y)


top.shapes(layers["outline"]).insert(db.DBox(0, 0, *size))
for name, rects in obstructions.items():
    if name.startswith("M"):
        for rect in rects:
            top.shapes(layers["obs"]).insert(box(rect))
for name, pin in pins.items():
    target = layers[pin["use"] == "POWER" and "VDD" or pin["use"] == "GROUND" and "VSS" or "signal"]
    for _, rect in pin["rects"]:
        top.shapes(target).insert(box(rect, 0.4))

# VIEW
view = lay.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = args.level
colours = {"outline": 0x000000, "obs": 0xb0b0b0, "signal": 0x1f4fd0, "VDD": 0xd02020, "VSS": 0x209020}
for name, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 1 if name == "outline" else 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(db.DBox(-2, -2, size[0] + 2, size[1] + 2))
height = round(args.width * (size[1] + 4) / (size[0] + 4))
view.save_image(args.png, args.width, height)
print(f"picture: {args.png}, {args.width} x {height}")
