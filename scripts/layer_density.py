# ============================================================================
# layer_density.py  Layer density of the block GDS for chip fill
# ============================================================================

import argparse
import json
import math
import os
import re
import sys
import time

import klayout.db as db

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# GDS numbers from the kit's layer table (libs.tech/klayout/tech/sg13g2.lyp)
# and the layer list of its density deck (drc/rule_decks/density.drc).
DRAWING = 0
MASK = 20
FILLER = 22
SLIT = 24

# Each layer counts as its deck does: drawing and filler, plus mask for Activ,
# less slits. Pin shapes (datatype 2) lie on drawn shapes and are left out, so
# nothing counts twice.
LAYERS = [
    # name        layer  added                    removed  must have shapes
    ("Activ",       1,   (DRAWING, MASK, FILLER), (),      False),
    ("GatPoly",     5,   (DRAWING, FILLER),       (),      False),
    ("Metal1",      8,   (DRAWING, FILLER),       (SLIT,), True),
    ("Metal2",     10,   (DRAWING, FILLER),       (SLIT,), True),
    ("Metal3",     30,   (DRAWING, FILLER),       (SLIT,), True),
    ("Metal4",     50,   (DRAWING, FILLER),       (SLIT,), True),
    ("Metal5",     67,   (DRAWING, FILLER),       (SLIT,), True),
    ("TopMetal1", 126,   (DRAWING, FILLER),       (SLIT,), True),
    ("TopMetal2", 134,   (DRAWING, FILLER),       (SLIT,), True),
]

# The flow streams the DEF die area out on 189/4 in the top cell. Standard
# cells carry their own outlines on that layer too, so only the top cell's
# shapes are taken. Without either layer the top cell's extent stands in, as
# it does in the deck.
DIE_LAYERS = [(189, 4), (189, 0)]

# ----------------------------------------------------------------------------
# Density rules
# ----------------------------------------------------------------------------
# Rule names as the kit's density deck reports them, with the keys under which
# it reads their values. GatPoly has only a global minimum, and TopMetal1 and
# TopMetal2 have no window rule.
RULES = {
    # layer        die min                die max                window min               window max               window size
    "Activ":     (("AFil.g", "AFil_g"), ("AFil.g1", "AFil_g1"), ("AFil.g2", "AFil_g2"),  ("AFil.g3", "AFil_g3"),  "AFil_g_w"),
    "GatPoly":   (("GFil.g", "GFil_g"), None,                   None,                    None,                    None),
    "Metal1":    (("M1.j", "M1_j"),     ("M1.k", "M1_k"),       ("M1Fil.h", "MFil_h"),   ("M1Fil.k", "MFil_k"),   "MFil_h_w"),
    "Metal2":    (("M2.j", "Mn_j"),     ("M2.k", "Mn_k"),       ("M2Fil.h", "MFil_h"),   ("M2Fil.k", "MFil_k"),   "MFil_h_w"),
    "Metal3":    (("M3.j", "Mn_j"),     ("M3.k", "Mn_k"),       ("M3Fil.h", "MFil_h"),   ("M3Fil.k", "MFil_k"),   "MFil_h_w"),
    "Metal4":    (("M4.j", "Mn_j"),     ("M4.k", "Mn_k"),       ("M4Fil.h", "MFil_h"),   ("M4Fil.k", "MFil_k"),   "MFil_h_w"),
    "Metal5":    (("M5.j", "Mn_j"),     ("M5.k", "Mn_k"),       ("M5Fil.h", "MFil_h"),   ("M5Fil.k", "MFil_k"),   "MFil_h_w"),
    "TopMetal1": (("TM1.c", "TM1_c"),   ("TM1.d", "TM1_d"),     None,                    None,                    None),
    "TopMetal2": (("TM2.c", "TM2_c"),   ("TM2.d", "TM2_d"),     None,                    None,                    None),
}

# The deck takes its values from these two files, the second overriding
DECK_VALUES = [
    "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json",
    "ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json",
]

# Edge of the sub-tiles that the tiling processor works on, in um
TILE_UM = 100.0


def fail(text):
    print("FAIL  " + text)
    sys.exit(1)


def deck_values():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set, so the density rules cannot be read")
    values = {}
    for relative in DECK_VALUES:
        path = os.path.join(pdk_root, relative)
        try:
            with open(path) as handle:
                values.update(json.load(handle)["drc_rules"])
        except (OSError, ValueError, KeyError) as error:
            fail("cannot read density rules from %s: %s" % (path, error))
    return values


def resolve_rules(values):
    resolved = {}
    for layer, (die_min, die_max, window_min, window_max, size_key) in RULES.items():
        entry = {}
        for label, rule in (("die_min", die_min), ("die_max", die_max),
                            ("window_min", window_min), ("window_max", window_max)):
            if rule is None:
                entry[label] = None
                continue
            name, key = rule
            if key not in values:
                fail("density deck has no value %s for rule %s" % (key, name))
            entry[label] = (name, float(values[key]))
        entry["window_um"] = float(values[size_key]) if size_key else None
        resolved[layer] = entry
    return resolved


# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------
# The deck steps its windows by half their size from the lower-left corner and
# adds one row and one column flush with the top and right edges where the
# steps fall short of them. A die narrower than a window gets one window,
# clipped to the die.
def window_starts(length, width, step):
    if length <= width:
        return [0]
    starts = [i * step for i in range(1 + (length - width) // step)]
    if starts[-1] + width < length:
        starts.append(length - width)
    return starts


def window_spans(length, width, step):
    return [(start, min(start + width, length)) for start in window_starts(length, width, step)]


# ----------------------------------------------------------------------------
# Area per cell of the window grid
# ----------------------------------------------------------------------------
class AreaSum(db.TileOutputReceiver):

    def __init__(self, count):
        self.sums = [0.0] * count

    def put(self, ix, iy, tile, values, dbu, clip):
        for index, value in enumerate(values):
            self.sums[index] += value


def area_script(expressions):
    terms = ["die.area(box)"]
    for expression in expressions:
        terms.append("%s.area(box)" % expression)
        terms.append("(%s & macros).area(box)" % expression)
    return "var box = _tile.bbox & cell; _output(sums, [" + ", ".join(terms) + "])"


def cell_areas(layout, top, cell_box, layer_inputs, die, macros, threads):
    # With a single tile the processor runs untiled and leaves _tile nil, so
    # every cell takes at least two tiles each way.
    dbu = layout.dbu
    nx = max(2, math.ceil(cell_box.width() * dbu / TILE_UM))
    ny = max(2, math.ceil(cell_box.height() * dbu / TILE_UM))

    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = dbu
    processor.tile_origin(cell_box.left * dbu, cell_box.bottom * dbu)
    processor.tile_size(cell_box.width() * dbu / nx, cell_box.height() * dbu / ny)
    processor.tiles(nx, ny)

    processor.input("die", die)
    processor.input("macros", macros)
    # The processor does not hold its input regions, so the empty one must outlive it
    nothing = db.Region()
    expressions = []
    for index, (added, removed) in enumerate(layer_inputs):
        parts = []
        for position, layer_index in enumerate(added + removed):
            part = "l%d_%d" % (index, position)
            if layer_index is None:
                processor.input(part, nothing)
            else:
                processor.input(part, layout.begin_shapes(top, layer_index))
            parts.append(part)
        expression = "(" + " + ".join(parts[:len(added)]) + ")"
        for part in parts[len(added):]:
            expression = "(%s - %s)" % (expression, part)
        expressions.append(expression)

    processor.var("cell", cell_box)
    receiver = AreaSum(1 + 2 * len(expressions))
    processor.output("sums", receiver)
    processor.queue(area_script(expressions))
    processor.execute("layer density")
    return receiver.sums


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def open_top(path, name):
    if not os.path.isfile(path):
        fail("GDS %s does not exist" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail("cannot read GDS %s: %s" % (path, error))
    top = layout.cell(name)
    if top is None:
        names = ", ".join(cell.name for cell in layout.top_cells()) or "none"
        fail("top cell %s not in %s (top cells: %s)" % (name, path, names))

    # A cell placed in the top but empty had no layout merged in for it
    empty = sorted({inst.cell.name for inst in top.each_inst() if inst.cell.is_empty()})
    if empty:
        fail("cells placed in %s have no shapes: %s" % (name, ", ".join(empty)))
    return layout, top


def find_layers(layout, top):
    layer_inputs = []
    missing = []
    for name, number, added, removed, required in LAYERS:
        found = [layout.find_layer(number, datatype) for datatype in added]
        taken = [layout.find_layer(number, datatype) for datatype in removed]
        if required and (found[0] is None or layout.begin_shapes(top, found[0]).at_end()):
            missing.append("%s (%d/%d)" % (name, number, DRAWING))
        filler = layout.find_layer(number, FILLER)
        if filler is not None and not layout.begin_shapes(top, filler).at_end():
            print("note    %s carries fill shapes (%d/%d), counted as the deck counts them"
                  % (name, number, FILLER))
        layer_inputs.append((found, taken))
    if missing:
        fail("no shapes in %s on %s" % (top.name, ", ".join(missing)))
    return layer_inputs


def die_region(layout, top):
    for number, datatype in DIE_LAYERS:
        layer_index = layout.find_layer(number, datatype)
        if layer_index is not None and not top.shapes(layer_index).is_empty():
            return db.Region(top.shapes(layer_index)), "%d/%d in %s" % (number, datatype, top.name)
    return db.Region(top.bbox()), "extent of %s" % top.name


def macro_region(top, pattern, die):
    macros = db.Region()
    count = 0
    for inst in top.each_inst():
        if re.search(pattern, inst.cell.name):
            macros.insert(inst.bbox())
            count += 1
    return macros & die, count


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def percent(value):
    return "-" if value is None else "%.1f" % (100.0 * value)


def limit(rule):
    return "-" if rule is None else percent(rule[1])


def count_text(value):
    return "-" if value is None else str(value)


def layer_rows(rules, totals, windows, die_area, macro_area):
    rows = []
    for index, (name, *_) in enumerate(LAYERS):
        rule = rules[name]
        area = totals[1 + 2 * index]
        outside = None
        if macro_area > 0:
            outside = (area - totals[2 + 2 * index]) / (die_area - macro_area)
        values = [(sums[1 + 2 * index] / sums[0], box) for box, sums in windows]
        lowest = min(values, key=lambda pair: pair[0])
        highest = max(values, key=lambda pair: pair[0])
        below = above = None
        if rule["window_min"]:
            below = sum(1 for value, box in values if value < rule["window_min"][1])
        if rule["window_max"]:
            above = sum(1 for value, box in values if value > rule["window_max"][1])
        rows.append(dict(name=name, density=area / die_area, outside=outside, lowest=lowest,
                         highest=highest, below=below, above=above, rule=rule, values=values))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Layer density of a GDS for chip-level fill")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--macro", default=r"^RM_IHPSG13_", help="cell name pattern of the macros")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    started = time.time()

    rules = resolve_rules(deck_values())
    sizes = {entry["window_um"] for entry in rules.values() if entry["window_um"]}
    if len(sizes) != 1:
        fail("density windows of different sizes in the deck: %s" % sorted(sizes))
    window_um = sizes.pop()

    layout, top = open_top(args.gds, args.top)
    layer_inputs = find_layers(layout, top)
    die, die_source = die_region(layout, top)
    die_box = die.bbox()
    die_area = die.area()
    macros, macro_count = macro_region(top, args.macro, die)
    macro_area = macros.area()
    dbu = layout.dbu

    # Window grid and the cells between its edges
    width = int(round(window_um / dbu))
    x_spans = window_spans(die_box.width(), width, width // 2)
    y_spans = window_spans(die_box.height(), width, width // 2)
    x_edges = sorted({edge for span in x_spans for edge in span} | {0, die_box.width()})
    y_edges = sorted({edge for span in y_spans for edge in span} | {0, die_box.height()})

    print("GDS     %s" % args.gds)
    print("die     %.2f x %.2f um from %s" % (die_box.width() * dbu, die_box.height() * dbu, die_source))
    print("macros  %d, %.0f um2" % (macro_count, macro_area * dbu * dbu))
    print("windows %d of %.0f um at %.0f um steps" % (len(x_spans) * len(y_spans), window_um, window_um / 2))

    # Areas per cell, summed over the die and each window
    cells = {}
    for x0, x1 in zip(x_edges, x_edges[1:]):
        for y0, y1 in zip(y_edges, y_edges[1:]):
            cell_box = db.Box(die_box.left + x0, die_box.bottom + y0, die_box.left + x1, die_box.bottom + y1)
            cells[(x0, y0)] = cell_areas(layout, top, cell_box, layer_inputs, die, macros, args.threads)

    size = 1 + 2 * len(LAYERS)
    totals = [sum(values[k] for values in cells.values()) for k in range(size)]
    windows = []
    for x0, x1 in x_spans:
        for y0, y1 in y_spans:
            inside = [values for (x, y), values in cells.items() if x0 <= x < x1 and y0 <= y < y1]
            windows.append(((x0, y0, x1, y1), [sum(values[k] for values in inside) for k in range(size)]))
    rows = layer_rows(rules, totals, windows, die_area, macro_area)

    def corner(box):
        return "%.0f,%.0f" % (box[0] * dbu, box[1] * dbu)

    # Summary file
    os.makedirs(args.out, exist_ok=True)
    summary = os.path.join(args.out, "density.tsv")
    with open(summary, "w") as handle:
        handle.write("# Generated by scripts/layer_density.py from %s, top cell %s, densities in %%\n"
                     % (args.gds, args.top))
        handle.write("# Die %.2f x %.2f um (%s), %d macros, windows of %.0f um at %.0f um steps, "
                     "window corners in um from the die corner\n"
                     % (die_box.width() * dbu, die_box.height() * dbu, die_source, macro_count,
                        window_um, window_um / 2))
        handle.write("\t".join(["layer", "die_density", "min_window", "max_window",
                                "windows_below", "windows_above", "rule_min", "rule_max",
                                "die_rule_min", "die_rule_max", "outside_macros",
                                "min_window_at", "max_window_at", "rules"]) + "\n")
        for row in rows:
            rule = row["rule"]
            keys = ("die_min", "die_max", "window_min", "window_max")
            handle.write("\t".join([row["name"], percent(row["density"]),
                                    percent(row["lowest"][0]), percent(row["highest"][0]),
                                    count_text(row["below"]), count_text(row["above"]),
                                    limit(rule["window_min"]), limit(rule["window_max"]),
                                    limit(rule["die_min"]), limit(rule["die_max"]),
                                    percent(row["outside"]),
                                    corner(row["lowest"][1]), corner(row["highest"][1]),
                                    " ".join(rule[key][0] for key in keys if rule[key])]) + "\n")

    # Window file
    with open(os.path.join(args.out, "windows.tsv"), "w") as handle:
        handle.write("# Generated by scripts/layer_density.py from %s, densities in %% per window, "
                     "corners in um from the die corner\n" % args.gds)
        handle.write("\t".join(["x0", "y0", "x1", "y1"] + [row["name"] for row in rows]) + "\n")
        for position, (box, sums) in enumerate(windows):
            handle.write("\t".join(["%.2f" % (value * dbu) for value in box]
                                   + [percent(row["values"][position][0]) for row in rows]) + "\n")

    # Table
    line = "%-10s %6s %-10s %6s %10s %6s %10s %6s %6s %-10s %8s"
    print()
    print(line % ("layer", "die", "die rule", "min", "at", "max", "at", "below", "above",
                  "win rule", "no macro"))
    for row in rows:
        rule = row["rule"]
        die_rule = "/".join(limit(rule[key]) for key in ("die_min", "die_max") if rule[key])
        window_rule = "/".join(limit(rule[key]) for key in ("window_min", "window_max") if rule[key])
        print(line % (row["name"], percent(row["density"]), die_rule or "-",
                      percent(row["lowest"][0]), corner(row["lowest"][1]),
                      percent(row["highest"][0]), corner(row["highest"][1]),
                      count_text(row["below"]), count_text(row["above"]),
                      window_rule or "-", percent(row["outside"])))
    print()
    print("wrote %s in %.0f s" % (summary, time.time() - started))


if __name__ == "__main__":
    main()
