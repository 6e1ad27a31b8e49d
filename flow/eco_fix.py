import os
import re
import sys
import time

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_route  # noqa: E402
import eco_netlist  # noqa: E402
import eco_session  # noqa: E402
import wires  # noqa: E402

START = time.time()
BUILD_DIR = os.environ.get("BUILD_DIR", "build/qmv-fix")
BASE_DIR = os.environ.get("FIX_BASE_DIR", "build/qmv-merge")
BASE_ODB = os.path.join(BASE_DIR, "8_final.odb")
NETLIST = os.environ.get("FIX_NETLIST", os.path.join(BUILD_DIR, "1_synth.v"))
DELTA = os.environ.get("FIX_DELTA", "eco/fix_delta.v")
ECO_NETLIST = os.path.join(BUILD_DIR, "1_eco.v")
OUTPUT = os.path.join(BUILD_DIR, "7_eco.odb")
PROOFS = os.path.join(BUILD_DIR, "eco_fix_proofs")
USED_LIST = os.path.join(BUILD_DIR, "spares_used.txt")
THREADS = os.environ.get("FIX_THREADS", "8")
SLACK_ROOM = float(os.environ.get("FIX_SLACK_ROOM_PS", "10"))
SPARE_PREFIX = "spare_"

session = eco_session.Session("eco_fix", BUILD_DIR, THREADS, "fix", keep_fill=True)
log = session.log
fail = session.fail
write_report = session.write_report
tcl = session.tcl
step = session.step


def measure(label, database):
    return session.measure(label, database, ("read", "timing", "slacks", "antennas"))


def measured(label, child):
    _, values, antennas = session.measured(label, child)
    return values, antennas, session.slacks(label)


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def function_of(master_name):
    return re.match(r"([A-Z]+[0-9]*)x", master_name).group(1)


def wire_boxes(net):
    wire = net.getWire()
    if wire is None:
        return []
    return [(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()) for shape in wires.segments(wire)]


def connections(inst):
    return sorted((iterm.getMTerm().getName(), iterm.getNet().getName() if iterm.getNet() else "")
                  for iterm in inst.getITerms())


# READ
os.makedirs(BUILD_DIR, exist_ok=True)
tech = openroad.Tech()
design = openroad.Design(tech)
session.design = design
tcl(f"read_db {BASE_ODB}")
tcl(f"set_thread_count {THREADS}")
block = design.getBlock()
db = block.getDb()
dbu = block.getDbUnitsPerMicron()
log(f"start {BASE_ODB}, patched netlist {NETLIST}, delta {DELTA}")
before_session = measure("before", BASE_ODB)
base_cells = {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient(), connections(inst))
              for inst in block.getInsts()}

# CHANGED SINKS
cells = eco_netlist.read_liberty(eco_netlist.liberty_files())
patched = eco_netlist.read_verilog(NETLIST, cells)
new_side = eco_netlist.Signatures(patched, cells)
old_side = eco_netlist.Signatures(eco_netlist.netlist_from_block(block), cells)
for side, label in ((new_side, "patched netlist"), (old_side, "start database")):
    if side.unknown:
        fail(f"the {label} uses cells without a Liberty function: {sorted(side.unknown)}")
new_registers = set(new_side.registers())
old_registers = set(old_side.registers())
if new_registers != old_registers:
    fail(f"the patched netlist adds registers {sorted(new_registers - old_registers)[:3]} "
         f"or drops {sorted(old_registers - new_registers)[:3]}, which no metal-only fix can")
sinks = eco_netlist.Sinks(patched, cells, new_registers)
changed, by_pattern = sinks.changed(old_side, new_side, os.path.join(PROOFS, "sinks"))
log(f"{len(sinks.items)} sinks compared, {len(changed)} changed ({by_pattern} shown by a pattern)")
for sink in changed:
    log(f"changed {eco_netlist.sink_label(sink)}")
if any(kind != "data" for kind, _ in changed):
    fail("the change reaches clock-gate enables, macro pins or ports, which this script does not handle")

# DELTA
delta = eco_netlist.read_verilog(DELTA, cells)
try:
    bindings, drives, takes = eco_netlist.read_delta_lines(DELTA, delta)
except ValueError as error:
    fail(str(error))
if takes:
    fail("take lines need new cells and are not handled in a metal-only fix")
driven = sorted(register for registers in drives.values() for register in registers)
if driven != sorted(register for _, register in changed):
    fail(f"the delta drives {driven}, the patched netlist changes {sorted(register for _, register in changed)}")
block_insts = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}
block_nets = {net.getName().replace("\\", ""): net for net in block.getNets()}
gates = {name: (master, pins) for name, (master, pins) in delta.insts.items() if master != "assign"}
if len(gates) != len(delta.insts):
    fail("the delta has assignments; every net of a metal-only fix must come from a spare gate")
log(f"delta {DELTA}: {len(gates)} gates, " + ", ".join(
    f"{count} {kind}" for kind, count in sorted(
        {function_of(master): sum(1 for other, _ in gates.values() if function_of(other) == function_of(master))
         for master, _ in gates.values()}.items())))

# SPARES
# A spare is free while every input is on its cluster's tie and its output is open.
clusters = {}
for inst in block.getInsts():
    name = inst.getName()
    if not name.startswith(SPARE_PREFIX) or name.endswith("_tie"):
        continue
    cluster = name[len(SPARE_PREFIX):].split("_")[0]
    tie = block.findNet(f"{SPARE_PREFIX}{cluster}_tie_lo")
    free = tie is not None and all(
        (iterm.getNet() is not None and iterm.getNet().getId() == tie.getId()) if iterm.isInputSignal()
        else iterm.getNet() is None
        for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND"))
    if free:
        clusters.setdefault(cluster, []).append(inst)
if not clusters:
    fail("the start database has no free spare")
log(f"{sum(len(spares) for spares in clusters.values())} free spares in {len(clusters)} clusters")

# NETS NEAR EACH CLUSTER
# Nets with under FIX_SLACK_ROOM_PS of setup or hold slack in the start's extracted timing
# count against a cluster when their wires come within 3 um of it.
_, _, slacks_before = measured("before", before_session)
tight = {name for name, (setup, hold) in slacks_before.items() if min(setup, hold) < SLACK_ROOM}
log(f"{len(tight)} nets with under {SLACK_ROOM:.0f} ps of setup or hold slack in the start")
reach = 3 * dbu


def cluster_box(spares):
    boxes = [inst.getBBox() for inst in spares]
    return (min(box.xMin() for box in boxes) - reach, min(box.yMin() for box in boxes) - reach,
            max(box.xMax() for box in boxes) + reach, max(box.yMax() for box in boxes) + reach)


tight_boxes = [(name, box) for name in sorted(tight) if block_nets.get(name) is not None
               for box in wire_boxes(block_nets[name])]


def tight_near(spares):
    low_x, low_y, high_x, high_y = cluster_box(spares)
    return sorted({name for name, (x0, y0, x1, y1) in tight_boxes
                   if x0 <= high_x and low_x <= x1 and y0 <= high_y and low_y <= y1})


# BOUND NETS
# An input may take its bound net or a copy of it behind buffers, whichever comes
# closest to the cluster, among those with slack to spare.
def bound_net(kind, name):
    try:
        return eco_session.bound_net(block_nets, block_insts, kind, name)
    except ValueError as error:
        fail(str(error))


# A copy that feeds only scan inputs and buffers is a hold-buffered scan hop, not a
# logic net (trial sp's fix took one for valid_n[1], and check-spares failed it).
def functional(net):
    return any(iterm.isInputSignal() and iterm.getMTerm().getName() not in ("SI", "SE")
               and not iterm.getInst().getMaster().getName().startswith("BUF") for iterm in net.getITerms())


def buffered_copies(net):
    found = [net]
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName().startswith("BUF") \
                and not inst.getName().startswith(SPARE_PREFIX):
            output = inst.findITerm("Y").getNet()
            if output is not None and output.getSigType() != "CLOCK":
                found.extend(copy for copy in buffered_copies(output) if functional(copy))
    return found


def net_point(net, here):
    points = [centre(iterm.getInst()) for iterm in net.getITerms()]
    return min(points, key=lambda point: distance(point, here))


sources = {}
for bit, (kind, name) in bindings.items():
    sources[bit] = buffered_copies(bound_net(kind, name))
sinks_by_bit = {bit: [block_insts[register].findITerm("D") for register in registers]
                for bit, registers in drives.items()}


def choose_source(bit, here):
    candidates = [net for net in sources[bit] if net.getName() not in tight] or sources[bit]
    return min(candidates, key=lambda net: (distance(net_point(net, here), here), net.getName()))


# CHOICE OF CLUSTER
# The delta goes into one cluster that has a free spare of each of its functions. The
# cost is the wire to its bound nets and its sinks, and each nearby tight net counts as
# 20 um more.
needed = {}
for master, _ in gates.values():
    needed[function_of(master)] = needed.get(function_of(master), 0) + 1
choices = []
for cluster, spares in sorted(clusters.items()):
    have = {}
    for inst in spares:
        have[function_of(inst.getMaster().getName())] = have.get(function_of(inst.getMaster().getName()), 0) + 1
    if any(have.get(kind, 0) < count for kind, count in needed.items()):
        continue
    here = centre(spares[0])
    wire = sum(distance(net_point(choose_source(bit, here), here), here) for bit in sources)
    wire += sum(distance(centre(iterm.getInst()), here) for pins in sinks_by_bit.values() for iterm in pins)
    near = tight_near(spares)
    choices.append((wire + 20 * dbu * len(near), cluster, wire, near))
if not choices:
    fail(f"no cluster has free spares of every function the delta needs ({needed})")
choices.sort()
for cost, cluster, wire, near in choices[:5]:
    log(f"cluster {cluster}: {wire / dbu:.1f} um of wire to bound nets and sinks, {len(near)} tight nets within 3 um")
_, cluster, _, near = choices[0]
if near:
    log(f"cluster {cluster} has tight nets within 3 um: {near[:5]}")
here = centre(clusters[cluster][0])

# GATES ON SPARES
# Gates that drive a register's data pin take the stronger spare of their function.
outputs = {net for bit in drives for net in [delta.ports[bit][1]]}
assignment = {}
def drive(inst):
    size = re.match(r"[A-Z]+[0-9]*x(p?)(\d+)(?:p(\d+))?_", inst.getMaster().getName())
    value = float(f"{size.group(2)}.{size.group(3) or 0}")
    return value / 10 ** len(size.group(2)) if size.group(1) else value


spares = sorted(clusters[cluster], key=lambda inst: (-drive(inst), inst.getName()))
for name, (master, pins) in sorted(gates.items(), key=lambda item: not (set(item[1][1].values()) & outputs)):
    spare = next(inst for inst in spares if function_of(inst.getMaster().getName()) == function_of(master)
                 and inst not in assignment.values())
    assignment[name] = spare
    log(f"gate {name} ({master}) on {spare.getName()} ({spare.getMaster().getName()})")

# EDIT
# The route is opened first, so that the incremental global route sees every change.
step("open")
delta_net = {}
for bit, (direction, net) in delta.ports.items():
    if direction == "input":
        delta_net[net] = choose_source(bit, here)
        log(f"input {bit}: {delta_net[net].getName()}")
tie = block.findNet(f"{SPARE_PREFIX}{cluster}_tie_lo")
tie.setDoNotTouch(False)
for name, (master, pins) in sorted(gates.items()):
    spare = assignment[name]
    spare.setDoNotTouch(False)
    for pin, net in pins.items():
        if net not in delta_net:
            delta_net[net] = odb.dbNet_create(block, f"fix_{re.sub(r'[^A-Za-z0-9]+', '_', net).strip('_')}")
        iterm = spare.findITerm(pin)
        if iterm is None:
            fail(f"{spare.getMaster().getName()} has no pin {pin}")
        if iterm.getNet() is not None:
            iterm.disconnect()
        iterm.connect(delta_net[net])
    spare.setDoNotTouch(True)
tie.setDoNotTouch(True)

# DRIVES
# Each register's data pin leaves the net of its old gate. The old gate stays in place
# with its output open: its net loses its wire now and goes once the route is closed.
old_nets = []
old_gates = []
for bit, pins in sorted(sinks_by_bit.items()):
    new_net = delta_net[delta.ports[bit][1]]
    for iterm in pins:
        old_net = iterm.getNet()
        iterm.disconnect()
        iterm.connect(new_net)
        if old_net is not None and not any(other.isInputSignal() for other in old_net.getITerms()) \
                and not old_net.getBTerms():
            drivers = [other for other in old_net.getITerms() if other.isOutputSignal()]
            old_gates.extend(other.getInst().getName() for other in drivers)
            log(f"{iterm.getInst().getName()}/D leaves {old_net.getName()}, "
                f"whose driver {[other.getInst().getName() for other in drivers]} keeps an open output")
            for other in drivers:
                other.disconnect()
            old_nets.append(old_net.getName())
with open(USED_LIST, "w") as handle:
    handle.write("".join(f"{inst.getName()}\n" for inst in sorted(assignment.values(), key=lambda inst: inst.getName())))

# CHECK BEFORE THE ROUTE
edited_side = eco_netlist.Signatures(eco_netlist.netlist_from_block(block), cells, seed=3)
patched_side = eco_netlist.Signatures(patched, cells, seed=3)
mismatches, _ = sinks.changed(edited_side, patched_side, os.path.join(PROOFS, "edited"))
for sink in mismatches[:10]:
    log(f"edited check: {eco_netlist.sink_label(sink)} differs from the patched netlist")
if mismatches:
    fail(f"{len(mismatches)} sinks of the edited database differ from the patched netlist")
log(f"edited check: all {len(sinks.items)} sinks equal to the patched netlist")

physical = [master.getName() for lib in db.getLibs() for master in lib.getMasters()
            if master.getName().startswith(("DECAP", "FILLER", "TAPCELL"))]
tcl("write_verilog -remove_cells {" + " ".join(physical) + "} " + ECO_NETLIST)
log(f"netlist of the revision written to {ECO_NETLIST}")
if os.environ.get("FIX_STOP_BEFORE_ROUTE") == "1":
    odb.write_db(db, os.path.join(BUILD_DIR, "fix_edited.odb"))
    write_report()
    sys.exit(0)

# ROUTE
# Only the nets whose pins changed lose their wires. Every other net stays as a routed
# net that the router sees.
tcl("set ::merge_extra {}")
step("reroute")
free = set(design.evalTclString("join $merge_changed \\n").split("\n")) - {""}
log(f"{len(free)} nets to route: {sorted(free)}")
try:
    seconds, marks, routes, moved = eco_route.route(design, block, free, os.path.join(BUILD_DIR, "fix_drc.rpt"),
                                                    int(os.environ.get("FIX_ROUTE_ITERATIONS", "20")), log)
except RuntimeError as error:
    fail(str(error))
log(f"detailed route: {len(free)} nets, {routes} routes, {seconds:.0f} s, router marks {sum(marks.values())}")
for name in old_nets:
    net = block.findNet(name)
    if net is not None and not net.getITerms() and not net.getBTerms():
        odb.dbNet_destroy(net)
odb.write_db(db, OUTPUT)

# TIMING AFTER
(setup, hold, loop), antennas, slacks_after = measured("after", measure("after", OUTPUT))
# Kept nets whose pins changed were routed again whole, so they are listed with the
# nets that the router moved.
rerouted = sorted(name for name in free if name in slacks_before)
log(f"{len(moved)} kept nets changed by the router, {len(rerouted)} kept nets routed again for new pins")
for label, names in (("moved", moved), ("rerouted", rerouted)):
    for name in names:
        before = slacks_before.get(name)
        after = slacks_after.get(name)
        shown = [f"{value[0]:.1f} / {value[1]:.1f}" if value else "-" for value in (before, after)]
        log(f"{label} {name}: setup / hold slack {shown[0]} ps before, {shown[1]} ps after")

# CHECKS
final_side = eco_netlist.Signatures(eco_netlist.netlist_from_block(block), cells, seed=2)
check_side = eco_netlist.Signatures(patched, cells, seed=2)
mismatches, _ = sinks.changed(final_side, check_side, os.path.join(PROOFS, "final"))
changed_cells = []
for inst in block.getInsts():
    name = inst.getName()
    base = base_cells.get(name)
    if base is None:
        changed_cells.append(f"{name} added")
    elif base[:3] != (inst.getMaster().getName(), inst.getLocation(), inst.getOrient()):
        changed_cells.append(f"{name} moved or resized")
changed_cells.extend(f"{name} removed" for name in base_cells if block.findInst(name) is None)
rewired = sorted(name for name, base in base_cells.items() if block.findInst(name) is not None
                 and base[3] != connections(block.findInst(name)))
log(f"cells added, removed, moved or resized: {len(changed_cells)}; cells rewired: {len(rewired)}, {rewired}")
log(f"antenna violations {antennas}")
log(f"{OUTPUT} written after {time.time() - START:.0f} s")
if changed_cells:
    fail(f"the fix changed base layers: {changed_cells[:5]}")
unexpected = sorted(set(rewired) - {inst.getName() for inst in assignment.values()} - set(old_gates)
                    - {iterm.getInst().getName() for pins in sinks_by_bit.values() for iterm in pins})
if unexpected:
    fail(f"cells other than the used spares and the driven registers were rewired: {unexpected[:5]}")
if mismatches:
    fail(f"{len(mismatches)} sinks of the routed result differ from the patched netlist")
if sum(marks.values()):
    log(f"{sum(marks.values())} router marks remain; sign-off's DRC and LVS decide on the layout")
write_report()
