# ============================================================================
# views_antenna.py  Abstract obstructions and pin antenna areas
# ============================================================================

import argparse
import os
import re
import sys

import odb

OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Points of the coverage check, in um
SAMPLE_STEP = 2.5


def fail(text):
    print("views: " + text)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--abstract", required=True, help="LEF from write_abstract_lef")
parser.add_argument("--lef", required=True, help="abstract with obstructions and antenna areas")
parser.add_argument("--table", required=True)
parser.add_argument("--source", required=True, help="database name for the header")
parser.add_argument("--unrouted", action="store_true",
                    help="early view of a database without detailed routing, no metal areas")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
dbu = block.getDefUnits()
die = block.getDieArea()
width = die.dx() / dbu
height = die.dy() / dbu


def gate_area(mterm):
    if not mterm.hasDefaultAntennaModel():
        return 0.0
    return max([area for area, layer in mterm.getDefaultAntennaModel().getGateArea()], default=0.0)


def diffusion_area(mterm):
    return max([area for area, layer in mterm.getDiffArea()], default=0.0)


def box_um(box):
    return ((box.xMin() - die.xMin()) / dbu, (box.yMin() - die.yMin()) / dbu,
            (box.xMax() - die.xMin()) / dbu, (box.yMax() - die.yMin()) / dbu)


# ----------------------------------------------------------------------------
# Pin shapes and areas seen at each signal pin
# ----------------------------------------------------------------------------
# Gate area is every input gate on the pin's net, diffusion area every driver
# and antenna diode on it, and the partial metal area the block's own wiring
# of that net on each layer. An input without an antenna model stops the
# view, since the chip would check its net as open.
shapes = {}
pins = {}
for bterm in block.getBTerms():
    name = bterm.getName()
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        fail("pin %s has no shape in %s" % (name, args.source))
    shapes[name] = sorted((box.getTechLayer().getName(),) + box_um(box) for box in boxes)
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    net = bterm.getNet()
    gates = 0.0
    diffusion = 0.0
    metal = {}
    if net is not None:
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            if iterm.getIoType() == "INPUT":
                if not mterm.hasDefaultAntennaModel() and not mterm.getDiffArea():
                    fail("%s/%s on pin %s has no antenna model"
                         % (iterm.getInst().getName(), mterm.getName(), name))
                gates += gate_area(mterm)
            diffusion += diffusion_area(mterm)
        wire = net.getWire()
        if wire is None and net.getITermCount() > 0 and not args.unrouted:
            fail("net %s of pin %s has no detailed routing" % (net.getName(), name))
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            piece = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(piece):
                    shape = piece.shape
                    if shape.isVia():
                        continue
                    layer_name = shape.getTechLayer().getName()
                    metal[layer_name] = metal.get(layer_name, 0.0) \
                        + shape.getDX() * shape.getDY() / (dbu * dbu)
    pins[name] = {"layer": shapes[name][0][0], "gate": gates, "diffusion": diffusion, "metal": metal,
                  "direction": bterm.getIoType().lower()}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
# Each layer is blocked over the whole outline except around the pins on it,
# which keep a cut-out of the layer's minimum spacing so that the chip's
# router can reach them.
def subtract(outline, holes):
    x0, y0, x1, y1 = outline
    levels = sorted({y0, y1} | {y for hole in holes for y in (hole[1], hole[3]) if y0 < y < y1})
    strips = []
    for bottom, top in zip(levels, levels[1:]):
        covered = sorted((hole[0], hole[2]) for hole in holes if hole[1] <= bottom and hole[3] >= top)
        start = x0
        for left, right in covered:
            if left > start:
                strips.append((start, bottom, left, top))
            start = max(start, right)
        if start < x1:
            strips.append((start, bottom, x1, top))

    # Strips of equal extent in x that touch are merged upwards
    merged = []
    open_strips = {}
    for strip in sorted(strips, key=lambda item: (item[1], item[0])):
        key = (strip[0], strip[2])
        previous = open_strips.get(key)
        if previous is not None and abs(previous[3] - strip[1]) < 1e-9:
            grown = (previous[0], previous[1], previous[2], strip[3])
            merged[merged.index(previous)] = grown
            open_strips[key] = grown
        else:
            merged.append(strip)
            open_strips[key] = strip
    return merged


tech = db.getTech()
cutouts = {}
obstructions = {}
for layer_name in OBSTRUCTED:
    layer = tech.findLayer(layer_name)
    if layer is None:
        fail("the technology has no layer %s" % layer_name)
    spacing = layer.getSpacing() / dbu
    holes = []
    for entries in shapes.values():
        for entry in entries:
            if entry[0] == layer_name:
                x0, y0, x1, y1 = entry[1:]
                holes.append((max(0.0, x0 - spacing), max(0.0, y0 - spacing),
                              min(width, x1 + spacing), min(height, y1 + spacing)))
    cutouts[layer_name] = holes
    obstructions[layer_name] = subtract((0.0, 0.0, width, height), holes)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
with open(args.abstract) as handle:
    lines = handle.read().split("\n")

written = set()
output = ["# Generated by flow/views_antenna.py from %s and its write_abstract_lef" % args.source]
current = None
inside_obstruction = False
has_shape = False
for line in lines:
    if re.match(r"\s*OBS\s*$", line):
        inside_obstruction = True
        continue
    if inside_obstruction:
        if re.match(r"\s*END\s*$", line):
            inside_obstruction = False
        continue
    match = re.match(r"\s*END\s+(\S+)", line)
    if match and match.group(1) == block.getName():
        output.append("  OBS")
        for layer_name in OBSTRUCTED:
            output.append("    LAYER %s ;" % layer_name)
            for rect in obstructions[layer_name]:
                output.append("      RECT %.3f %.3f %.3f %.3f ;" % rect)
        output.append("  END")
    if current is not None and match and match.group(1) == current:
        if not has_shape:
            fail("%s gives pin %s no shape" % (args.abstract, current))
        current = None
    output.append(line)
    match = re.match(r"\s*PIN\s+(\S+)", line)
    if match:
        current = match.group(1)
        has_shape = False
        continue
    if re.match(r"\s*RECT\s", line):
        has_shape = True
    if current in pins and re.match(r"\s*USE\s+SIGNAL\s*;", line):
        pin = pins[current]
        for layer_name in sorted(pin["metal"]):
            output.append("    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" % (pin["metal"][layer_name], layer_name))
        output.append("    ANTENNADIFFAREA %.4f LAYER %s ;" % (pin["diffusion"], pin["layer"]))
        output.append("    ANTENNAMODEL OXIDE1 ;")
        output.append("      ANTENNAGATEAREA %.4f LAYER %s ;" % (pin["gate"], pin["layer"]))
        written.add(current)

missing = sorted(set(pins) - written)
if missing:
    fail("%s has no signal pin for %d ports, %s among them" % (args.abstract, len(missing), missing[:5]))
written_lef = args.lef + ".new"
with open(written_lef, "w") as handle:
    handle.write("\n".join(output))

# ----------------------------------------------------------------------------
# Read back
# ----------------------------------------------------------------------------
check = odb.dbDatabase.create()
odb.read_lef(check, args.tech_lef)
odb.read_lef(check, written_lef)
master = check.findMaster(block.getName())
if master is None:
    fail("%s holds no macro %s" % (args.lef, block.getName()))
if abs(master.getWidth() / dbu - width) > 1e-3 or abs(master.getHeight() / dbu - height) > 1e-3:
    fail("%s gives the outline %.3f x %.3f um, the database %.3f x %.3f"
         % (args.lef, master.getWidth() / dbu, master.getHeight() / dbu, width, height))

lef_dbu = check.getTech().getDbUnitsPerMicron()
for name, expected in shapes.items():
    mterm = master.findMTerm(name)
    if mterm is None:
        fail("%s lost pin %s" % (args.lef, name))
    read = sorted((box.getTechLayer().getName(),) + tuple(round(value / lef_dbu, 3) for value in
                  (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                  for mpin in mterm.getMPins() for box in mpin.getGeometry())
    if read != [(entry[0],) + tuple(round(value, 3) for value in entry[1:]) for entry in expected]:
        fail("%s places pin %s at %s, the database at %s" % (args.lef, name, read[:2], expected[:2]))
    if name in pins:
        pin = pins[name]
        read = (round(gate_area(mterm), 4), round(diffusion_area(mterm), 4))
        if read != (round(pin["gate"], 4), round(pin["diffusion"], 4)):
            fail("%s reads pin %s as gate %.4f and diffusion %.4f um2, the database gives %.4f and %.4f"
                 % (args.lef, name, read[0], read[1], pin["gate"], pin["diffusion"]))
if len(master.getMTerms()) != len(shapes):
    fail("%s holds %d pins, the block %d ports" % (args.lef, len(master.getMTerms()), len(shapes)))

# Every sample point of the outline lies either under an obstruction or in a
# pin's cut-out, and no obstruction touches a pin.
read_obstructions = {}
for box in master.getObstructions():
    layer = box.getTechLayer()
    if layer is not None:
        read_obstructions.setdefault(layer.getName(), []).append(
            tuple(value / lef_dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
for layer_name in OBSTRUCTED:
    rects = read_obstructions.get(layer_name, [])
    if not rects:
        fail("%s does not block %s" % (args.lef, layer_name))
    pin_rects = [entry[1:] for entries in shapes.values() for entry in entries if entry[0] == layer_name]
    for pin_rect in pin_rects:
        for rect in rects:
            if rect[0] < pin_rect[2] and pin_rect[0] < rect[2] and rect[1] < pin_rect[3] and pin_rect[1] < rect[3]:
                fail("%s blocks %s over a pin at %s" % (args.lef, layer_name, pin_rect))
    open_points = 0
    steps_x = int(width / SAMPLE_STEP)
    steps_y = int(height / SAMPLE_STEP)
    columns = {}
    for rect in rects + cutouts[layer_name]:
        for index in range(max(0, int(rect[0] / SAMPLE_STEP) - 1), min(steps_x, int(rect[2] / SAMPLE_STEP) + 1) + 1):
            columns.setdefault(index, []).append(rect)
    for index_x in range(steps_x + 1):
        x = min(index_x * SAMPLE_STEP + 0.01, width - 0.01)
        covering = [rect for rect in columns.get(index_x, []) if rect[0] <= x <= rect[2]]
        for index_y in range(steps_y + 1):
            y = min(index_y * SAMPLE_STEP + 0.01, height - 0.01)
            if not any(rect[1] <= y <= rect[3] for rect in covering):
                open_points += 1
    if open_points:
        fail("%s leaves %d sample points of %s open outside the pin cut-outs" % (args.lef, open_points, layer_name))
    print("views: %s blocked in %d rectangles around %d pins" % (layer_name, len(rects), len(pin_rects)))

os.replace(written_lef, args.lef)
with open(args.table, "w") as handle:
    handle.write("# Generated by flow/views_antenna.py from %s, areas in um2\n" % args.source)
    handle.write("pin\tdirection\tlayer\tgate_area\tdiffusion_area\tmetal_area\n")
    for name in sorted(pins):
        pin = pins[name]
        handle.write("%s\t%s\t%s\t%.4f\t%.4f\t%.4f\n" % (name, pin["direction"], pin["layer"], pin["gate"],
                                                         pin["diffusion"], sum(pin["metal"].values())))

inputs = [pin for pin in pins.values() if pin["direction"] == "input"]
outputs = [pin for pin in pins.values() if pin["direction"] == "output"]
print("views: %d pins and antenna areas on %d signal pins of %s, read back"
      % (len(shapes), len(pins), args.lef))
if inputs:
    print("views: inputs gate area up to %.4f um2, %d with a diode or driver"
          % (max(pin["gate"] for pin in inputs), sum(1 for pin in inputs if pin["diffusion"] > 0)))
if outputs:
    print("views: outputs diffusion area %.4f to %.4f um2"
          % (min(pin["diffusion"] for pin in outputs), max(pin["diffusion"] for pin in outputs)))
if args.unrouted:
    print("views: no metal areas, the database has no detailed routing")
