import argparse
import fnmatch
import math
import os
import re
import sys

import odb

BUILD_DIR = os.environ.get("BUILD_DIR", "build/qmv")
CLOCK_PORTS = ("clk_core", "clk_ring")
SCAN_PORTS = ("scan_en", "scan_mode", "scan_in")
SCAN_PINS = ("SI", "SE")
FIXED = ("FIRM", "LOCKED")
PLACED = ("PLACED", "FIRM", "LOCKED", "COVER")
NAME = re.compile(r"spare_(\d+)_(\w+)$")

# The spare grid keeps every commit register within 10 um of a spare. The distance runs
# from the register's centre to the nearest point of the spare's outline.
COMMIT_REACH_UM = 10.0

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--used", help="the spares that the revision uses, one name a line")
parser.add_argument("--out")
options = parser.parse_args()
out = options.out or os.path.join(BUILD_DIR, "check_spares.txt")

faults = []
notes = []
results = []
listing = []


def finish():
    lines = [f"check_spares: {options.database}, used list {options.used or 'none'}"]
    lines += listing
    lines += [f"check_spares: {note}" for note in notes]
    if results:
        lines.append(f"{'item':<58} result")
        lines += [f"{item:<58} {result}" for item, result in results]
    lines += [f"check_spares: FAIL {text}" for text in faults]
    # An item that could not be checked is no pass.
    unchecked = sum(1 for _, result in results if result == "NOT CHECKED")
    verdict = "FAIL" if faults else "INCOMPLETE" if unchecked else "PASS"
    lines.append(f"check_spares: {verdict}, {len(faults)} faults"
                 + (f", {unchecked} item not checked" if unchecked else ""))
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    with open(out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:1] + lines[1 + len(listing):]))
    sys.exit(1 if faults or unchecked else 0)


def item(text, found):
    results.append((text, "FAIL" if found else "PASS"))
    faults.extend(found)


# LISTED BOUNDS
# A listed miss of the commit reach passes up to its bound, given as OWN_BOUNDS
# (for example "commit_reach_um=12"). Any other key is an error, never ignored.
bounds = {}
for text in os.environ.get("OWN_BOUNDS", "").split():
    key, _, value = text.partition("=")
    try:
        bounds[key] = float(value)
    except ValueError:
        faults.append(f"cannot read the bound '{text}'")
unknown = sorted(set(bounds) - {"commit_reach_um"})
if unknown:
    faults.append(f"unknown bounds {' '.join(unknown)}")

# INPUTS
patterns = os.environ.get("COMMIT_REGISTERS", "").split()
if not patterns:
    faults.append("COMMIT_REGISTERS is not set, so the commit registers cannot be found")
used = []
if options.used:
    if not os.path.isfile(options.used):
        faults.append(f"the used list {options.used} is missing")
    else:
        with open(options.used) as names:
            for number, line in enumerate(names, 1):
                words = line.split()
                if len(words) > 1:
                    faults.append(f"{options.used} line {number} holds more than one name")
                used.extend(words)
if not os.path.isfile(options.database):
    faults.append(f"the database {options.database} is missing")
if faults:
    finish()

database = odb.dbDatabase.create()
odb.read_db(database, options.database)
chip = database.getChip()
block = chip.getBlock() if chip is not None else None
if block is None:
    faults.append(f"{options.database} holds no block")
    finish()
dbu = block.getDbUnitsPerMicron()

# SPARES AND TIES
spares = []
ties = {}
for inst in block.getInsts():
    if not inst.getName().startswith("spare_"):
        continue
    match = NAME.match(inst.getName())
    if match is None:
        faults.append(f"{inst.getName()} names no cluster")
    elif match.group(2) == "tie":
        ties[match.group(1)] = inst
    else:
        spares.append((match.group(1), inst))
if not spares:
    faults.append(f"{options.database} holds no spare")
    finish()
clusters = sorted({cluster for cluster, _ in spares} | set(ties))


def signal_pins(inst, direction):
    return [iterm for iterm in inst.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getIoType() == direction]


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()] + list(net.getBTerms())


def forward(nets, passes):
    found = set()
    pending = list(nets)
    while pending:
        net = pending.pop()
        if net is None or net.getId() in found:
            continue
        found.add(net.getId())
        for iterm in net.getITerms():
            if iterm.isInputSignal() and passes(iterm):
                pending.extend(output.getNet() for output in signal_pins(iterm.getInst(), "OUTPUT"))
    return found


# CLOCK NETS
# Forward from the clock ports and every clock pin, through any cell but a register,
# and through the clock gates from CLK to GCLK.
def clock_passes(iterm):
    inst = iterm.getInst()
    if not inst.getMaster().isSequential():
        return True
    return iterm.getMTerm().getSigType() == "CLOCK" and inst.findITerm("GCLK") is not None


clock_pins = [iterm.getNet() for inst in block.getInsts() for iterm in inst.getITerms()
              if iterm.getMTerm().getSigType() == "CLOCK"]
clock_nets = forward([block.findBTerm(name).getNet() for name in CLOCK_PORTS if block.findBTerm(name)] + clock_pins,
                     clock_passes)

# SCAN NETS
# Scan nets are those that serve scan alone: the scan ports' nets and their buffers, and
# nets whose every load is a scan input, a scan output port, or a buffer of such a net.
# A register output that also feeds the next scan input is a logic net, which a fix may
# load.
scan_nets = forward([bterm.getNet() for bterm in block.getBTerms()
                     if bterm.getName().split("[")[0] in SCAN_PORTS and bterm.getIoType() == "INPUT"],
                    lambda iterm: not iterm.getInst().getMaster().isSequential()
                    and len(signal_pins(iterm.getInst(), "INPUT")) == 1)

scan_only = {}


def serves_scan(net, depth=0):
    if net.getId() in scan_only:
        return scan_only[net.getId()]
    scan_only[net.getId()] = False
    found = [iterm for iterm in loads(net)
             if isinstance(iterm, odb.dbBTerm) or not iterm.getInst().getName().startswith("spare_")]
    verdict = bool(found) and depth < 16
    for iterm in found:
        if not verdict:
            break
        if isinstance(iterm, odb.dbBTerm):
            verdict = iterm.getName().startswith("scan_out")
            continue
        inst = iterm.getInst()
        if inst.getMaster().isSequential():
            verdict = iterm.getMTerm().getName() in SCAN_PINS
        elif len(signal_pins(inst, "INPUT")) == 1:
            outputs = [output.getNet() for output in signal_pins(inst, "OUTPUT")]
            verdict = all(output is not None and serves_scan(output, depth + 1) for output in outputs)
        else:
            verdict = False
    scan_only[net.getId()] = verdict
    return verdict


def kind_of(net):
    if net.getId() in clock_nets:
        return "clock"
    if net.getId() in scan_nets or serves_scan(net):
        return "scan"
    return None


# CONNECTIONS
used_names = set(used)
listing.append(f"{'name':<20} {'master':<22} {'cluster':>7} {'x um':>9} {'y um':>9} {'status':<7} "
               f"{'dont_touch':<10} {'use':<6} inputs / outputs")
open_outputs = []
tied_inputs = []
tie_faults = []
untouchable = []
fixed = []
clock_scan = []
used_driving = []
for cluster, inst in sorted(spares + list(ties.items()), key=lambda entry: entry[1].getName()):
    name = inst.getName()
    is_tie = name.endswith("_tie")
    tie_net = f"spare_{cluster}_tie_lo"
    inputs = signal_pins(inst, "INPUT")
    outputs = signal_pins(inst, "OUTPUT")
    role = "tie" if is_tie else "used" if name in used_names else "spare"
    x, y = inst.getLocation()
    connections = [f"{iterm.getMTerm().getName()}={iterm.getNet().getName() if iterm.getNet() else '-'}"
                   for iterm in inputs + outputs]
    listing.append(f"{name:<20} {inst.getMaster().getName():<22} {cluster:>7} {x / dbu:>9.3f} {y / dbu:>9.3f} "
                   f"{inst.getPlacementStatus():<7} {'yes' if inst.isDoNotTouch() else 'no':<10} {role:<6} "
                   f"{' '.join(connections)}")

    if not inst.isDoNotTouch():
        untouchable.append(f"{name} is not dont_touch")
    if inst.getPlacementStatus() not in FIXED:
        fixed.append(f"{name} is {inst.getPlacementStatus()}, not FIRM or LOCKED")
    for iterm in inputs + outputs:
        net = iterm.getNet()
        if net is not None and kind_of(net):
            clock_scan.append(f"{name} {iterm.getMTerm().getName()} is on the {kind_of(net)} net {net.getName()}")
    if is_tie:
        if not any(iterm.getNet() is not None and iterm.getNet().getName() == tie_net for iterm in outputs):
            tie_faults.append(f"{name} does not drive {tie_net}")
        continue

    for iterm in inputs:
        net = iterm.getNet()
        pin = iterm.getMTerm().getName()
        if net is None:
            tied_inputs.append(f"{name} input {pin} is open")
        elif role == "spare" and net.getName() != tie_net:
            tied_inputs.append(f"{name} input {pin} is on {net.getName()}, not on its tie {tie_net}")
    driven = [iterm.getNet() for iterm in outputs if iterm.getNet() is not None]
    if role == "spare":
        open_outputs += [f"{name} drives {net.getName()} but is not in the used list" for net in driven]
    elif not any(loads(net) for net in driven):
        used_driving.append(f"{name} is in the used list but drives nothing")

# TIES AND TIE NETS
for cluster in clusters:
    if cluster not in ties:
        tie_faults.append(f"cluster {cluster} has no tie spare_{cluster}_tie")
    net = block.findNet(f"spare_{cluster}_tie_lo")
    if net is not None and not net.isDoNotTouch():
        untouchable.append(f"tie net {net.getName()} is not dont_touch")

spare_names = {inst.getName() for _, inst in spares}
not_spares = [f"{name} in the used list is not a spare" for name in sorted(used_names) if name not in spare_names]

item("outputs of the unused spares open", open_outputs)
item("inputs of the unused spares on their own tie", tied_inputs)
item("every cluster's tie driving its tie net", tie_faults)
item("spares, ties and tie nets dont_touch", untouchable)
item("spares and ties FIRM or LOCKED", fixed)
item("no spare or tie on a clock or scan net", clock_scan)
item("every listed name a spare that drives a net", not_spares + used_driving)

# COMMIT REACH
registers = [inst for inst in block.getInsts() if inst.getMaster().isSequential()
             and any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in patterns)]
placed = [inst for inst in registers if inst.getPlacementStatus() in PLACED]
reach = "commit registers within 10.0 um of a spare"
if not registers:
    results.append((reach, "FAIL"))
    faults.append(f"no register matches the commit register patterns {' '.join(patterns)}")
elif not placed:
    results.append((reach, "NOT CHECKED"))
    notes.append(f"commit reach not checked, since none of the {len(registers)} commit registers is placed yet")
elif len(placed) < len(registers):
    results.append((reach, "FAIL"))
    faults.append(f"{len(registers) - len(placed)} of {len(registers)} commit registers are not placed")
else:
    boxes = [(inst.getName(), inst.getBBox()) for _, inst in spares]
    worst = (-1.0, None, None)
    for register in registers:
        box = register.getBBox()
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        nearest = min((math.hypot(max(spare.xMin() - x, 0, x - spare.xMax()),
                                  max(spare.yMin() - y, 0, y - spare.yMax())) / dbu, name)
                      for name, spare in boxes)
        if nearest[0] > worst[0]:
            worst = (nearest[0], register.getName(), nearest[1])
    distance, register, spare = worst
    figure = f"worst {distance:.2f} um, {register} to {spare}"
    if distance <= COMMIT_REACH_UM:
        results.append((reach, f"PASS, {figure}"))
        if "commit_reach_um" in bounds:
            notes.append("the listed bound commit_reach_um is not needed, since the reach is met")
    elif distance <= bounds.get("commit_reach_um", COMMIT_REACH_UM):
        results.append((reach, f"MISS, {figure}, within the listed bound {bounds['commit_reach_um']:.1f} um"))
    else:
        results.append((reach, f"FAIL, {figure}"))
        faults.append(f"commit register {register} is {distance:.2f} um from the nearest spare {spare}")

# SUMMARY
flavours = {}
for _, inst in spares:
    flavour = inst.getMaster().getName().rsplit("_", 1)[-1]
    flavours[flavour] = flavours.get(flavour, 0) + 1
notes.insert(0, f"{len(spares)} spares in {len(clusters)} clusters "
             f"({', '.join(f'{count} {flavour}' for flavour, count in sorted(flavours.items()))}), "
             f"{len(ties)} ties, {len(used_names)} listed as used")
finish()
