# ============================================================================
# scan_groups_check.py  Scan groups, chain balance and chain structure
# ============================================================================

import argparse
import collections
import re
import sys

import odb

GROUP_SHARE_LIMIT = 30.0
CHAINS_PER_GROUP = 4
CHAINS = 16
SCAN_FLOP = re.compile(r"sg13g2_sdf")
LOCKUP = "sg13g2_dllrq_1"
FIRST_STAGE = re.compile(r"reset_sync.*first_stage")

failures = []


def report(ok, text):
    print(("PASS  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def net_of(inst, pin):
    iterm = inst.findITerm(pin)
    return iterm.getNet() if iterm else None


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# Timing repair puts buffers and delay cells on the scan enable tree and on
# shift paths, so a pin counts as stitched when its net leads back through
# such cells alone to the expected net.
REPEATER = re.compile(r"sg13g2_(buf|dlygate|dly)\w*")


def through_repeaters(net):
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        driver = driver_of(net)
        if driver is None or not REPEATER.fullmatch(driver.getInst().getMaster().getName()):
            return net
        net = net_of(driver.getInst(), "A")
    return net


def source_port(net):
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = driver_of(net)
        if driver is None or not driver.getInst().getMaster().getName().startswith("sg13g2_buf_"):
            return ""
        net = net_of(driver.getInst(), "A")
    return ""


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True, help="stitched database")
parser.add_argument("--chains", required=True, help="chain definition from scan_stitch.tcl")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()

# ----------------------------------------------------------------------------
# Clock roots and branches
# ----------------------------------------------------------------------------
test_mode_net = block.findBTerm("test_mode").getNet()
scan_en_net = block.findBTerm("scan_en").getNet()
roots = {}
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("sg13g2_mux2_"):
        continue
    if source_port(net_of(inst, "S")) != "test_mode":
        continue
    match = re.fullmatch(r"clk_scan(\d)", source_port(net_of(inst, "A1")))
    if match:
        roots[inst.getName()] = int(match.group(1))

branch_cache = {}


def clock_branch(net):
    """Root mux and lowest clock gate above a clock net."""
    name = net.getName()
    if name not in branch_cache:
        driver = driver_of(net)
        if driver is None:
            raise SystemExit(f"FAIL  clock net {name} has no driving cell")
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if inst.getName() in roots:
            branch_cache[name] = (inst.getName(), inst.getName())
        elif master.startswith("sg13g2_slgcp_"):
            branch_cache[name] = (clock_branch(net_of(inst, "CLK"))[0], inst.getName())
        elif master.startswith("sg13g2_buf_"):
            branch_cache[name] = clock_branch(net_of(inst, "A"))
        else:
            raise SystemExit(f"FAIL  clock net {name} driven by {master}, not a buffer, gate or root")
    return branch_cache[name]


flops = {inst.getName(): inst for inst in block.getInsts()
         if SCAN_FLOP.match(inst.getMaster().getName())}
root_of = {}
branch_of = {}
for name, inst in flops.items():
    root_of[name], branch_of[name] = clock_branch(net_of(inst, "CLK"))
group_of = {name: roots[root] for name, root in root_of.items()}

# ----------------------------------------------------------------------------
# Group shares
# ----------------------------------------------------------------------------
total = len(flops)
report(total > 0, f"{total} scan flops in the database")
members = collections.Counter(group_of.values())
units = collections.defaultdict(collections.Counter)
for name, group in group_of.items():
    unit = name.split(".")[0] if "." in name else "top"
    units[group][unit] += 1
for group in range(CHAINS // CHAINS_PER_GROUP):
    share = 100.0 * members[group] / max(total, 1)
    report(share < GROUP_SHARE_LIMIT,
           f"group {group} holds {members[group]} scan flops, {share:.1f}% (limit {GROUP_SHARE_LIMIT:.0f}%)")
    for unit, count in units[group].most_common():
        print(f"      {unit:<24} {count:6d}  {100.0 * count / max(total, 1):5.1f}%")

# ----------------------------------------------------------------------------
# Chain definition
# ----------------------------------------------------------------------------
chains = collections.defaultdict(list)
with open(args.chains) as chain_file:
    for line in chain_file:
        if line.startswith("#") or not line.strip():
            continue
        chain, position, group, root, cell, name = line.rstrip("\n").split("\t")
        chains[int(chain)].append((cell, name))

report(sorted(chains) == list(range(CHAINS)), f"chains 0 to {CHAINS - 1} defined, found {sorted(chains)}")
listed = collections.Counter(name for chain in chains.values() for cell, name in chain if cell == "flop")
missing = [name for name in flops if listed[name] == 0]
repeated = [name for name, count in listed.items() if count > 1]
unknown = [name for name in listed if name not in flops]
report(not missing, f"every scan flop on a chain ({len(missing)} missing{', e.g. ' + missing[0] if missing else ''})")
report(not repeated, f"no flop on two chain places ({len(repeated)} repeated)")
report(not unknown, f"every listed flop is a scan flop of the database ({len(unknown)} unknown"
       f"{', e.g. ' + unknown[0] if unknown else ''})")

# ----------------------------------------------------------------------------
# Each chain
# ----------------------------------------------------------------------------
lengths = {}
lockups = 0
for chain in sorted(chains):
    elements = [(cell, name) for cell, name in chains[chain] if name in flops or cell == "lockup"]
    names = [name for cell, name in elements if cell == "flop"]
    lengths[chain] = len(names)
    if not names:
        report(False, f"chain {chain} holds no scan flop")
        continue
    expected_group = chain // CHAINS_PER_GROUP

    # Group purity
    groups = sorted({group_of[name] for name in names})
    report(groups == [expected_group], f"chain {chain} stays in group {expected_group}, holds groups {groups}")

    # Stitching in the database
    previous_net = block.findBTerm(f"scan_in[{chain}]").getNet()
    previous_clock = None
    broken = []
    for cell, name in elements:
        inst = block.findInst(name)
        if inst is None:
            broken.append(f"{name} not in the database")
            continue
        if cell == "lockup":
            if inst.getMaster().getName() != LOCKUP:
                broken.append(f"{name} is no {LOCKUP}")
            if through_repeaters(net_of(inst, "D")) != previous_net:
                broken.append(f"{name}/D")
            if previous_clock is None or through_repeaters(net_of(inst, "GATE_N")) != through_repeaters(previous_clock):
                broken.append(f"{name}/GATE_N not on the launching clock")
            reset = driver_of(net_of(inst, "RESET_B")) if net_of(inst, "RESET_B") else None
            if reset is None or not reset.getInst().getMaster().getName().startswith("sg13g2_tiehi"):
                broken.append(f"{name}/RESET_B not tied high")
        else:
            if through_repeaters(net_of(inst, "SCD")) != previous_net:
                broken.append(f"{name}/SCD")
            if through_repeaters(net_of(inst, "SCE")) != scan_en_net:
                broken.append(f"{name}/SCE")
            previous_clock = net_of(inst, "CLK")
        previous_net = net_of(inst, "Q")
    out_net = block.findBTerm(f"scan_out[{chain}]").getNet()
    gate = driver_of(out_net)
    while gate is not None and REPEATER.fullmatch(gate.getInst().getMaster().getName()):
        gate = driver_of(net_of(gate.getInst(), "A"))
    gate_inputs = {through_repeaters(iterm.getNet()) for iterm in gate.getInst().getITerms()
                   if iterm.isInputSignal()} if gate else set()
    gated = (gate is not None and gate.getInst().getMaster().getName().startswith("sg13g2_and2_")
             and gate_inputs == {previous_net, test_mode_net})
    report(not broken, f"chain {chain} stitched as defined"
           f"{' (' + ', '.join(broken[:3]) + ')' if broken else ''}")
    report(gated, f"chain {chain} reaches scan_out[{chain}] through an AND with test_mode")

    # Lockup latches where the clock root changes
    changes = 0
    unlatched = 0
    for (cell_a, name_a), (cell_b, name_b) in zip(elements, elements[1:]):
        if cell_a == "lockup":
            lockups += 1
            continue
        if cell_b == "flop" and root_of[name_a] != root_of[name_b]:
            unlatched += 1
    for name_a, name_b in zip(names, names[1:]):
        if root_of[name_a] != root_of[name_b]:
            changes += 1
    report(changes <= 1 and unlatched == 0,
           f"chain {chain} changes clock root {changes} times, {unlatched} without a lockup latch")

    # One clock-gate branch at a time
    runs = [branch_of[names[0]]]
    for name in names[1:]:
        if branch_of[name] != runs[-1]:
            runs.append(branch_of[name])
    split = [branch for branch, count in collections.Counter(runs).items() if count > 1]
    report(not split, f"chain {chain} takes each clock branch once ({len(set(runs))} branches"
           f"{', split: ' + split[0] if split else ''})")

    # Scan wiring between neighbours
    centres = []
    for cell, name in elements:
        box = block.findInst(name).getBBox()
        centres.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    hops = [abs(xa - xb) + abs(ya - yb) for (xa, ya), (xb, yb) in zip(centres, centres[1:])]
    microns = block.getDbUnitsPerMicron()
    print(f"INFO  chain {chain} group {expected_group} length {len(names)}, scan wiring "
          f"{sum(hops) / microns / 1000:.1f} mm, longest hop {max(hops, default=0) / microns:.0f} um")

    # Synchronizer first stages
    last = names[-1]
    report(not FIRST_STAGE.search(last), f"chain {chain} ends on {last}, no synchronizer first stage")

# First stage feeds its second stage only
for name, inst in flops.items():
    if not FIRST_STAGE.search(name):
        continue
    loads = {iterm.getInst().getName() for iterm in net_of(inst, "Q").getITerms() if iterm.isInputSignal()}
    report(len(loads) == 1, f"{name} feeds only {sorted(loads)[0] if len(loads) == 1 else sorted(loads)}")

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
for group in range(CHAINS // CHAINS_PER_GROUP):
    group_lengths = [lengths.get(chain, 0) for chain in range(group * CHAINS_PER_GROUP,
                                                               (group + 1) * CHAINS_PER_GROUP)]
    report(max(group_lengths) - min(group_lengths) <= 1,
           f"group {group} chain lengths {group_lengths} within one flop")
all_lengths = [lengths.get(chain, 0) for chain in range(CHAINS)]
report(max(all_lengths) - min(all_lengths) <= 1,
       f"all {CHAINS} chains {min(all_lengths)} to {max(all_lengths)} flops, within one flop, "
       f"{lockups} lockup latches")

print("SCAN GROUPS " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
