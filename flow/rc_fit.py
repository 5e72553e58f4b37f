#!/usr/bin/env python3
# ============================================================================
# rc_fit.py  Wire resistance and capacitance for the flow's estimates
# ============================================================================
# Fits, per routing layer, the capacitance and resistance per micron that
# reproduce each net's total in an extracted SPEF from its routed length on
# each layer (rc_lengths.py), with a constant per pin for the cuts and pin
# shapes. Signal and clock nets are fitted apart. The corner SPEFs give each
# corner's scale on resistance and capacitance (their R_UNIT and C_UNIT
# against the base SPEF's). Writes the Tcl file that the flow reads as
# LAYER_PARASITICS_FILE.
#
#   rc_fit.py --lengths T --spef typ.spef --corner slow=slow.spef \
#             --corner fast=fast.spef --source "run r13" --out parasitics.tcl

import argparse
import re
import sys

LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
MIN_LENGTH = 20.0   # um: shorter nets are mostly pin and cut


def fail(message):
    sys.exit("rc_fit: " + message)


def units(path):
    """R_UNIT in ohm and C_UNIT in pF of a SPEF header."""
    found = {}
    scale = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}
    with open(path) as spef:
        for line in spef:
            match = re.match(r"\*(R_UNIT|C_UNIT)\s+([0-9.eE+-]+)\s+(\w+)", line)
            if match:
                if match.group(3).upper() not in scale:
                    fail("%s: unknown unit %s" % (path, match.group(3)))
                found[match.group(1)] = float(match.group(2)) * scale[match.group(3).upper()]
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                break
    if set(found) != {"R_UNIT", "C_UNIT"}:
        fail("%s: no R_UNIT or C_UNIT" % path)
    return found["R_UNIT"], found["C_UNIT"]


def read_spef(path):
    """Total capacitance (fF) and resistance (ohm) of each net."""
    r_unit, c_unit = units(path)
    names, nets = {}, {}
    net = None
    section = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    fail("%s:%d: unparsed D_NET line" % (path, number))
                net = names.get(fields[1], fields[1])
                nets[net] = [float(fields[2]) * c_unit * 1e3, 0.0]
                section = "net"
                continue
            if section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1]
                elif fields and not line.startswith("*PORTS"):
                    section = None
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*"):
                if section == "res":
                    section = "net"
                continue
            if section == "res" and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    fail("%s:%d: unparsed resistor line" % (path, number))
                nets[net][1] += float(fields[3]) * r_unit
    if not nets:
        fail("%s holds no net" % path)
    return nets


def read_lengths(path):
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                fail("%s:%d: unparsed line" % (path, number))
            rows.append((fields[0], fields[1], int(fields[2]), [float(x) for x in fields[4:8]]))
    if not rows:
        fail("%s holds no net" % path)
    return rows


def solve(rows, values):
    """Least squares by the normal equations."""
    size = len(rows[0])
    matrix = [[sum(r[i] * r[j] for r in rows) for j in range(size)] for i in range(size)]
    vector = [sum(r[i] * v for r, v in zip(rows, values)) for i in range(size)]
    for col in range(size):
        pivot = max(range(col, size), key=lambda k: abs(matrix[k][col]))
        if abs(matrix[pivot][col]) < 1e-12:
            fail("singular fit (column %d)" % col)
        matrix[col], matrix[pivot] = matrix[pivot], matrix[col]
        vector[col], vector[pivot] = vector[pivot], vector[col]
        for k in range(size):
            if k != col:
                factor = matrix[k][col] / matrix[col][col]
                matrix[k] = [a - factor * b for a, b in zip(matrix[k], matrix[col])]
                vector[k] -= factor * vector[col]
    return [vector[i] / matrix[i][i] for i in range(size)]


def fit(kind, rows, spef):
    sample = [(pins, lengths, spef[name]) for name, type_, pins, lengths in rows
              if type_ == kind and name in spef and sum(lengths) >= MIN_LENGTH]
    if len(sample) < 100:
        fail("only %d %s nets to fit" % (len(sample), kind))
    design = [lengths + [pins] for pins, lengths, _ in sample]
    capacitance = solve(design, [rc[0] for _, _, rc in sample])
    resistance = solve(design, [rc[1] for _, _, rc in sample])
    total = sum(sum(lengths) for _, lengths, _ in sample)
    result = {
        "nets": len(sample),
        "share": [sum(l[i] for _, l, _ in sample) / total for i in range(len(LAYERS))],
        "c_layer": capacitance[:-1], "c_pin": capacitance[-1],
        "r_layer": resistance[:-1], "r_pin": resistance[-1],
        # Per micron of net, pins and cuts included: the placement estimate
        "c_length": sum(rc[0] for _, _, rc in sample) / total,
        "r_length": sum(rc[1] for _, _, rc in sample) / total,
    }
    for value in result["c_layer"] + result["r_layer"]:
        if value <= 0:
            fail("%s fit gives a value of %g, not a wire's" % (kind, value))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lengths", required=True)
    parser.add_argument("--spef", required=True, help="base SPEF (unit scale)")
    parser.add_argument("--corner", action="append", default=[], help="NAME=SPEF")
    parser.add_argument("--source", required=True, help="run that the data came from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base_r, base_c = units(args.spef)
    corners = {}
    for item in args.corner:
        if "=" not in item:
            fail("--corner wants NAME=SPEF, not %s" % item)
        name, path = item.split("=", 1)
        r_unit, c_unit = units(path)
        corners[name] = (r_unit / base_r, c_unit / base_c)
    if not corners:
        fail("no --corner given")

    spef = read_spef(args.spef)
    rows = read_lengths(args.lengths)
    signal = fit("SIGNAL", rows, spef)
    clock = fit("CLOCK", rows, spef)

    lines = [
        "# " + "=" * 76,
        "# parasitics.tcl  Wire resistance and capacitance of the flow's estimates",
        "# " + "=" * 76,
        "# Generated by flow/rc_fit.py (with flow/rc_lengths.py) from %s: its" % args.source,
        "# routed database and the typical-corner SPEF of its sign-off, fitted on",
        "# %d signal and %d clock nets of %g um and more. Do not edit; run the" % (signal["nets"], clock["nets"], MIN_LENGTH),
        "# generator again.",
        "#",
        "# Fit per micron (signal nets):",
    ]
    for i, layer in enumerate(LAYERS):
        lines.append("#   %-6s %6.4f fF  %6.3f ohm  (%4.1f%% of the length)"
                     % (layer, signal["c_layer"][i], signal["r_layer"][i], 100 * signal["share"][i]))
    lines += [
        "#   per pin %6.4f fF  %6.2f ohm (cuts and pin shapes)" % (signal["c_pin"], signal["r_pin"]),
        "# Corner scales (resistance, capacitance), from the corner SPEFs' units:",
    ]
    for name in sorted(corners):
        lines.append("#   %-5s %.3f %.3f" % (name, corners[name][0], corners[name][1]))
    lines += [
        "",
        "set corner_scale [dict create %s]" % " ".join(
            "%s {%.4f %.4f}" % (n, corners[n][0], corners[n][1]) for n in sorted(corners)),
        "set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {}}]",
        "",
        "proc parasitics_apply {corner_args r_scale c_scale} {",
        "  # Metal1 carries no routing here (MIN_ROUTING_LAYER Metal2)",
        "  set_layer_rc {*}$corner_args -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10",
    ]
    for i, layer in enumerate(LAYERS):
        lines.append("  set_layer_rc {*}$corner_args -layer %s -resistance [expr {$r_scale * %.4e}] -capacitance [expr {$c_scale * %.4e}]"
                     % (layer, signal["r_layer"][i] * 1e-3, signal["c_layer"][i] * 1e-3))
    lines += [
        "  # Cut resistance of the technology LEF (ohm per cut), in kohm",
        "  foreach {via ohms} {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {",
        "    set_layer_rc {*}$corner_args -via $via -resistance [expr {$r_scale * $ohms * 1e-3}]",
        "  }",
        "  # Placement estimates: per micron of net, pins and cuts included",
        "  set_wire_rc {*}$corner_args -signal -resistance [expr {$r_scale * %.4e}] -capacitance [expr {$c_scale * %.4e}]"
        % (signal["r_length"] * 1e-3, signal["c_length"] * 1e-3),
        "  set_wire_rc {*}$corner_args -clock -resistance [expr {$r_scale * %.4e}] -capacitance [expr {$c_scale * %.4e}]"
        % (clock["r_length"] * 1e-3, clock["c_length"] * 1e-3),
        "}",
        "",
        "# A session with one corner's Liberty names it in PARASITICS_CORNER; one",
        "# without corners is taken as slow, where the flow times setup.",
        "if {[info exists ::env(PARASITICS_CORNER)] || [llength $corners] == 0} {",
        "  set corner [expr {[info exists ::env(PARASITICS_CORNER)] ? $::env(PARASITICS_CORNER) : \"slow\"}]",
        "  if {![dict exists $corner_scale $corner]} {",
        "    error \"parasitics: no scale for corner $corner\"",
        "  }",
        "  lassign [dict get $corner_scale $corner] r_scale c_scale",
        "  parasitics_apply {} $r_scale $c_scale",
        "} else {",
        "  foreach corner $corners {",
        "    if {![dict exists $corner_scale $corner]} {",
        "      error \"parasitics: no scale for corner $corner\"",
        "    }",
        "    lassign [dict get $corner_scale $corner] r_scale c_scale",
        "    parasitics_apply [list -corner $corner] $r_scale $c_scale",
        "  }",
        "}",
        "",
    ]
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print("rc_fit: %d signal, %d clock nets; wrote %s" % (signal["nets"], clock["nets"], args.out))
    for kind, result in (("signal", signal), ("clock", clock)):
        print("rc_fit: %s C %s fF/um, R %s ohm/um, per length C %.4f R %.3f"
              % (kind, [round(x, 4) for x in result["c_layer"]], [round(x, 3) for x in result["r_layer"]],
                 result["c_length"], result["r_length"]))


if __name__ == "__main__":
    main()
