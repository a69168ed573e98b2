#!/usr/bin/env python3
"""Lists the nets, cells and connections that differ between two routed DEFs of the block."""

import argparse
import hashlib
import os
import sys

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_OPTIONS = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN", "ESTCAP", "FREQUENCY"}
ROUTE_KINDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def fail(message):
    print(f"eco_routes: {message}", file=sys.stderr)
    sys.exit(1)


def lef_layers(lef_paths):
    routing = []
    vias = {}
    for path in lef_paths:
        if not os.path.isfile(path):
            fail(f"LEF {path} not found")
        block = None
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("LAYER", "VIA") and not line[0].isspace() and len(words) >= 2:
                    block, name = words[0], words[1]
                    if block == "VIA":
                        vias[name] = []
                elif words[0] == "END" and len(words) >= 2 and words[1] == name:
                    block = name = None
                elif block == "LAYER" and words[:2] == ["TYPE", "ROUTING"] and name not in routing:
                    routing.append(name)
                elif block == "VIA" and words[0] == "LAYER":
                    vias[name].append(words[1])
    if not routing:
        fail("no routing layer in the LEF files")
    vias = {name: [layer for layer in layers if layer in routing] for name, layers in vias.items()}
    return routing, vias


def statements(path):
    """Yields (section, tokens, line number) for every statement, with sections checked against their counts."""
    section = None
    expected = 0
    found = 0
    tokens = []
    start = 0
    ended = False
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None and not tokens:
                if words[0] == "END" and words[1:] == ["DESIGN"]:
                    ended = True
                    break
                if len(words) == 3 and words[2] == ";" and words[1].isdigit():
                    section, expected, found = words[0], int(words[1]), 0
                    continue
                if words == ["PROPERTYDEFINITIONS"]:
                    section, expected, found = words[0], None, 0
                    continue
            if section and not tokens and words == ["END", section]:
                if expected is not None and found != expected:
                    fail(f"{path}:{number}: {section} holds {found} statements, its header says {expected}")
                section = None
                continue
            if not tokens:
                start = number
            tokens.extend(words)
            if tokens[-1] == ";":
                if section:
                    found += 1
                yield section, tokens, start
                tokens = []
    if tokens or section:
        fail(f"{path}: ends inside {section or 'a statement'} from line {start}")
    if not ended:
        fail(f"{path}: no END DESIGN, the file is truncated")


def read_route(tokens, position, routing, via_layers, where):
    """Reads wiring from tokens[position] up to the next '+' or ';'."""
    elements = []
    layer = None
    point = None
    while tokens[position] not in ("+", ";"):
        token = tokens[position]
        if token == "NEW" or layer is None:
            if token == "NEW":
                position += 1
            layer = tokens[position]
            if layer not in routing:
                fail(f"{where}: {layer} is not a routing layer of the LEF")
            point = None
            position += 1
        elif token == "(":
            end = tokens.index(")", position)
            values = tokens[position + 1:end]
            if len(values) not in (2, 3):
                fail(f"{where}: cannot read the point {' '.join(tokens[position:end + 1])}")
            try:
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
            except (TypeError, ValueError):
                fail(f"{where}: cannot read the point {' '.join(tokens[position:end + 1])}")
            extension = values[2] if len(values) == 3 else ""
            new_point = (x, y, extension)
            if point is not None:
                elements.append(("wire", layer) + tuple(sorted((point, new_point))))
            point = new_point
            position = end + 1
        elif token == "RECT" and point is not None and tokens[position + 1] == "(" and tokens[position + 6] == ")":
            try:
                left, bottom, right, top = (int(value) for value in tokens[position + 2:position + 6])
            except ValueError:
                fail(f"{where}: cannot read the patch {' '.join(tokens[position:position + 7])}")
            elements.append(("rect", layer, point[0] + left, point[1] + bottom, point[0] + right, point[1] + top))
            position += 7
        elif token in via_layers and point is not None:
            orient = ""
            if tokens[position + 1] in ORIENTS:
                orient = tokens[position + 1]
                position += 1
            elements.append(("via", token, point[0], point[1], orient))
            others = [name for name in via_layers[token] if name != layer]
            if len(others) != 1:
                fail(f"{where}: via {token} does not connect {layer} to one other layer")
            layer = others[0]
            position += 1
        else:
            fail(f"{where}: cannot read the wiring at '{token}' (via without LEF or DEF definition?)")
    return elements, position


def read_def(path, routing, lef_vias):
    if not os.path.isfile(path):
        fail(f"DEF {path} not found")
    design = {"units": None, "cells": {}, "pins": {}, "nets": {}, "hashes": {}}
    via_layers = dict(lef_vias)
    for section, tokens, number in statements(path):
        where = f"{path}:{number}"
        if section is None:
            if tokens[0] == "UNITS":
                try:
                    design["units"] = int(tokens[3])
                except (IndexError, ValueError):
                    fail(f"{where}: cannot read the units")
            if tokens[0] in ("DIEAREA", "ROW", "TRACKS", "GCELLGRID"):
                design["hashes"].setdefault("floorplan", hashlib.sha1()).update(" ".join(tokens).encode())
            continue
        if tokens[0] != "-" or len(tokens) < 3:
            fail(f"{where}: cannot read the {section} statement {' '.join(tokens[:6])}")
        name = tokens[1].replace("\\", "")

        if section == "VIAS":
            layers = []
            for index, token in enumerate(tokens):
                if token == "LAYERS":
                    layers = tokens[index + 1:index + 4]
                elif token == "RECT":
                    layers.append(tokens[index + 1])
            via_layers[tokens[1]] = sorted({layer for layer in layers if layer in routing}, key=routing.index)
            design["hashes"].setdefault("vias", hashlib.sha1()).update(" ".join(tokens).encode())

        elif section == "COMPONENTS":
            master = tokens[2]
            place = None
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                    try:
                        place = (token, int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
                    except (IndexError, ValueError):
                        fail(f"{where}: cannot read the placement of {name}")
                elif token == "UNPLACED" and tokens[index - 1] == "+":
                    place = ("UNPLACED",)
            if place is None:
                fail(f"{where}: {name} has no placement status")
            design["cells"][name] = (master, place)

        elif section == "PINS":
            design["pins"][name] = " ".join(tokens)

        elif section == "NETS":
            connections = set()
            position = 2
            while tokens[position] == "(":
                end = tokens.index(")", position)
                if end - position < 3:
                    fail(f"{where}: cannot read a connection of {name}")
                connections.add((tokens[position + 1].replace("\\", ""), tokens[position + 2]))
                position = end + 1
            elements = None
            while tokens[position] != ";":
                if tokens[position] != "+":
                    fail(f"{where}: cannot read net {name} at '{tokens[position]}'")
                option = tokens[position + 1]
                if option in ROUTE_KINDS:
                    wiring, position = read_route(tokens, position + 2, routing, via_layers, f"{where} ({name})")
                    elements = (elements or []) + wiring
                elif option in NET_OPTIONS:
                    position += 3
                else:
                    fail(f"{where}: net {name} has the option + {option}, which is not read")
            design["nets"][name] = (connections, None if elements is None else sorted(elements))

        else:
            design["hashes"].setdefault(section.lower(), hashlib.sha1()).update(" ".join(tokens).encode())

    for key, what in (("units", "UNITS DISTANCE MICRONS"), ("cells", "COMPONENTS"), ("nets", "NETS")):
        if not design[key]:
            fail(f"{path} has no {what}")
    design["via_layers"] = via_layers
    return design


def wiring_summary(elements, units, via_layers, routing):
    if elements is None:
        return "unrouted", []
    length = 0
    layers = set()
    for element in elements:
        if element[0] == "wire":
            _kind, layer, first, second = element
            length += abs(first[0] - second[0]) + abs(first[1] - second[1])
            layers.add(layer)
        elif element[0] == "rect":
            layers.add(element[1])
        else:
            layers.update(via_layers[element[1]])
    return f"{length / units:.2f}", sorted(layers, key=lambda name: routing.index(name) if name in routing else len(routing))


def pin_map(design):
    pins = {}
    for net, (connections, _elements) in design["nets"].items():
        for instance, pin in connections:
            pins.setdefault(instance, {})[pin] = net
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cells-unchanged", action="store_true",
                        help="fail when a cell is added, removed, moved or resized; a rename in place is allowed")
    args = parser.parse_args()

    routing, lef_vias = lef_layers(args.lef)
    designs = []
    for path in (args.before, args.after):
        try:
            designs.append(read_def(path, routing, lef_vias))
        except (IndexError, ValueError) as error:
            fail(f"{path}: cannot read a statement ({error})")
    before, after = designs
    if before["units"] != after["units"]:
        fail(f"the DEFs use different units ({before['units']}, {after['units']})")
    units = after["units"]

    # Nets
    changed = []
    for name in sorted(set(before["nets"]) | set(after["nets"])):
        old = before["nets"].get(name)
        new = after["nets"].get(name)
        old_elements = old[1] if old else None
        new_elements = new[1] if new else None
        if old and new and old_elements == new_elements:
            continue
        if old is None:
            status = "new"
        elif new is None:
            status = "removed"
        else:
            status = "rerouted"
        old_set = set(old_elements or [])
        new_set = set(new_elements or [])
        old_length, _layers = wiring_summary(old_elements, units, before["via_layers"], routing) if old else ("-", [])
        new_length, new_layers = wiring_summary(new_elements, units, after["via_layers"], routing) if new else ("-", [])
        changed.append((name, status, old_length, new_length, new_layers, len(new_set - old_set), len(old_set - new_set)))

    width = max([len("net")] + [len(row[0]) for row in changed])
    print(f"{'net':<{width}}  {'status':<8}  {'before um':>9}  {'after um':>9}  {'shapes added':>12}  {'removed':>7}  layers after")
    for name, status, old_length, new_length, layers, added, removed in changed:
        print(f"{name:<{width}}  {status:<8}  {old_length:>9}  {new_length:>9}  {added:>12}  {removed:>7}  {' '.join(layers) or '-'}")
    layer_counts = {}
    for row in changed:
        for layer in row[4]:
            layer_counts[layer] = layer_counts.get(layer, 0) + 1
    counts = {status: sum(1 for row in changed if row[1] == status) for status in ("rerouted", "new", "removed")}
    print()
    print(f"nets rerouted {counts['rerouted']}, new {counts['new']}, removed {counts['removed']} "
          f"(of {len(before['nets'])} before, {len(after['nets'])} after)")
    print("layers used after, with their count of nets: " +
          (", ".join(f"{layer} {layer_counts[layer]}" for layer in sorted(layer_counts, key=routing.index)) or "none"))

    # Cells
    # A cell that leaves under one name and comes back under another with the same master and
    # placement is a rename. Two such cells on one spot would be ambiguous, so both are then listed as changes.
    gone = {name: cell for name, cell in before["cells"].items() if name not in after["cells"]}
    added = {name: cell for name, cell in after["cells"].items() if name not in before["cells"]}
    renames = {}
    for new_name, cell in added.items():
        matches = [old_name for old_name, old_cell in gone.items() if old_cell == cell]
        if len(matches) == 1 and sum(1 for other in added.values() if other == cell) == 1:
            renames[matches[0]] = new_name
    for old_name, new_name in renames.items():
        del gone[old_name]
        del added[new_name]
    moved = []
    for name, (master, place) in after["cells"].items():
        old = before["cells"].get(name)
        if old and old != (master, place):
            moved.append((name, old, (master, place)))

    def describe(cell):
        master, place = cell
        if place[0] == "UNPLACED":
            return f"{master} unplaced"
        return f"{master} {place[0].lower()} at ({place[1] / units:.3f}, {place[2] / units:.3f}) {place[3]}"

    print()
    print(f"cells renamed {len(renames)}, changed {len(moved)}, added {len(added)}, removed {len(gone)} "
          f"(of {len(before['cells'])} before, {len(after['cells'])} after)")
    for old_name, new_name in sorted(renames.items()):
        print(f"  renamed  {old_name} -> {new_name}, {describe(after['cells'][new_name])}")
    for name, old, new in sorted(moved):
        print(f"  changed  {name}: {describe(old)} -> {describe(new)}")
    for name, cell in sorted(added.items()):
        print(f"  added    {name}: {describe(cell)}")
    for name, cell in sorted(gone.items()):
        print(f"  removed  {name}: {describe(cell)}")

    # Connections
    old_pins = pin_map(before)
    new_pins = pin_map(after)
    old_names = {new_name: old_name for old_name, new_name in renames.items()}
    rewired = []
    for name in sorted(set(new_pins) | set(old_pins) - set(renames)):
        old = old_pins.get(old_names.get(name, name), {})
        new = new_pins.get(name, {})
        for pin in sorted(set(old) | set(new)):
            if old.get(pin) != new.get(pin):
                rewired.append((name, pin, old.get(pin, "(open)"), new.get(pin, "(open)")))
    print()
    print(f"connections changed {len(rewired)} on {len({row[0] for row in rewired})} cells and ports")
    for name, pin, old_net, new_net in rewired:
        print(f"  {name} {pin}: {old_net} -> {new_net}")

    # Pins and other sections
    pin_changes = sorted(name for name in set(before["pins"]) | set(after["pins"])
                         if before["pins"].get(name) != after["pins"].get(name))
    print()
    print(f"pins changed {len(pin_changes)}" + (": " + ", ".join(pin_changes[:10]) if pin_changes else ""))
    sections = sorted(set(before["hashes"]) | set(after["hashes"]))
    differing = [section for section in sections if before["hashes"].get(section, hashlib.sha1()).digest()
                 != after["hashes"].get(section, hashlib.sha1()).digest()]
    print("other sections: " + ", ".join(f"{section} {'differs' if section in differing else 'unchanged'}" for section in sections))

    if args.cells_unchanged:
        changes = len(moved) + len(added) + len(gone)
        if changes:
            print(f"FAIL cells: {changes} cells added, removed, moved or resized")
            return 1
        print(f"PASS cells: none added, removed, moved or resized, {len(renames)} renamed in place")
    return 0


if __name__ == "__main__":
    sys.exit(main())
