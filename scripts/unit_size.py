#!/usr/bin/env python3
# ============================================================================
# unit_size.py  Cell and flip-flop counts per unit
# ============================================================================

import argparse
import json
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PLANNED_CELLS = 32000


def kind(cell):
    if cell.startswith("RM_IHPSG13"):
        return "macro"
    if cell.startswith(("sg13g2_dfrbp", "sg13g2_sdf", "sg13g2_dll", "sg13g2_dlh")):
        return "flop"
    if cell.startswith(("sg13g2_buf", "sg13g2_inv")):
        return "buffer"
    if cell.startswith(("sg13g2_tiehi", "sg13g2_tielo")):
        return "tie"
    return "logic"


def unit_counts(stat, module):
    counts = dict.fromkeys(("cells", "flop", "buffer", "tie", "logic", "macro"), 0)
    for cell, number in stat["modules"][module]["num_cells_by_type"].items():
        if cell.startswith("$") or cell.lstrip("\\") in stat["modules"]:
            continue
        counts[kind(cell)] += number
        if kind(cell) != "macro":
            counts["cells"] += number
    counts["area"] = round(stat["modules"][module].get("area", 0))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    parser.add_argument("--work", default="build/unit_size")
    parser.add_argument("--no-keep", action="store_true",
                        help="let synthesis drop and merge registers")
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, UNIT_SIZE_RTL=str(pathlib.Path(args.rtl).resolve()),
               UNIT_SIZE_WORK=str(work), UNIT_SIZE_KEEP="0" if args.no_keep else "1")
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    with open(work / "yosys.log", "w") as log:
        run = subprocess.run(["yosys", "-c", str(ROOT / "scripts" / "unit_size.tcl")],
                             env=env, stdout=log, stderr=subprocess.STDOUT)
    if run.returncode != 0:
        sys.exit(f"UNIT SIZE FAIL: synthesis stopped, see {work / 'yosys.log'}")

    text = (work / "stat.json").read_text()
    stat = json.loads(text[text.index("{"):])
    modules = stat["modules"]

    # Top-level instances by module
    top = json.loads((work / "top.json").read_text())["modules"]["limestone"]
    rows = {}
    for name, cell in sorted(top["cells"].items()):
        if "\\" + cell["type"] in modules:
            rows[name] = unit_counts(stat, "\\" + cell["type"])
    rows["top level"] = unit_counts(stat, "\\limestone")
    rows["top level"]["area"] -= sum(counts["area"] for name, counts in rows.items() if name != "top level")

    # Synthesis builds no clock tree, so tree buffers appear only after it
    columns = ("cells", "flop", "buffer", "tie", "macro", "area")
    widths = (9, 9, 9, 7, 8, 12)
    print(f"{'Unit':<22}{'Cells':>9}{'Flops':>9}{'Buf/inv':>9}{'Tie':>7}{'Macros':>8}{'Area um2':>12}")
    total = dict.fromkeys(columns, 0)
    for name, counts in rows.items():
        print(f"{name:<22}" + "".join(f"{counts[c]:>{w}}" for c, w in zip(columns, widths)))
        for c in columns:
            total[c] += counts[c]
    print(f"{'total':<22}" + "".join(f"{total[c]:>{w}}" for c, w in zip(columns, widths)))
    print(f"planned cells {PLANNED_CELLS}, ratio {total['cells'] / PLANNED_CELLS:.2f}")


if __name__ == "__main__":
    main()
