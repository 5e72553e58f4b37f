# ============================================================================
# x_reset_check.py  Icarus check that control outputs are known after reset
# ============================================================================

import argparse
import collections
import json
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
HARNESS = os.path.join(ROOT, "scripts", "x_reset_check.v")
KIT_MODELS = [
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_256x64_c2_bm_bist.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
]


def fail(text):
    print(f"X RESET FAIL {text}")
    sys.exit(1)


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log_path}")
        except FileNotFoundError:
            fail(f"{command[0]} not found")
    if result.returncode != 0:
        fail(f"{command[0]} returned {result.returncode}, see {log_path}")


parser = argparse.ArgumentParser()
parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                    help="compile FILE in place of one RTL file of design.json")
parser.add_argument("--work", default=os.path.join(ROOT, "build", "xcheck"))
args = parser.parse_args()
os.makedirs(args.work, exist_ok=True)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
with open(os.path.join(ROOT, "design.json")) as design_file:
    design = json.load(design_file)
sources = list(design["files"])

for pair in args.replace:
    original, _, substitute = pair.partition("=")
    if original not in sources or not substitute:
        fail(f"--replace {pair} names no RTL file of design.json")
    sources[sources.index(original)] = substitute
    print(f"replaced {original} with {substitute}")

# The harness goes first so that its timescale reaches the RTL files
sources = [HARNESS] + [os.path.join(ROOT, path) for path in sources] + KIT_MODELS
for path in sources:
    if not os.path.isfile(path):
        fail(f"missing {path}")

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
image = os.path.join(args.work, "x_reset_check.vvp")
simulation_log = os.path.join(args.work, "x_reset_check.log")
run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "x_reset_check", "-o", image] + sources,
    os.path.join(args.work, "iverilog.log"), 300)
run(["vvp", "-n", image], simulation_log, 120)

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
unknown = collections.OrderedDict()
summary = None
released = False
with open(simulation_log) as log:
    for line in log:
        match = re.match(r"XCHECK unknown (\w+) = \S+ at (\d+) ns, cycle (\d+)", line)
        if match:
            name = match.group(1)
            if name not in unknown:
                unknown[name] = [int(match.group(3)), 0]
            unknown[name][1] += 1
        elif line.startswith("XCHECK info "):
            print("INFO " + line[len("XCHECK info "):].strip())
        elif line.startswith("XCHECK release"):
            released = True
        match = re.match(r"XCHECK samples core (\d+) config (\d+) xbus (\d+) errors (\d+)", line)
        if match:
            summary = [int(value) for value in match.groups()]

if summary is None:
    fail(f"simulation ended without its summary, see {simulation_log}")
if not released:
    fail(f"resets were never released, see {simulation_log}")
core_samples, config_samples, xbus_samples, errors = summary
print(f"samples: core {core_samples}, configuration {config_samples}, through bus {xbus_samples}")
if min(core_samples, config_samples, xbus_samples) == 0:
    fail("a group of outputs was never sampled")

for name, (first_cycle, count) in unknown.items():
    print(f"unknown {name} in {count} samples, first after clk edge {first_cycle}")
if errors or unknown:
    reasons = [f"{name} unknown from clk edge {first_cycle}" for name, (first_cycle, _) in unknown.items()]
    fail(", ".join(reasons) or f"{errors} unknown samples, see {simulation_log}")
print("X RESET PASS")
