#!/usr/bin/env python3
"""Draws a placed or routed DEF as a PNG, with cells coloured by the unit they belong to."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("correlation.lane", "#e6194b", "correlator lanes"),
    ("correlation.squares", "#f58231", "power unit"),
    ("correlation.packer", "#ffe119", "plane packer"),
    ("correlation", "#bfef45", "window, taps, tiles, control"),
    ("strip", "#3cb44b", "strip banks"),
    ("sums", "#42d4f4", "harmonic sum"),
    ("axi", "#4363d8", "AXI master"),
    ("jobs", "#911eb4", "sequencer"),
    ("parser", "#f032e6", "command parser"),
    ("commands", "#a9a9a9", "command FIFO"),
    ("candidates", "#808000", "candidate FIFO"),
    ("", "#d0d0d0", "other cells"),
]


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("celery_hsum")
    layers = [layout.layer(index + 1, 0) for index in range(len(UNITS) + 2)]
    macro_layer = layers[len(UNITS)]
    outline_layer = layers[len(UNITS) + 1]

    units_per_micron = 1000.0
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    placed = 0
    in_components = False
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units_per_micron = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                box = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
                top.shapes(outline_layer).insert(db.Path([db.Point(box.left, box.bottom), db.Point(box.right, box.bottom),
                                                          db.Point(box.right, box.top), db.Point(box.left, box.top),
                                                          db.Point(box.left, box.bottom)], 400))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = component.match(line)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                if master not in sizes:
                    continue
                width, height = sizes[master]
                if orient in ("R90", "R270", "MXR90", "MYR90"):
                    width, height = height, width
                scale = 1000.0 / units_per_micron
                left = int(int(x) * scale)
                bottom = int(int(y) * scale)
                box = db.Box(left, bottom, left + int(width * 1000), bottom + int(height * 1000))
                if master.startswith("fakeram"):
                    top.shapes(macro_layer).insert(box)
                    continue
                if master.startswith(("TAPCELL", "FILLER", "DECAP")):
                    continue
                clean = name.replace("\\", "")
                for index, (prefix, _colour, _label) in enumerate(UNITS):
                    if clean.startswith(prefix):
                        top.shapes(layers[index]).insert(box)
                        break
                placed += 1
    if placed == 0:
        print("layout_picture: no placed cell found in", args.def_file, file=sys.stderr)
        return 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, (_prefix, colour, label) in enumerate(UNITS):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{index + 1}/0"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0
        properties.name = label
        view.insert_layer(view.end_layers(), properties)
    for source, colour, pattern in ((f"{len(UNITS) + 1}/0", 0x303030, 5), (f"{len(UNITS) + 2}/0", 0x000000, 0)):
        properties = lay.LayerPropertiesNode()
        properties.source = source
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * top.bbox().height() / max(1, top.bbox().width()))
    view.save_image(args.png_file, args.width, height)
    print(f"layout_picture: {placed} cells drawn into {args.png_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
