# Per-layer wire R and C fitted to OpenRCX on the routed block (openroad -python)

import hashlib
import os
import sys

import numpy
import odb
from openroad import Design, Tech

project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
database = os.environ.get("METRICS_DB", os.path.join(os.environ.get("RESULTS_DIR", ""), "6_final.odb"))
table_path = os.environ.get("RC_TABLE", os.path.join(project, "flow", "platform", "rc_table.tcl"))
rules = os.environ.get("RCX_RULES", "")
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
cuts = ["V1", "V2", "V3", "V4", "V5", "V6"]


def fail(message):
    print(f"FAIL fit_rc: {message}")
    sys.exit(1)


for path, what in ((database, "database"), (rules, "extraction rules (RCX_RULES)")):
    if not path or not os.path.isfile(path):
        fail(f"no {what} {path}")

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
micron = block.getDbUnitsPerMicron()

# Extraction
# Coupling is kept and counted into each net's total, since the table has to give the
# capacitance that a switching neighbour loads the net with at setup.
design.evalTclString(f"extract_parasitics -ext_model_file {{{rules}}}")

# Routed length by layer and vias by cut
column = {name: index for index, name in enumerate(layers + cuts)}
rows = []
clock = []
totals = []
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
    rows.append(row)
    clock.append(net.getSigType() == "CLOCK")
    totals.append((net.getTotalResistance(0), net.getTotalCapacitance(0, True)))

if len(rows) < 100:
    fail(f"only {len(rows)} routed nets in {database}")
lengths = numpy.array(rows)
resistance, capacitance = numpy.array(totals).T
clock = numpy.array(clock)
if not (resistance > 0).all() or not (capacitance > 0).all():
    fail(f"{int((resistance <= 0).sum() + (capacitance <= 0).sum())} routed nets without extracted R or C")


# Kit values for what the fit leaves out
kit = {}
with open(os.path.join(os.environ["PLATFORM_DIR"], "setRC.tcl")) as text:
    for line in text:
        words = line.split()
        if len(words) >= 5 and words[0] == "set_layer_rc":
            values = dict(zip(words[1::2], words[2::2]))
            kit[values.get("-layer", values.get("-via"))] = values


# Least squares through the origin, in ohm and fF
# A layer or cut that carries almost no wire, or whose fitted value comes out at zero or
# below, is left out of its fit and keeps the kit's value, whose share is taken off first.
def fit(matrix, target, labels, key, scale):
    used = [index for index, label in enumerate(labels) if (matrix[:, index] > 0).sum() >= 50]
    while used:
        fixed = [index for index in range(len(labels)) if index not in used]
        kept = numpy.array([float(kit[labels[index]][key]) * scale for index in fixed])
        rest = target - matrix[:, fixed] @ kept if fixed else target
        solution, *_ = numpy.linalg.lstsq(matrix[:, used], rest, rcond=None)
        if (solution > 0).all():
            break
        used = [index for index, value in zip(used, solution) if value > 0]
    if not used:
        fail("no layer could be fitted")
    return dict(zip([labels[index] for index in used], solution)), target - rest + matrix[:, used] @ solution


capacitance_per_um, capacitance_fitted = fit(lengths[:, : len(layers)], capacitance, layers, "-capacitance", 1.0)
resistance_per_um, resistance_fitted = fit(lengths, resistance, layers + cuts, "-resistance", 1000.0)


def spread(fitted, extracted):
    error = numpy.abs(fitted - extracted) / extracted
    return numpy.median(error) * 100, numpy.percentile(error, 90) * 100


# Layer-independent values for placement estimates
def average(mask):
    length = lengths[mask, : len(layers)].sum(axis=1)
    return (length @ resistance[mask]) / (length @ length), (length @ capacitance[mask]) / (length @ length)


signal = average(~clock) if (~clock).sum() >= 100 else None
clock_wire = average(clock) if clock.sum() >= 20 else None
if signal is None:
    fail("too few signal nets for the placement estimate")

with open(database, "rb") as data:
    digest = hashlib.sha256(data.read()).hexdigest()[:16]
relative = os.path.relpath(os.path.abspath(database), project)
lines = [
    "# Per-layer RC for pre-route estimates, generated by scripts/fit_rc.py. Do not edit.",
    f"# Fitted to OpenRCX with the kit's rcx_patterns.rules over {len(rows)} routed nets of",
    f"# {relative} (sha256 {digest}).",
    "# Resistance in kohm per um or per cut, capacitance in fF per um with coupling counted to ground.",
    "",
    "# Routing layers",
]
for layer in layers:
    if layer in resistance_per_um:
        resistance_text = f"{resistance_per_um[layer] / 1000:.5E}"
    else:
        resistance_text = kit[layer]["-resistance"]
    if layer in capacitance_per_um:
        capacitance_text = f"{capacitance_per_um[layer]:.5E}"
    else:
        capacitance_text = kit[layer]["-capacitance"]
    if layer not in resistance_per_um or layer not in capacitance_per_um:
        lines.append(f"# {layer} has no fit here (too little wire, or none above zero), so it keeps the kit's value")
    lines.append(f"set_layer_rc -layer {layer} -resistance {resistance_text} -capacitance {capacitance_text}")
lines += ["", "# Vias"]
for cut in cuts:
    if cut in resistance_per_um:
        lines.append(f"set_layer_rc -via {cut} -resistance {resistance_per_um[cut] / 1000:.5E}")
    else:
        lines.append(f"set_layer_rc -via {cut} -resistance {kit[cut]['-resistance']}")
lines += ["", "# Placement estimates, averaged over this block's routed signal and clock nets"]
lines.append(f"set_wire_rc -signal -resistance {signal[0] / 1000:.5E} -capacitance {signal[1]:.5E}")
if clock_wire is not None:
    lines.append(f"set_wire_rc -clock -resistance {clock_wire[0] / 1000:.5E} -capacitance {clock_wire[1]:.5E}")
else:
    lines.append("# Too few clock nets to fit, so the clock keeps the signal values")
    lines.append(f"set_wire_rc -clock -resistance {signal[0] / 1000:.5E} -capacitance {signal[1]:.5E}")

with open(table_path, "w") as table:
    table.write("\n".join(lines) + "\n")

# Fit quality
print(f"INFO fit_rc: {len(rows)} nets, {int(clock.sum())} of them clock, from {relative}")
for layer in layers + cuts:
    length = lengths[:, column[layer]].sum()
    unit = "cuts" if layer in cuts else "um"
    fitted = "kit" if layer not in resistance_per_um else f"{resistance_per_um[layer]:.2f} ohm"
    capacitance_text = f", {capacitance_per_um[layer]:.4f} fF/um" if layer in capacitance_per_um else ""
    print(f"INFO fit_rc: {layer} {length:.0f} {unit}, {fitted}{capacitance_text}")
median, tail = spread(capacitance_fitted, capacitance)
print(f"INFO fit_rc: net capacitance from the table: median error {median:.1f}%, 90th percentile {tail:.1f}%")
median, tail = spread(resistance_fitted, resistance)
print(f"INFO fit_rc: net resistance from the table: median error {median:.1f}%, 90th percentile {tail:.1f}%")
print(f"INFO fit_rc: wrote {os.path.relpath(table_path, project)}")
