# ============================================================================
# check_floorplan.py  Placed design against the floorplan targets
# ============================================================================

import argparse
import re
import sys

import odb

UTILIZATION_TARGET = 53.0
ASPECT_TARGET = 1.4
HALO_UM = 20.0
CHANNEL_UM = 60.0
TOP_LAYER = "Metal5"
UPRIGHT = {"R0", "MX", "MY", "R180"}

# Macro origins lie on the Metal2 track pitch across and the Metal3 pitch upward
GRID_UM = (0.48, 0.42)

# Pins by interface, first matching pattern wins
PIN_EDGES = [
    (r"pat_", "north"),
    (r"pix_", "east"),
    (r"xbus_o", "east"),
    (r"xbus_i", "west"),
    (r"(clk|rst_|cfg_|test_mode|scan_)", "south"),
]

# Cells that are no logic
FILLER = re.compile(r"sg13g2_(fill|decap)_")

failures = []


def report(ok, text):
    print(("PASS  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def flow_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def pin_edge(pin_box, die):
    distances = {
        "west": pin_box[0] - die[0],
        "south": pin_box[1] - die[1],
        "east": die[2] - pin_box[2],
        "north": die[3] - pin_box[3],
    }
    return min(distances, key=distances.get)


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--below", type=float, default=6.0,
                    help="points of utilization allowed under the target before the tree and repair")
parser.add_argument("--above", type=float, default=2.0,
                    help="points of utilization allowed over the target")
parser.add_argument("--global-placement", action="store_true",
                    help="cells are not legalized yet, so halo overlaps are only counted")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
core = box_um(block, block.getCoreArea())
die = box_um(block, block.getDieArea())
core_width = core[2] - core[0]
core_height = core[3] - core[1]
core_area = core_width * core_height

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
aspect = core_width / core_height
report(abs(aspect - ASPECT_TARGET) <= 0.02,
       f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f} against {ASPECT_TARGET}")

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# The tree and timing repair still add 15 to 20% to the cell area after
# global placement, so a placed design may sit a few points under the target.
macros = []
cell_area = 0.0
unplaced = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = microns(block, master.getWidth()) * microns(block, master.getHeight())
    if master.isBlock():
        macros.append(inst)
    elif not FILLER.match(master.getName()) and master.getType() not in ("CORE_SPACER", "CORE_WELLTAP"):
        cell_area += area
        if not inst.isPlaced():
            unplaced += 1
macro_area = sum(microns(block, m.getMaster().getWidth()) * microns(block, m.getMaster().getHeight())
                 for m in macros)
utilization = 100.0 * (cell_area + macro_area) / core_area
print(f"INFO  cells {cell_area:.0f} um2, macros {macro_area:.0f} um2 ({len(macros)}), core {core_area:.0f} um2")
report(UTILIZATION_TARGET - args.below <= utilization <= UTILIZATION_TARGET + args.above,
       f"utilization {utilization:.1f}% against {UTILIZATION_TARGET}% "
       f"(-{args.below} / +{args.above} points at this stage)")
report(unplaced == 0, f"{unplaced} standard cells unplaced")

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
report(len(macros) == 14, f"{len(macros)} macros against 14")
boxes = {}
for inst in macros:
    name = inst.getName()
    box = box_um(block, inst.getBBox())
    boxes[name] = (box, inst.getOrient())
    report(inst.getOrient() in UPRIGHT, f"{name} orientation {inst.getOrient()}")
    pitches = [round(pitch * block.getDbUnitsPerMicron()) for pitch in GRID_UM]
    origin = inst.getBBox()
    report(origin.xMin() % pitches[0] == 0 and origin.yMin() % pitches[1] == 0,
           f"{name} on the {GRID_UM[0]} x {GRID_UM[1]} um grid at ({box[0]:.3f}, {box[1]:.3f})")
    report(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
           f"{name} fixed ({inst.getPlacementStatus()})")
    report(box[0] >= core[0] - 1e-3 and box[1] >= core[1] - 1e-3
           and box[2] <= core[2] + 1e-3 and box[3] <= core[3] + 1e-3,
           f"{name} inside the core at ({box[0]:.2f}, {box[1]:.2f})")

names = sorted(boxes)
for i, first in enumerate(names):
    for second in names[i + 1:]:
        a, b = boxes[first][0], boxes[second][0]
        gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
        report(gap >= 2 * HALO_UM - 0.5, f"{first} and {second} {gap:.2f} um apart")

# Pins lie on the lower edge of the master, which R0 and MY keep below and
# MX and R180 turn to the top. The channel is the free span in front of it.
for name, (box, orient) in boxes.items():
    facing_up = orient in ("MX", "R180")
    channel = core[3] - box[3] if facing_up else box[1] - core[1]
    for other, (other_box, _) in boxes.items():
        if other == name or other_box[2] <= box[0] or other_box[0] >= box[2]:
            continue
        if facing_up and other_box[1] >= box[3]:
            channel = min(channel, other_box[1] - box[3])
        if not facing_up and other_box[3] <= box[1]:
            channel = min(channel, box[1] - other_box[3])
    report(channel >= CHANNEL_UM - 0.5, f"{name} pin channel {channel:.2f} um")

# No standard cell inside any macro's halo
intruders = 0
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    cell = box_um(block, inst.getBBox())
    for box, _ in boxes.values():
        if (cell[0] < box[2] + HALO_UM - 1e-3 and cell[2] > box[0] - HALO_UM + 1e-3
                and cell[1] < box[3] + HALO_UM - 1e-3 and cell[3] > box[1] - HALO_UM + 1e-3):
            intruders += 1
            break
if args.global_placement:
    print(f"INFO  {intruders} standard cells inside a {HALO_UM} um macro halo before legalization")
else:
    report(intruders == 0, f"{intruders} standard cells inside a {HALO_UM} um macro halo")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
positions = {}
wrong_side = []
for bterm in block.getBTerms():
    name = bterm.getName()
    pins = list(bterm.getBPins())
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    if not pins or not pins[0].getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER"):
        wrong_side.append(f"{name} unplaced")
        continue
    pin_box = box_um(block, pins[0].getBBox())
    edge = pin_edge(pin_box, die)
    expected = next((side for pattern, side in PIN_EDGES if re.match(pattern, name)), None)
    if edge != expected:
        wrong_side.append(f"{name} on {edge}, expected {expected}")
    bus = re.match(r"(\w+)\[(\d+)\]$", name)
    if bus:
        along = pin_box[0] if edge in ("north", "south") else pin_box[1]
        positions.setdefault(bus.group(1), []).append((int(bus.group(2)), along))
report(not wrong_side, "signal pins on their interface's edge" + "".join("\n      " + w for w in wrong_side))

for bus, bits in sorted(positions.items()):
    order = [along for _, along in sorted(bits)]
    report(all(b > a for a, b in zip(order, order[1:])), f"{bus} bits in order along the edge")

# Supply taps: five per rail on TopMetal2 within a strap pitch of each edge
for name in ("VDD", "VSS"):
    bterm = block.findBTerm(name)
    taps = {"north": 0, "south": 0}
    if bterm is not None:
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                if shape.getTechLayer().getName() != "TopMetal2":
                    continue
                y = microns(block, (shape.yMin() + shape.yMax()) / 2)
                if die[3] - y <= 100.0:
                    taps["north"] += 1
                elif y - die[1] <= 100.0:
                    taps["south"] += 1
    report(taps == {"north": 5, "south": 5}, f"{name} TopMetal2 taps north {taps['north']}, south {taps['south']}")

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
settings = flow_settings(args.config)
report(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER,
       f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')} against {TOP_LAYER}")
report(settings.get("MIN_ROUTING_LAYER") in ("Metal1", "Metal2"),
       f"MIN_ROUTING_LAYER {settings.get('MIN_ROUTING_LAYER')}")

print(f"check_floorplan: {len(failures)} failures")
sys.exit(1 if failures else 0)
