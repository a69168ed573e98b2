# Per-layer wire R and C for the global-route estimate, fitted to OpenRCX on the routed block (openroad -python)

import atexit
import collections
import hashlib
import os
import shutil
import sys
import tempfile

import numpy
import odb
from openroad import Design, Tech

project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
database = os.environ.get("METRICS_DB", os.path.join(os.environ.get("RESULTS_DIR", ""), "6_final.odb"))
table_path = os.environ.get("RC_TABLE", os.path.join(project, "flow", "platform", "rc_table.tcl"))
rules = os.environ.get("RCX_RULES", "")
kit_table = os.path.join(os.environ.get("PLATFORM_DIR", ""), "setRC.tcl")
libraries = os.environ.get("SLOW_LIB_FILES", "").split()
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
cuts = ["V1", "V2", "V3", "V4", "V5", "V6"]


def fail(message):
    print(f"FAIL fit_rc: {message}")
    sys.exit(1)


for path, what in ((database, "database"), (rules, "extraction rules (RCX_RULES)"), (kit_table, "kit setRC.tcl")):
    if not path or not os.path.isfile(path):
        fail(f"no {what} {path}")
if not libraries or not all(os.path.isfile(library) for library in libraries):
    fail("no slow Liberty files (SLOW_LIB_FILES)")

tech = Tech()
design = Design(tech)
design.evalTclString(f"source {{{os.environ['PLATFORM_TCL']}}}")
for library in libraries:
    design.evalTclString(f"read_liberty {{{library}}}")
design.readDb(database)
block = design.getBlock()
micron = block.getDbUnitsPerMicron()
scratch = tempfile.mkdtemp(prefix="fit_rc.")
atexit.register(shutil.rmtree, scratch, True)


# SPEF reader, in fF and kohm
# Names lose their escapes, since the extraction and the estimate write them differently.
def read_spef(path):
    names = {}
    units = {"C": None, "R": None}
    scale = {"PF": 1000.0, "FF": 1.0, "OHM": 0.001, "KOHM": 1.0}

    def node(word):
        head, colon, pin = word.partition(":")
        return names.get(head, head).replace("\\", "") + colon + pin

    with open(path) as text:
        lines = iter(text)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in ("*C_UNIT", "*R_UNIT"):
                units[words[0][1]] = float(words[1]) * scale[words[2].upper()]
            elif words[0] == "*NAME_MAP":
                for entry in lines:
                    if not entry.strip():
                        break
                    key, name = entry.split(None, 1)
                    names[key] = name.strip()
            elif words[0] == "*D_NET":
                if None in units.values():
                    fail(f"no units ahead of the nets in {path}")
                net = node(words[1])
                total = float(words[2]) * units["C"]
                drivers, loads, resistors = [], [], []
                section = None
                for entry in lines:
                    fields = entry.split()
                    if not fields:
                        continue
                    if fields[0] in ("*CONN", "*CAP", "*RES"):
                        section = fields[0]
                    elif fields[0] == "*END":
                        break
                    elif section == "*CONN" and fields[0] in ("*I", "*P") and len(fields) >= 3:
                        # An instance output or a block input drives the net
                        driving = "O" if fields[0] == "*I" else "I"
                        (drivers if fields[2] == driving else loads).append(node(fields[1]))
                    elif section == "*CAP" and len(fields) in (3, 4):
                        continue
                    elif section == "*RES" and len(fields) == 4:
                        resistors.append((node(fields[1]), node(fields[2]), float(fields[3]) * units["R"]))
                    else:
                        fail(f"unparsed line in {path}: {entry.strip()}")
                yield net, total, resistors, drivers, loads


def path_resistance(resistors, driver, loads):
    neighbours = collections.defaultdict(list)
    for first, second, value in resistors:
        neighbours[first].append((second, value))
        neighbours[second].append((first, value))
    distance = {driver: 0.0}
    queue = [driver]
    while queue:
        here = queue.pop()
        for there, value in neighbours[here]:
            if there not in distance:
                distance[there] = distance[here] + value
                queue.append(there)
    return {load: distance[load] for load in loads if load in distance}


def read_nets(path):
    totals = {}
    paths = {}
    for net, total, resistors, drivers, loads in read_spef(path):
        totals[net] = (total, sum(value for _, _, value in resistors))
        if len(drivers) == 1 and loads:
            for load, value in path_resistance(resistors, drivers[0], loads).items():
                paths[(net, load)] = value
    os.remove(path)
    return totals, paths


# Kit values for what the fit leaves out
# The platform's setRC.tcl holds the kit's values with this table appended, so only the first
# value of each layer is taken.
kit = {}
with open(kit_table) as text:
    for line in text:
        words = line.split()
        if len(words) >= 5 and words[0] == "set_layer_rc":
            values = dict(zip(words[1::2], words[2::2]))
            kit.setdefault(values.get("-layer", values.get("-via")), values)


# Vias keep the kit's resistance
# set_layer_rc also writes a cut's resistance into the database, and OpenRCX reads it from there,
# since the extraction rules have no via model. The database gets the kit's values before the
# extraction, and the table leaves the cuts alone, so that estimate and extraction share them.
via_values = {cut: float(kit[cut]["-resistance"]) for cut in cuts}
design.evalTclString("\n".join(f"set_layer_rc -via {cut} -resistance {via_values[cut]:.6E}" for cut in cuts))

# Extraction
# Coupling is counted into each net's total at full value, as a grounded capacitance, since
# that is the only form of it that the estimate can carry.
design.evalTclString(f"extract_parasitics -ext_model_file {{{rules}}}")
design.evalTclString(f"write_spef {{{scratch}/extracted.spef}}")
extracted, extracted_paths = read_nets(f"{scratch}/extracted.spef")

# Routed length by layer and vias by cut
column = {name: index for index, name in enumerate(layers + cuts)}
routed = {}
clock = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    row = numpy.zeros(len(column))
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                bottom = via.getBottomLayer().getName()
                if bottom not in layers[:-1]:
                    fail(f"via {via.getName()} on net {net.getName()} starts on {bottom}")
                row[column["V" + bottom[1:]]] += 1
            else:
                layer = shape.getTechLayer().getName()
                if layer not in column:
                    fail(f"net {net.getName()} has a wire on {layer}")
                row[column[layer]] += abs(shape.getDX() - shape.getDY()) / micron
    if row[: len(layers)].sum() <= 0:
        continue
    name = net.getName().replace("\\", "")
    if name not in extracted:
        fail(f"routed net {name} is missing from the extraction")
    routed[name] = row
    if net.getSigType() == "CLOCK":
        clock.add(name)
if len(routed) < 100:
    fail(f"only {len(routed)} routed nets in {database}")

# Least squares through the origin, in kohm and fF
# A layer or cut that carries almost no wire, or whose fitted value comes out at zero or
# below, is left out of its fit and keeps the kit's value, whose share is taken off first.
def fit(matrix, target, labels, key):
    used = [index for index, label in enumerate(labels) if (matrix[:, index] > 0).sum() >= 50]
    while used:
        fixed = [index for index in range(len(labels)) if index not in used]
        kept = numpy.array([float(kit[labels[index]][key]) for index in fixed])
        rest = target - matrix[:, fixed] @ kept if fixed else target
        solution, *_ = numpy.linalg.lstsq(matrix[:, used], rest, rcond=None)
        if (solution > 0).all():
            break
        used = [index for index, value in zip(used, solution) if value > 0]
    if not used:
        fail("no layer could be fitted")
    values = {labels[index]: float(kit[labels[index]][key]) for index in range(len(labels))}
    values.update({labels[index]: value for index, value in zip(used, solution)})
    return values, set(labels[index] for index in used)


def spread(fitted, extracted):
    error = numpy.abs(fitted - extracted) / extracted
    return numpy.median(error) * 100, numpy.percentile(error, 90) * 100


# Wire resistance on the routed nets, for comparison
names = sorted(routed)
lengths = numpy.array([routed[name] for name in names])
routed_resistance = numpy.array([extracted[name][1] for name in names])
routed_vias = lengths[:, len(layers):] @ numpy.array([via_values[cut] for cut in cuts])
routed_fit, _ = fit(lengths[:, : len(layers)], routed_resistance - routed_vias, layers, "-resistance")


# Global-route geometry
# The estimate measures it itself: with unit R and C on one layer and next to nothing on the
# others, a net's capacitance is its global-route length on that layer, and the resistance
# from its driver to a load is that layer's length along the path, pin connections included.
def estimate(layer_values, cut_values, name):
    commands = [f"set_layer_rc -layer {layer} -resistance {layer_values[layer][0]:.6E} "
                f"-capacitance {layer_values[layer][1]:.6E}" for layer in layers]
    commands += [f"set_layer_rc -via {cut} -resistance {cut_values[cut]:.6E}" for cut in cuts]
    design.evalTclString("\n".join(commands))
    design.evalTclString(f"estimate_parasitics -global_routing -spef_file {{{scratch}/{name}.spef}}")
    return read_nets(f"{scratch}/{name}.spef")


# Lengths under a nanometre are what the other layers' negligible values add up to
negligible = 1e-9
global_lengths = collections.defaultdict(lambda: numpy.zeros(len(layers)))
global_paths = collections.defaultdict(lambda: numpy.zeros(len(layers)))
for index, layer in enumerate(layers):
    probe = {other: (negligible, negligible) for other in layers}
    probe[layer] = (1.0, 1.0)
    totals, paths = estimate(probe, {cut: negligible for cut in cuts}, layer)
    for net, (total, _) in totals.items():
        global_lengths[net][index] = total if total >= 1e-3 else 0.0
    for key, value in paths.items():
        global_paths[key][index] = value if value >= 1e-3 else 0.0
_, via_paths = estimate({layer: (negligible, negligible) for layer in layers},
                        via_values, "vias")

# Capacitance on the global-route length of every net
nets = sorted(set(global_lengths) & set(extracted) & set(routed))
if len(nets) < 100:
    fail(f"only {len(nets)} nets have both a global route and an extraction")
global_matrix = numpy.array([global_lengths[net] for net in nets])
net_capacitance = numpy.array([extracted[net][0] for net in nets])
capacitance, capacitance_fitted = fit(global_matrix, net_capacitance, layers, "-capacitance")

# Resistance on the global-route path from each driver to each load, less its vias
loads = sorted(set(global_paths) & set(extracted_paths) & set(via_paths))
if len(loads) < 100:
    fail(f"only {len(loads)} driver-to-load paths in both the global route and the extraction")
path_matrix = numpy.array([global_paths[key] for key in loads])
path_vias = numpy.array([via_paths[key] for key in loads])
load_resistance = numpy.array([extracted_paths[key] for key in loads])
resistance, resistance_fitted = fit(path_matrix, load_resistance - path_vias, layers, "-resistance")


# Layer-independent values for placement estimates
def average(selected):
    rows = numpy.array([routed[name][: len(layers)].sum() for name in selected])
    resistances = numpy.array([extracted[name][1] for name in selected])
    capacitances = numpy.array([extracted[name][0] for name in selected])
    return (rows @ resistances) / (rows @ rows), (rows @ capacitances) / (rows @ rows)


signal_nets = [name for name in names if name not in clock]
clock_nets = [name for name in names if name in clock]
if len(signal_nets) < 100:
    fail("too few signal nets for the placement estimate")
signal = average(signal_nets)
clock_wire = average(clock_nets) if len(clock_nets) >= 20 else None

with open(database, "rb") as data:
    digest = hashlib.sha256(data.read()).hexdigest()[:16]
# Source named by its place in the flow's work area, and by run where one is given
work = os.path.abspath(os.environ.get("WORK_HOME", project))
relative = os.path.relpath(os.path.abspath(database), work)
if relative.startswith(".."):
    relative = os.path.abspath(database)
run = os.environ.get("RC_SOURCE_RUN", "")
source = f"run {run}, {relative}" if run else relative
lines = [
    "# Per-layer RC for pre-route estimates, generated by scripts/fit_rc.py. Do not edit.",
    f"# Fitted to OpenRCX with the kit's rcx_patterns.rules over {len(nets)} nets and {len(loads)}",
    f"# driver-to-load paths of {source} (sha256 {digest}).",
    "# Resistance in kohm per um, capacitance in fF per um with coupling counted to ground.",
    "# Layer values are fitted on the global-route geometry. M2 carries the estimate's pin connections",
    "# and the routed pin access adds jogs and vias, so M2 and M3 differ from their metal values.",
    "# Coupling is about half of a net's capacitance and follows its neighbours, which one value per",
    "# layer cannot carry.",
    "",
    "# Routing layers",
]
for layer in layers:
    if layer not in resistance_fitted or layer not in capacitance_fitted:
        lines.append(f"# {layer} has no fit here (too little wire, or none above zero), so it keeps the kit's value")
    resistance_text = f"{resistance[layer]:.5E}" if layer in resistance_fitted else kit[layer]["-resistance"]
    capacitance_text = f"{capacitance[layer]:.5E}" if layer in capacitance_fitted else kit[layer]["-capacitance"]
    lines.append(f"set_layer_rc -layer {layer} -resistance {resistance_text} -capacitance {capacitance_text}")
lines += ["", "# Vias keep the kit's resistance, which OpenRCX also reads from the database"]
lines += ["", "# Placement estimates, averaged over this block's routed signal and clock nets"]
lines.append(f"set_wire_rc -signal -resistance {signal[0]:.5E} -capacitance {signal[1]:.5E}")
if clock_wire is not None:
    lines.append(f"set_wire_rc -clock -resistance {clock_wire[0]:.5E} -capacitance {clock_wire[1]:.5E}")
else:
    lines.append("# Too few clock nets to fit, so the clock keeps the signal values")
    lines.append(f"set_wire_rc -clock -resistance {signal[0]:.5E} -capacitance {signal[1]:.5E}")

with open(table_path, "w") as table:
    table.write("\n".join(lines) + "\n")

# Fit quality
print(f"INFO fit_rc: {len(nets)} nets, {len(clock_nets)} of them clock, {len(loads)} paths, from {source}")
for index, layer in enumerate(layers):
    print(f"INFO fit_rc: {layer} global route {global_matrix[:, index].sum():.0f} um, routed "
          f"{lengths[:, index].sum():.0f} um, {resistance[layer] * 1000:.2f} ohm/um "
          f"(routed fit {routed_fit[layer] * 1000:.2f}), {capacitance[layer]:.4f} fF/um")
for cut in cuts:
    print(f"INFO fit_rc: {cut} {lengths[:, column[cut]].sum():.0f} routed cuts, {via_values[cut] * 1000:.2f} ohm (kit)")
long_nets = {name for name in names if routed[name][: len(layers)].sum() > 20.0}
fitted_capacitance = global_matrix @ numpy.array([capacitance[layer] for layer in layers])
fitted_paths = path_matrix @ numpy.array([resistance[layer] for layer in layers]) + path_vias
for subset, net_mask, path_mask in (
        ("all nets", numpy.ones(len(nets), bool), load_resistance > 0),
        ("nets over 20 um", numpy.array([net in long_nets for net in nets]),
         numpy.array([key[0] in long_nets for key in loads]) & (load_resistance > 0))):
    median, tail = spread(fitted_capacitance[net_mask], net_capacitance[net_mask])
    print(f"INFO fit_rc: {subset}: net capacitance median error {median:.1f}%, 90th percentile {tail:.1f}%")
    median, tail = spread(fitted_paths[path_mask], load_resistance[path_mask])
    print(f"INFO fit_rc: {subset}: path resistance median error {median:.1f}%, 90th percentile {tail:.1f}%")
print(f"INFO fit_rc: wrote {os.path.relpath(table_path, project)}")
