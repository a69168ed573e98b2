#!/usr/bin/env python3
"""Draws a placed or routed DEF as a PNG with cells coloured by unit, the floorplan marked and a key."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units in data-flow order, each under its heading in the key. A cell belongs to the unit with
# the longest prefix that ends at a hierarchy boundary of its name.
UNITS = [
    ("commands", "#a9a9a9", "command FIFO", "Control and AXI"),
    ("parser", "#f032e6", "command parser", "Control and AXI"),
    ("jobs", "#911eb4", "sequencer", "Control and AXI"),
    ("axi", "#4363d8", "AXI master", "Control and AXI"),
    ("", "#d0d0d0", "other cells", "Control and AXI"),
    ("correlation", "#bfef45", "tiles, taps, control", "Correlation"),
    ("correlation.lane_window", "#9a6324", "bin window", "Correlation"),
    ("correlation.lane", "#e6194b", "correlator lanes", "Correlation"),
    ("correlation.squares", "#f58231", "power unit", "Correlation"),
    ("correlation.packer", "#ffe119", "plane packer", "Correlation"),
    ("strip", "#3cb44b", "strip banks", "Harmonics"),
    ("sums", "#42d4f4", "harmonic sum", "Harmonics"),
    ("candidates", "#808000", "candidate FIFO", "Harmonics"),
]

# Port groups, each drawn in the colour of the unit behind it
PIN_GROUPS = [
    (r"m_axi_(ar|aw|b)", "#4363d8", ["AR, AW, B"]),
    (r"m_axi_r", "#4363d8", ["R"]),
    (r"m_axi_w", "#4363d8", ["W"]),
    (r"core_clk$", "#000000", ["core_clk"]),
    (r"cmd_", "#a9a9a9", ["cmd"]),
    (r"cand_", "#808000", ["cand"]),
    (r"(ctl_clk|core_rst_n|ctl_rst_n)$", "#000000", ["ctl_clk", "resets"]),
    (r"(test_mode|scan_)", "#606060", ["scan"]),
    (r"", "#000000", ["other"]),
]

SKIPPED_MASTERS = ("TAPCELL", "FILLER", "DECAP")


def fail(message):
    print(f"layout_picture: {message}", file=sys.stderr)
    sys.exit(1)


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        if not os.path.isfile(path):
            fail(f"LEF {path} not found")
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    try:
                        sizes[name] = (float(words[1]), float(words[3]))
                    except ValueError:
                        fail(f"{path}: cannot read the size of {name}: {line.strip()}")
    if not sizes:
        fail("no MACRO with a SIZE in the LEF files")
    return sizes


def flow_setting(config_path, name):
    if not os.path.isfile(config_path):
        fail(f"flow settings {config_path} not found")
    pattern = re.compile(rf"^\s*(?:export\s+)?{name}\s*[:?]?=\s*(\S+)\s*$")
    with open(config_path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                try:
                    return float(match.group(1))
                except ValueError:
                    fail(f"{config_path}: {name} is not a number: {match.group(1)}")
    fail(f"{config_path} does not set {name}")


def read_def(path, sizes):
    if not os.path.isfile(path):
        fail(f"DEF {path} not found")
    design = {"units": None, "die": None, "rows": [], "cells": [], "srams": [], "pins": [], "channels": []}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;")
    row = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
    placed_pin = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    blockage = re.compile(r"^\s*-\s+PLACEMENT\s+\+\s+SOFT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    missing = {}
    section = None
    pin_name = None
    pin_special = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("UNITS DISTANCE MICRONS"):
                match = re.match(r"UNITS DISTANCE MICRONS\s+(\d+)\s*;", line)
                if not match:
                    fail(f"{path}:{number}: cannot read the units: {line.strip()}")
                design["units"] = float(match.group(1))
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    fail(f"{path}:{number}: DIEAREA is not a rectangle")
                design["die"] = numbers
            elif line.startswith("ROW "):
                match = row.match(line)
                if not match:
                    fail(f"{path}:{number}: cannot read the row: {line.strip()}")
                design["rows"].append([int(value) for value in match.groups()])
            elif re.match(r"^(COMPONENTS|PINS|BLOCKAGES)\s", line):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS" and line.lstrip().startswith("-"):
                match = component.match(line)
                if not match:
                    fail(f"{path}:{number}: cannot read the component: {line.strip()}")
                name, master, x, y, orient = match.groups()
                if master.startswith(SKIPPED_MASTERS):
                    continue
                if master not in sizes:
                    missing[master] = missing.get(master, 0) + 1
                    continue
                entry = (name.replace("\\", ""), master, int(x), int(y), orient)
                design["srams" if master.startswith("fakeram") else "cells"].append(entry)
            elif section == "PINS":
                if line.lstrip().startswith("- "):
                    pin_name = line.split()[1].replace("\\", "")
                    pin_special = "+ SPECIAL" in line
                match = placed_pin.search(line)
                if match and pin_name and not pin_special:
                    design["pins"].append((pin_name, int(match.group(1)), int(match.group(2))))
                    pin_name = None
            elif section == "BLOCKAGES":
                match = blockage.match(line)
                if match:
                    design["channels"].append([int(value) for value in match.groups()])
    if missing:
        listed = ", ".join(sorted(missing)[:5])
        fail(f"no LEF size for {len(missing)} masters of {sum(missing.values())} instances ({listed} ...)")
    for key, what in (("units", "UNITS DISTANCE MICRONS"), ("die", "DIEAREA"), ("rows", "ROW"),
                      ("cells", "placed standard cell"), ("srams", "placed SRAM"), ("pins", "placed signal pin")):
        if not design[key]:
            fail(f"{path} has no {what}")
    return design


def sram_role(name):
    match = re.search(r"memory\[(\d+)\]\.spectrum_memory", name)
    if match:
        index = int(match.group(1))
        return [f"S{index} spectrum", f"tile pair {index // 2}"]
    if "template_memory" in name:
        return ["T template", "32 trials x 64 taps"]
    match = re.search(r"strip\[(\d+)\]\.bank_memory", name)
    if match:
        harmonic = int(match.group(1)) + 1
        return [f"H{harmonic} strip bank", f"stride {harmonic}, 2 halves"]
    fail(f"no role known for the SRAM {name}")


def unit_index(name):
    best = None
    for index, (prefix, _colour, _label, _heading) in enumerate(UNITS):
        boundary = name[len(prefix):len(prefix) + 1]
        if prefix and (not name.startswith(prefix) or boundary.isalnum() or boundary == "_"):
            continue
        if best is None or len(prefix) > len(UNITS[best][0]):
            best = index
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "config.mk"))
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    if not os.path.isdir(os.path.dirname(os.path.abspath(args.png_file))):
        fail(f"no folder for {args.png_file}")
    sizes = macro_sizes(args.lef)
    ctl_band_width = flow_setting(args.config, "CTL_BAND_WIDTH")
    design = read_def(args.def_file, sizes)
    scale = 1000.0 / design["units"]

    def box(left, bottom, right, top):
        return db.Box(int(round(left * scale)), int(round(bottom * scale)), int(round(right * scale)), int(round(top * scale)))

    def placed_box(master, x, y, orient):
        width, height = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90", "E", "W", "FE", "FW"):
            width, height = height, width
        left = int(round(x * scale))
        bottom = int(round(y * scale))
        return db.Box(left, bottom, left + int(round(width * 1000)), bottom + int(round(height * 1000)))

    # Die and core
    die = box(*design["die"])
    row_heights = sorted({row[1] for row in design["rows"]})
    steps = [upper - lower for lower, upper in zip(row_heights, row_heights[1:]) if upper > lower]
    if not steps:
        fail(f"{args.def_file} has a single row height, the row pitch is unknown")
    row_pitch = min(steps)
    core = box(min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
               max(row[0] + row[2] * row[4] for row in design["rows"]), max(row[1] for row in design["rows"]) + row_pitch)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("celery_hsum")
    styles = []

    def new_layer(fill, frame=None, pattern=0, width=1, line_style=None):
        styles.append((fill, frame if frame is not None else fill, pattern, width, line_style))
        return layout.layer(len(styles), 0)

    # Layers, bottom first
    channel_layer = new_layer(0x909090, 0xffffff, 3)
    unit_layers = [new_layer(int(colour[1:], 16)) for _prefix, colour, _label, _heading in UNITS]
    sram_layer = new_layer(0xc0c0c0, 0x000000, 5)
    band_layer = new_layer(0x000000, 0x000000, 1, 2, 2)
    spare_layer = new_layer(0x000000, 0xffffff, 0, 1)
    pin_layers = [new_layer(int(colour[1:], 16)) for _pattern, colour, _labels in PIN_GROUPS]
    outline_layer = new_layer(0x000000)
    backing_layer = new_layer(0xffffff)
    text_layer = new_layer(0x000000, 0x000000, 1)
    cover_layer = new_layer(0xffffff)

    # Texts
    # A text has no extent of its own in the layout, so its box is estimated from the stroke
    # font's mean advance of 0.75 of the text size, to size the picture and the white backings.
    # KLayout marks every text origin with a dot. A white dot on the top layer hides it, so no text
    # is centred, which would put its origin on a glyph.
    text_size = die.height() / 52.0
    extent = db.Box(die)

    def text_box(string, x, y, size, halign, valign, rotate):
        length = len(string) * size * 0.75
        start = -length * halign / 2.0
        low = -size * (2 - valign) / 2.0
        if rotate:
            return db.Box(int(x - low - size), int(y + start), int(x - low), int(y + start + length))
        return db.Box(int(x + start), int(y + low), int(x + start + length), int(y + low + size))

    def text(string, x, y, size=text_size, halign=0, valign=1, rotate=False, backed=False):
        nonlocal extent
        label = db.Text(string, db.Trans(db.Trans.R90 if rotate else db.Trans.R0, int(x), int(y)))
        label.size = int(size)
        label.halign = halign
        label.valign = valign
        top.shapes(text_layer).insert(label)
        top.shapes(cover_layer).insert(db.Box(int(x), int(y), int(x) + 1, int(y) + 1))
        outline = text_box(string, x, y, size, halign, valign, rotate)
        if backed:
            top.shapes(backing_layer).insert(outline.enlarged(int(size * 0.3), int(size * 0.3)))
        extent += outline

    top.shapes(outline_layer).insert(db.Path([db.Point(die.left, die.bottom), db.Point(die.right, die.bottom),
                                              db.Point(die.right, die.top), db.Point(die.left, die.top),
                                              db.Point(die.left, die.bottom)], 400))

    # Cells by unit, and the spare-cell groups drawn larger than life so that they show
    spare_groups = {}
    for name, master, x, y, orient in design["cells"]:
        cell_box = placed_box(master, x, y, orient)
        match = re.match(r"(spare_\d+)_", name)
        if match:
            spare_groups[match.group(1)] = spare_groups.get(match.group(1), db.Box()) + cell_box
            continue
        top.shapes(unit_layers[unit_index(name)]).insert(cell_box)
    for group in spare_groups.values():
        top.shapes(spare_layer).insert(group.enlarged(300, 1200))

    # SRAMs by role
    srams = []
    for name, master, x, y, orient in design["srams"]:
        outline = placed_box(master, x, y, orient)
        srams.append((outline, sram_role(name)))
        top.shapes(sram_layer).insert(outline)
    sram_text = min(min(outline.width() / 4.0, (outline.height() - text_size) / (0.75 * max(len(line) for line in lines)))
                    for outline, lines in srams)
    sram_text = min(sram_text, text_size)
    for outline, lines in srams:
        for index, line in enumerate(lines):
            column = outline.center().x + (index - (len(lines) - 1) / 2.0) * sram_text * 1.4
            text(line, column, outline.bottom + text_size * 0.5, sram_text, 0, 1, True)

    # SRAM pin channels
    for left, bottom, right, top_edge in design["channels"]:
        top.shapes(channel_layer).insert(box(left, bottom, right, top_edge))

    # Bands
    # The AXI band is what the SRAM columns leave below the core top. The ctl_clk band is the flow's
    # CTL_BAND_WIDTH, checked against the west column so that a stale setting cannot mislabel it.
    column_top = max(outline.top for outline, _lines in srams)
    column_left = min(outline.left for outline, _lines in srams)
    ctl_right = core.left + int(round(ctl_band_width * 1000))
    if abs(column_left - ctl_right) > 10:
        fail(f"the SRAM columns start {(column_left - core.left) / 1000:.3f} um east of the core edge, "
             f"but {args.config} sets CTL_BAND_WIDTH {ctl_band_width:g}")
    axi_band = db.Box(core.left, column_top, core.right, core.top)
    ctl_band = db.Box(core.left, core.bottom, ctl_right, column_top)
    top.shapes(band_layer).insert(axi_band)
    top.shapes(band_layer).insert(ctl_band)
    text("AXI band", axi_band.right - text_size, axi_band.center().y, text_size, 2, 1, backed=True)
    text("ctl_clk band", ctl_band.center().x, ctl_band.bottom + text_size, text_size, 0, 1, True, True)

    # Pins
    tick = text_size * 0.9
    gap = text_size * 0.3
    edges = {"north": [], "south": [], "west": [], "east": []}
    for name, x, y in design["pins"]:
        point = db.Point(int(round(x * scale)), int(round(y * scale)))
        group = next(index for index, (pattern, _colour, _labels) in enumerate(PIN_GROUPS) if re.match(pattern, name))
        distances = {"north": die.top - point.y, "south": point.y - die.bottom,
                     "west": point.x - die.left, "east": die.right - point.x}
        edge = min(distances, key=distances.get)
        edges[edge].append((point.x if edge in ("north", "south") else point.y, group))
        if edge == "north":
            mark = db.Box(point.x - 150, die.top + gap, point.x + 150, die.top + gap + tick)
        elif edge == "south":
            mark = db.Box(point.x - 150, die.bottom - gap - tick, point.x + 150, die.bottom - gap)
        elif edge == "west":
            mark = db.Box(die.left - gap - tick, point.y - 150, die.left - gap, point.y + 150)
        else:
            mark = db.Box(die.right + gap, point.y - 150, die.right + gap + tick, point.y + 150)
        top.shapes(pin_layers[group]).insert(mark)

    # Pin labels, one for each run of neighbouring pins of a group
    reach = gap * 2 + tick
    for edge, pins in edges.items():
        runs = []
        for along, group in sorted(pins):
            if runs and runs[-1][0] == group:
                runs[-1][2] = along
            else:
                runs.append([group, along, along])
        for group, start, end in runs:
            lines = PIN_GROUPS[group][2]
            middle = (start + end) / 2.0
            for index, line in enumerate(lines):
                offset = (index - (len(lines) - 1) / 2.0) * text_size * 1.2
                left = middle - len(line) * text_size * 0.75 / 2.0
                if edge == "north":
                    text(line, left, die.top + reach + offset, text_size, 0, 2)
                elif edge == "south":
                    text(line, left, die.bottom - reach - offset, text_size, 0, 0)
                elif edge == "west":
                    text(line, die.left - reach, middle - offset, text_size, 2, 1)
                else:
                    text(line, die.right + reach, middle - offset, text_size, 0, 1)

    # Key
    swatch = text_size * 2.4
    line_height = text_size * 1.5
    columns = []
    for index, (_prefix, _colour, label, heading) in enumerate(UNITS):
        if not columns or columns[-1][0] != heading:
            columns.append((heading, []))
        columns[-1][1].append((unit_layers[index], label))
    columns.append(("Floorplan", [(sram_layer, "SRAM, role inside"), (channel_layer, "SRAM pin channel"),
                                  (band_layer, "AXI, ctl_clk bands"), (spare_layer, "spare-cell group"),
                                  (pin_layers[0], "pins (unit colour)")]))
    widths = [swatch + text_size * (2.0 + 0.75 * max(len(label) for _layer, label in entries)) for _heading, entries in columns]
    pitch = max(max(widths), die.width() / len(columns))
    heading_line = min(extent.bottom, die.bottom) - text_size * 1.5
    for number, (heading, entries) in enumerate(columns):
        left = die.left + pitch * number
        text(heading, left, heading_line, text_size * 1.1)
        for row, (layer, label) in enumerate(entries):
            middle = heading_line - line_height * (row + 1.1)
            sample = db.Box(int(left), int(middle - text_size * 0.5), int(left + swatch), int(middle + text_size * 0.5))
            if layer in pin_layers:
                for index in range(6):
                    x = sample.left + index * sample.width() // 5
                    top.shapes(layer).insert(db.Box(x - 150, sample.bottom, x + 150, sample.top))
            else:
                top.shapes(layer).insert(sample)
            text(label, left + swatch + text_size * 0.7, middle, text_size)

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "3")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, (fill, frame, pattern, width, line_style) in enumerate(styles):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{index + 1}/0"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = width
        if line_style is not None:
            properties.line_style = line_style
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    margin = int(text_size * 0.5)
    picture = (extent + top.bbox()).enlarged(margin, margin).to_dtype(layout.dbu)
    height = int(round(args.width * picture.height() / picture.width()))
    view.save_image_with_options(args.png_file, args.width, height, 0, 1, 0, picture, False)
    print(f"layout_picture: {len(design['cells'])} cells, {len(spare_groups)} spare-cell groups and {len(srams)} SRAMs drawn into {args.png_file} ({args.width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
