#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

MARKER = re.compile(r"violation type: (.*)\n\s*srcs: .*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - "
                    r"\(([\d.]+), ([\d.]+)\) on Layer (\S+)")


def parse():
    parser = argparse.ArgumentParser(
        description="Zoomed pictures of a routed layout with the router check's markers.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--markers", required=True, help="report of drt::check_drc")
    parser.add_argument("--lef", action="append", default=[], help="LEF beyond the kit's")
    parser.add_argument("--window", action="append", required=True,
                        help="name:x0,y0,x1,y1 in microns")
    parser.add_argument("--out", required=True, help="folder of the pictures")
    return parser.parse_args()


def main():
    args = parse()
    platform = os.environ["PLATFORM_DIR"]

    # LAYOUT
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.macro_resolution_mode = 1
    lefdef.lef_files = sorted(glob.glob(f"{platform}/lef/asap7_tech*.lef")) \
        + sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_*.lef")) \
        + [f"{platform}/lef/fakeregfile_128x64.lef", f"{platform}/lef/fakeram7_128x64.lef"] \
        + args.lef
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # MARKERS
    # Each marker is drawn on a layer of its own, grown by 10 nm so that a marker of
    # zero width still shows.
    with open(args.markers) as handle:
        text = handle.read()
    markers = MARKER.findall(text)
    if text.strip() and not markers:
        sys.exit(f"FAIL no marker could be read from {args.markers}")
    marker_layer = layout.layer(db.LayerInfo(999, 0, "markers"))
    for rule, x0, y0, x1, y1, layer in markers:
        box = db.DBox(float(x0), float(y0), float(x1), float(y1)).enlarged(0.01, 0.01)
        top.shapes(marker_layer).insert(box)
    print(f"{len(markers)} markers read")

    # PICTURES
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.show_layout(layout, False)
    view.max_hier()

    # Only M4 to M7 and their vias are drawn, since the M8 and M9 mesh would cover the
    # pins. The layer numbers are those that the DEF reader gives the kit's layers.
    colours = {18: 0x2060ff, 19: 0x000000, 20: 0xff8000, 21: 0x000000, 22: 0x00a040,
               23: 0x000000, 24: 0xa000c0, 999: 0xff0000}
    view.add_missing_layers()
    props = view.begin_layers()
    while not props.at_end():
        node = props.current().dup()
        layer = node.source_layer
        node.visible = layer in colours
        if layer in colours:
            node.frame_color = colours[layer]
            node.fill_color = colours[layer]
            node.dither_pattern = 0 if layer in (19, 21, 23) else (1 if layer == 999 else 5)
            node.width = 3 if layer == 999 else 1
        view.set_layer_properties(props, node)
        props.next()

    os.makedirs(args.out, exist_ok=True)
    for window in args.window:
        name, box = window.split(":")
        x0, y0, x1, y1 = (float(value) for value in box.split(","))
        view.zoom_box(db.DBox(x0, y0, x1, y1))
        path = os.path.join(args.out, f"pin_edge_{name}.png")
        view.save_image(path, int((x1 - x0) / 0.004), int((y1 - y0) / 0.004))
        print(f"wrote {path}")


if __name__ == "__main__":
    main()
