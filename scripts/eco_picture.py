#!/usr/bin/env python3
"""Draws a small region of a routed DEF as a PNG: cell outlines, ECO cells, and the wiring of chosen nets."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

from eco_routes import lef_layers, read_route, statements

LAYER_COLOURS = {"M1": 0x4363d8, "M2": 0xe6194b, "M3": 0x3cb44b, "M4": 0xf58231,
                 "M5": 0x911eb4, "M6": 0x42d4f4, "M7": 0x9a6324, "M8": 0x808000, "M9": 0x000075}
CELL_GREY = 0xa0a0a0
HIGHLIGHT = 0xffe119


def fail(message):
    print(f"eco_picture: {message}", file=sys.stderr)
    sys.exit(1)


def lef_geometry(lef_paths):
    sizes = {}
    widths = {}
    for path in lef_paths:
        if not os.path.isfile(path):
            fail(f"LEF {path} not found")
        macro = None
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro = words[1]
                elif words[0] == "LAYER" and not line[0].isspace() and len(words) >= 2:
                    layer = words[1]
                elif words[0] == "END" and len(words) >= 2 and words[1] in (macro, layer):
                    macro = layer = None
                elif macro and words[0] == "SIZE" and len(words) >= 4:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif layer and words[0] == "WIDTH" and layer not in widths and len(words) >= 2:
                    widths[layer] = float(words[1])
    if not sizes:
        fail("no MACRO with a SIZE in the LEF files")
    return sizes, widths


def read_def(path, routing, lef_vias, sizes, wanted_net):
    if not os.path.isfile(path):
        fail(f"DEF {path} not found")
    design = {"units": None, "die": None, "cells": [], "pins": [], "nets": {}}
    via_layers = dict(lef_vias)
    for section, tokens, number in statements(path):
        where = f"{path}:{number}"
        if section is None:
            if tokens[0] == "UNITS":
                design["units"] = int(tokens[3])
            elif tokens[0] == "DIEAREA":
                numbers = [int(token) for token in tokens if re.fullmatch(r"-?\d+", token)]
                if len(numbers) != 4:
                    fail(f"{where}: DIEAREA is not a rectangle")
                design["die"] = numbers
            continue
        name = tokens[1].replace("\\", "")

        if section == "VIAS":
            layers = []
            for index, token in enumerate(tokens):
                if token == "LAYERS":
                    layers = tokens[index + 1:index + 4]
                elif token == "RECT":
                    layers.append(tokens[index + 1])
            via_layers[tokens[1]] = [layer for layer in routing if layer in layers]

        elif section == "COMPONENTS":
            master = tokens[2]
            if master not in sizes:
                fail(f"{where}: no LEF size for {master}")
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                    design["cells"].append((name, master, int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]))

        elif section == "PINS" and "SPECIAL" not in tokens:
            layer = shape = place = None
            net = tokens[tokens.index("NET") + 1] if "NET" in tokens else None
            for index, token in enumerate(tokens):
                if token == "LAYER":
                    layer = tokens[index + 1]
                    shape = [int(tokens[index + offset]) for offset in (3, 4, 7, 8)]
                elif token in ("PLACED", "FIXED"):
                    place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
            if layer and place:
                design["pins"].append((name, net, layer, shape, place))

        elif section == "NETS" and wanted_net(name):
            wiring = []
            for index, token in enumerate(tokens):
                if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and tokens[index - 1] == "+":
                    wiring += read_route(tokens, index + 1, routing, via_layers, f"{where} ({name})")[0]
            design["nets"][name] = wiring

    if not design["units"] or not design["die"] or not design["cells"]:
        fail(f"{path} has no units, die area or placed cells")
    return design


def transform(orient, x, y):
    """Applies a DEF pin orientation to a pin shape offset."""
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--box", type=float, nargs=4, metavar=("LEFT", "BOTTOM", "RIGHT", "TOP"), help="region in um")
    parser.add_argument("--margin", type=float, default=2.0, help="um around the ECO cells when no box is given")
    parser.add_argument("--cell", action="append", default=[], help="ECO cell, NAME or NAME=LABEL")
    parser.add_argument("--cell-pattern", help="regular expression for further ECO cells")
    parser.add_argument("--net", action="append", default=[])
    parser.add_argument("--net-pattern", help="regular expression for further nets")
    parser.add_argument("--net-labels", action="store_true", help="name every net beside its longest wire in the region")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    if not os.path.isdir(os.path.dirname(os.path.abspath(args.png_file))):
        fail(f"no folder for {args.png_file}")
    sizes, widths = lef_geometry(args.lef)
    routing, lef_vias = lef_layers(args.lef)
    net_pattern = re.compile(args.net_pattern) if args.net_pattern else None
    cell_pattern = re.compile(args.cell_pattern) if args.cell_pattern else None

    def wanted_net(name):
        return name in args.net or (net_pattern is not None and net_pattern.fullmatch(name) is not None)

    try:
        design = read_def(args.def_file, routing, lef_vias, sizes, wanted_net)
    except (IndexError, ValueError) as error:
        fail(f"{args.def_file}: cannot read a statement ({error})")
    scale = 1000.0 / design["units"]
    missing = [name for name in args.net if name not in design["nets"]]
    if missing:
        fail(f"{args.def_file} has no net {', '.join(missing)}")

    # ECO cells and their labels
    labels = dict(entry.split("=", 1) if "=" in entry else (entry, None) for entry in args.cell)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco_region")

    def placed_box(master, x, y, orient):
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left = int(round(x * scale))
        bottom = int(round(y * scale))
        return db.Box(left, bottom, left + int(round(width * 1000)), bottom + int(round(height * 1000)))

    highlighted = []
    for name, master, x, y, orient in design["cells"]:
        if name in labels or (cell_pattern is not None and cell_pattern.fullmatch(name)):
            role = re.fullmatch(r"spare_\d+_(.+)", name)
            label = labels.get(name) or (role.group(1) if role else name)
            highlighted.append((placed_box(master, x, y, orient), label, name))
    found = {name for _box, _label, name in highlighted}
    missing = [name for name in labels if name not in found]
    if missing:
        fail(f"{args.def_file} has no cell {', '.join(missing)}")

    # Region
    if args.box:
        region = db.DBox(*args.box).to_itype(layout.dbu)
    elif highlighted:
        region = db.Box()
        for outline, _label, _name in highlighted:
            region += outline
        margin = int(round(args.margin * 1000))
        region = region.enlarged(margin, margin)
    else:
        fail("give a --box or at least one ECO cell")
    pixel = region.width() / args.width

    # Layers, bottom first
    styles = []

    def new_layer(fill, frame=None, pattern=0, width=1):
        styles.append((fill, frame if frame is not None else fill, pattern, width))
        return layout.layer(len(styles), 0)

    cell_layer = new_layer(0xffffff, CELL_GREY, 1)
    eco_layer = new_layer(HIGHLIGHT, 0x000000, 0, 2)
    metal_layers = {name: new_layer(LAYER_COLOURS.get(name, 0x000000)) for name in routing}
    via_layer = new_layer(0x000000, 0x000000, 0)
    die_layer = new_layer(0x000000)
    leader_layer = new_layer(0x404040)
    backing_layer = new_layer(0xffffff, 0xc0c0c0, 0)
    text_layer = new_layer(0x000000)
    net_text_layers = {name: new_layer(LAYER_COLOURS.get(name, 0x000000)) for name in routing}
    cover_layer = new_layer(0xffffff)

    # Cells and die edge
    for name, master, x, y, orient in design["cells"]:
        outline = placed_box(master, x, y, orient)
        if outline.overlaps(region):
            top.shapes(cell_layer).insert(outline)
    for outline, _label, _name in highlighted:
        top.shapes(eco_layer).insert(outline)
    die = db.Box(*(int(round(value * scale)) for value in design["die"]))
    edge = int(3 * pixel)
    for side in (db.Box(die.left - edge, die.bottom, die.left, die.top), db.Box(die.right, die.bottom, die.right + edge, die.top),
                 db.Box(die.left, die.bottom - edge, die.right, die.bottom), db.Box(die.left, die.top, die.right, die.top + edge)):
        if side.overlaps(region):
            top.shapes(die_layer).insert(side & region.enlarged(edge, edge))

    # Wires, drawn at least 3 pixels wide and vias at least 4 so that they show at this zoom
    used = set()
    longest = {}
    via_size = int(max(4 * pixel, 20))
    for name, wiring in design["nets"].items():
        for element in wiring:
            if element[0] == "wire":
                _kind, layer, first, second = element
                half = int(max(widths.get(layer, 0.02) * 1000, 3 * pixel)) // 2
                wire = db.Box(int(first[0] * scale), int(first[1] * scale), int(second[0] * scale), int(second[1] * scale))
                wire = wire.enlarged(half, half) & region
                if not wire.empty():
                    top.shapes(metal_layers[layer]).insert(wire)
                    used.add(layer)
                    if name not in longest or max(wire.width(), wire.height()) > max(longest[name][0].width(), longest[name][0].height()):
                        longest[name] = (wire, layer)
            elif element[0] == "rect":
                _kind, layer, left, bottom, right, upper = element
                rect = db.Box(int(left * scale), int(bottom * scale), int(right * scale), int(upper * scale))
                if rect.overlaps(region):
                    top.shapes(metal_layers[layer]).insert(rect & region)
                    used.add(layer)
            else:
                _kind, via, x, y, _orient = element
                center = db.Point(int(x * scale), int(y * scale))
                if region.contains(center):
                    top.shapes(via_layer).insert(db.Box(center, center).enlarged(via_size // 2, via_size // 2))

    # Texts
    # KLayout's stroke font 3 has lower case and scales with the text size. Its mean advance is
    # about 0.9 of the size, which sizes the white backings and the label spacing.
    text_height = 13 * pixel
    extent = db.Box(region)
    labelled = []
    named = set()

    def text(string, left, bottom, backed=True, layer=text_layer):
        nonlocal extent
        label = db.Text(string, db.Trans(int(left), int(bottom)))
        label.size = int(text_height)
        label.halign = 0
        label.valign = 2
        top.shapes(layer).insert(label)
        top.shapes(cover_layer).insert(db.Box(int(left), int(bottom), int(left) + 1, int(bottom) + 1))
        outline = db.Box(int(left), int(bottom - 0.3 * text_height), int(left + len(string) * text_height * 0.9), int(bottom + text_height))
        if backed:
            top.shapes(backing_layer).insert(outline.enlarged(int(3 * pixel), int(3 * pixel)))
        extent += outline.enlarged(int(8 * pixel), int(8 * pixel))
        return outline

    # Pins inside the region
    for name, net, layer, shape, (x, y, orient) in design["pins"]:
        corners = [transform(orient, shape[0], shape[1]), transform(orient, shape[2], shape[3])]
        pin = db.Box(*(int(round((value + offset) * scale)) for value, offset in
                       ((corners[0][0], x), (corners[0][1], y), (corners[1][0], x), (corners[1][1], y))))
        if not pin.overlaps(region):
            continue
        top.shapes(metal_layers.get(layer, via_layer)).insert(pin)
        used.add(layer)
        if net in design["nets"]:
            named.add(net)
            labelled.append(text(name, pin.right + 6 * pixel, max(pin.bottom, region.bottom) - text_height - 6 * pixel))

    # ECO cell labels, stacked above their cells where neighbours would overlap
    # Labels sit in levels above the cell rows, each one tied to its cell by a leader line.
    placed = []
    level_pitch = 20 * pixel
    for outline, label, _name in sorted(highlighted, key=lambda entry: entry[0].center().x):
        width = len(label) * text_height * 0.9
        left = outline.center().x - width / 2
        level = 0
        while any(other_level == level and left < other_right + 12 * pixel and left + width + 12 * pixel > other_left
                  for other_left, other_right, other_level in placed):
            level += 1
        placed.append((left, left + width, level))
        bottom = outline.top + 10 * pixel + level * level_pitch
        top.shapes(leader_layer).insert(db.Box(int(outline.center().x - pixel / 2), outline.center().y,
                                               int(outline.center().x + pixel / 2), int(bottom)))
        labelled.append(text(label, left, bottom))

    # Net labels, moved up or down a step at a time until they clear the other labels
    if args.net_labels:
        labelled += [outline.enlarged(int(2 * pixel), int(2 * pixel)) for outline, _label, _name in highlighted]
        for name, (wire, layer) in sorted(longest.items(), key=lambda entry: entry[1][0].center().x):
            if name in named:
                continue
            width = len(name) * text_height * 0.9
            left = min(max(wire.center().x - width / 2, region.left), region.right - width)
            for step in (0, 1, -1, 2, -2, 3, -3, 4, -4):
                bottom = wire.center().y + 5 * pixel + step * level_pitch
                outline = db.Box(int(left), int(bottom - 0.3 * text_height), int(left + width), int(bottom + text_height))
                if not any(outline.enlarged(int(4 * pixel), int(4 * pixel)).overlaps(other) for other in labelled):
                    break
            labelled.append(text(name, left, bottom, layer=net_text_layers[layer]))

    # Key
    key_top = region.bottom - 10 * pixel
    left = region.left + 4 * pixel
    entries = [(cell_layer, "cell"), (eco_layer, "ECO cell")] + \
              [(metal_layers[layer], layer) for layer in routing if layer in used] + [(via_layer, "via")]
    for layer, label in entries:
        swatch = db.Box(int(left), int(key_top - 14 * pixel), int(left + 24 * pixel), int(key_top))
        top.shapes(layer).insert(swatch)
        box = text(label, left + 30 * pixel, key_top - 14 * pixel, False)
        left = box.right + 18 * pixel
    shown_name = os.path.join(os.path.basename(os.path.dirname(os.path.abspath(args.def_file))), os.path.basename(args.def_file))
    caption = (f"{shown_name}  ({region.left / 1000:.1f}, {region.bottom / 1000:.1f}) to "
               f"({region.right / 1000:.1f}, {region.top / 1000:.1f}) um, wires widened to 3 px")
    text(caption, region.left + 4 * pixel, key_top - 40 * pixel, False)

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-font", "3")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, (fill, frame, pattern, width) in enumerate(styles):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{index + 1}/0"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    picture = db.Box(region.left, extent.bottom, region.right, extent.top)
    height = int(round(args.width * picture.height() / picture.width()))
    view.save_image_with_options(args.png_file, args.width, height, 0, 1, 0, picture.to_dtype(layout.dbu), False)
    print(f"eco_picture: {len(highlighted)} ECO cells and {len(design['nets'])} nets drawn into {args.png_file} ({args.width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
