import os
import sys
import time

import odb
import openroad

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, FLOW_DIR)
import eco_route  # noqa: E402

START = time.time()
BUILD_DIR = os.environ.get("BUILD_DIR", "build/qmv")
INPUT = os.environ.get("ECO_INPUT", os.path.join(BUILD_DIR, "7_route.odb"))
OUTPUT = os.environ.get("ECO_OUTPUT", os.path.join(BUILD_DIR, "7_eco.odb"))
EDITS = os.path.join(BUILD_DIR, "eco_edits.txt")
REPORT = os.path.join(BUILD_DIR, "eco_report.txt")
DRC_REPORT = os.path.join(BUILD_DIR, "eco_drc.rpt")


def log(message):
    line = f"eco: {message}"
    print(line, flush=True)
    with open(REPORT, "a") as handle:
        handle.write(line + "\n")


def fail(message):
    log(f"FAIL, {message}")
    sys.exit(1)


def tcl(command):
    if design.evalTclString(f"catch {{{command}}} tcl_message") != "0":
        fail(design.evalTclString("set tcl_message"))
    return design.evalTclString("set tcl_message")


def connections():
    found = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        found[net.getName()] = sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
                                      for iterm in net.getITerms())
    return found


def pin_shapes(master):
    shapes = []
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                shapes.append((mterm.getName(), layer.getName() if layer else "via",
                               box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return master.getWidth(), master.getHeight(), sorted(shapes)


def find(kind, name):
    lookup = {"instance": block.findInst, "master": db.findMaster, "net": block.findNet, "port": block.findBTerm}
    item = lookup[kind](name)
    if item is None:
        fail(f"no {kind} {name} for the edits in {EDITS}")
    return item


# READ
# The routed database is read as the route wrote it, and no extraction ever runs in
# this session.
tech = openroad.Tech()
design = openroad.Design(tech)
tcl(f"read_db {INPUT}")

tcl(f"set_thread_count {os.environ.get('THREADS', '4')}")
tcl("set_routing_layers -signal M2-M7 -clock M4-M7")
block = design.getBlock()
db = block.getDb()
base_cells = {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
              for inst in block.getInsts() if not inst.getMaster().isFiller()}
before = connections()
wired = {net.getName() for net in block.getNets() if net.getWire() is not None}

edits = {kind: [] for kind in ("remove", "cell", "swap", "place", "drop", "net", "pin", "port")}
with open(EDITS) as handle:
    for line in handle:
        fields = line.split()
        if not fields or fields[0] not in edits:
            fail(f"cannot read the line '{line.strip()}' of {EDITS}")
        edits[fields[0]].append(fields[1:])
recorded = {fields[0] for fields in edits["net"]}
log(f"{len(edits['cell'])} cells to add, {len(edits['swap'])} to swap or resize, {len(edits['remove'])} to remove, "
    f"{len(recorded)} nets changed, from {EDITS}")

# FILL OUT
tcl(f"source {FLOW_DIR}/eco_fill.tcl; lassign [eco_fill_note] eco_fill eco_masters")
tcl("remove_fillers")

# SWAPS
# A master with the same pin shapes, such as an SLVT twin, is swapped before the
# incremental global route starts. The global router takes the wires off every net that
# it sees change, and these nets keep theirs.
shapes = {}


def same_pins(first, second):
    for name in (first, second):
        if name not in shapes:
            shapes[name] = pin_shapes(find("master", name))
    return shapes[first] == shapes[second]


resizes = []
for name, master in edits["swap"]:
    inst = find("instance", name)
    if not same_pins(inst.getMaster().getName(), master):
        resizes.append((inst, master))
    elif not inst.swapMaster(find("master", master)):
        fail(f"{name} cannot take {master}")
tcl("global_route -start_incremental")

# EDITS
for name, in edits["net"]:
    if block.findNet(name) is None:
        odb.dbNet_create(block, name)
for name, master, x, y, orient in edits["cell"]:
    inst = odb.dbInst_create(block, find("master", master), name)
    if inst is None:
        fail(f"cannot create {name}")
    inst.setOrient(orient)
    inst.setLocation(int(x), int(y))
    inst.setPlacementStatus("PLACED")
for name, in edits["remove"]:
    odb.dbInst_destroy(find("instance", name))
for inst, master in resizes:
    if not inst.swapMaster(find("master", master)):
        fail(f"{inst.getName()} cannot take {master}")

pins = {name: set() for name in recorded}
for net_name, inst_name, term in edits["pin"]:
    pins[net_name].add((inst_name, term))
ports = {name: set() for name in recorded}
for net_name, port in edits["port"]:
    ports[net_name].add(port)
for name in sorted(recorded):
    net = find("net", name)
    for iterm in list(net.getITerms()):
        if (iterm.getInst().getName(), iterm.getMTerm().getName()) not in pins[name]:
            iterm.disconnect()
    for bterm in list(net.getBTerms()):
        if bterm.getName() not in ports[name]:
            bterm.disconnect()
for name in sorted(recorded):
    net = find("net", name)
    for inst_name, term in sorted(pins[name]):
        iterm = find("instance", inst_name).findITerm(term)
        if iterm is None:
            fail(f"{inst_name} has no pin {term}")
        if iterm.getNet() is None or iterm.getNet().getId() != net.getId():
            iterm.disconnect()
            iterm.connect(net)
    for port in sorted(ports[name]):
        bterm = find("port", port)
        if bterm.getNet() is None or bterm.getNet().getId() != net.getId():
            bterm.disconnect()
            bterm.connect(net)
for name, in edits["drop"]:
    net = block.findNet(name)
    if net is not None:
        if net.getITerms() or net.getBTerms():
            fail(f"net {name} is gone in the edits but still has pins")
        odb.dbNet_destroy(net)
for name, x, y, orient in edits["place"]:
    inst = find("instance", name)
    inst.setOrient(orient)
    inst.setLocation(int(x), int(y))
tcl("global_connect")

# The nets that changed here must be exactly those that changed in the timing session.
after = connections()
changed = {name for name, found in after.items() if before.get(name) != found}
if changed != recorded:
    fail(f"{len(changed ^ recorded)} nets differ from the edits, first {sorted(changed ^ recorded)[:5]}")
for name in recorded:
    if after[name] != sorted(f"{inst_name}/{term}" for inst_name, term in pins[name]):
        fail(f"net {name} does not have the pins of the edits")

# PLACEMENT
# Only new and resized cells may move. Every other placed cell is locked around the
# legaliser and freed after it.
locked = []
for inst in block.getInsts():
    if inst.getPlacementStatus() == "PLACED" and base_cells.get(inst.getName(), ("",))[0] == inst.getMaster().getName():
        inst.setPlacementStatus("LOCKED")
        locked.append(inst)
tcl("detailed_placement")
for inst in locked:
    inst.setPlacementStatus("PLACED")
tcl("check_placement")

# NETS TO ROUTE
# Besides the changed nets, every net of a cell that moved or took other pin shapes
# loses its wires.
free = set(changed)
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isFiller():
        continue
    base = base_cells.get(inst.getName())
    if base is not None and base[1:] == (tuple(inst.getLocation()), inst.getOrient()):
        if same_pins(base[0], master.getName()):
            continue
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND"):
            free.add(iterm.getNet().getName())
for name in free:
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
tcl("global_route -end_incremental")
lost = sorted(name for name in wired - free
              if block.findNet(name) is not None and block.findNet(name).getWire() is None)
if lost:
    log(f"{len(lost)} more nets lost their wires in the global route and are routed too, first {lost[:5]}")
    free.update(lost)

# FILL BACK
restored, plain = tcl("eco_fill_restore $eco_fill $eco_masters").split()
tcl("check_placement")
log(f"{tcl('llength $eco_fill')} fill cells noted, {restored} put back, {plain} plain fillers in the gaps")


# DETAILED ROUTE
# The freed nets are routed with every other net kept as a routed signal net
# (eco_route.py). Swaps that keep the pins free no net, and the router's first pass over
# the whole die then has nothing to do (569 s for no net in trial-4), so it is skipped.
if free:
    try:
        seconds, marks, routes, moved = eco_route.route(design, block, free, DRC_REPORT, None, log)
    except RuntimeError as error:
        fail(str(error))
else:
    seconds, marks, routes, moved = 0, {}, 0, []
violations = sum(marks.values())
log(f"detailed route: {len(free)} nets ({len(changed)} changed) in {routes} routes, {seconds:.0f} s, "
    f"{len(moved)} kept nets changed by the router, first {moved[:5]}")
free.update(moved)
tcl(f"write_db {OUTPUT}")
log(f"{len(free)} nets routed, {violations} router violations, {OUTPUT} written after {time.time() - START:.0f} s")
if violations:
    fail(f"{violations} router violations remain, see {DRC_REPORT}")
