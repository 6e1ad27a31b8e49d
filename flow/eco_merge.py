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

START = time.time()
BUILD_DIR = os.environ.get("BUILD_DIR", "build/qmv-merge")
BASE_DIR = os.environ.get("MERGE_BASE_DIR", "build/qmv")
BASE_ODB = os.environ.get("MERGE_BASE_ODB", os.path.join(BASE_DIR, "8_final.odb"))
BASE_CHAINS = os.path.join(BASE_DIR, "scan_chains.txt")
BASE_NETLIST = os.path.join(BASE_DIR, "1_synth.v")
NETLIST = os.environ.get("MERGE_NETLIST", os.path.join(BUILD_DIR, "1_synth.v"))
DELTA_SOURCE = os.environ.get("MERGE_DELTA_SOURCE", "eco/merge_delta.sv")
ECO_NETLIST = os.environ.get("MERGE_ECO_NETLIST", os.path.join(BUILD_DIR, "1_eco.v"))
DELTA_NETLIST = os.environ.get("MERGE_DELTA_NETLIST", os.path.join(BUILD_DIR, "merge_delta.v"))
OUTPUT = os.path.join(BUILD_DIR, "7_eco.odb")
PROOFS = os.path.join(BUILD_DIR, "eco_merge_proofs")
PREFIX = "eco_merge_"
SCAN_HOLD_BUFFER = "BUFx2_ASAP7_75t_R"

# The specification's limits on the change.
GATE_LIMIT = 150
FLOP_LIMIT = 2
CELL_LIMIT = 400

INVERTER = "INVx1_ASAP7_75t_L"
CLOCK_PORT = "clk_core"

session = eco_session.Session("eco_merge", BUILD_DIR, os.environ["MERGE_THREADS"], "merge")
log = session.log
fail = session.fail
write_report = session.write_report
tcl = session.tcl
step = session.step
measure = session.measure
measured = session.measured


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


# READ
os.makedirs(BUILD_DIR, exist_ok=True)
tech = openroad.Tech()
design = openroad.Design(tech)
session.design = design
tcl(f"read_db {BASE_ODB}")
block = design.getBlock()
db = block.getDb()
log(f"base {BASE_ODB}, patched netlist {NETLIST}")
before_session = measure("before", BASE_ODB)
base_cells = {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
              for inst in block.getInsts() if not inst.getMaster().isFiller()}
cells = eco_netlist.read_liberty(eco_netlist.liberty_files())
patched = eco_netlist.read_verilog(NETLIST, cells)
base = eco_netlist.netlist_from_block(block)
new_side = eco_netlist.Signatures(patched, cells)
old_side = eco_netlist.Signatures(base, cells)
for side, label in ((new_side, "patched netlist"), (old_side, "base database")):
    if side.unknown:
        fail(f"the {label} uses cells without a Liberty function: {sorted(side.unknown)}")

# CHANGED REGISTERS, MACRO PINS AND PORTS
# A sink whose signature differs has changed, shown by a pattern. The others must be
# proved equal, or they count as changed too.
new_registers = set(new_side.registers())
old_registers = set(old_side.registers())
added_registers = sorted(new_registers - old_registers)
removed_registers = sorted(old_registers - new_registers)
if removed_registers:
    fail(f"{len(removed_registers)} base registers are gone from the patched netlist, first {removed_registers[:3]}")

# The patched synthesis restructures the cones that it touches, so its size against
# the base synthesis is noted only. The change itself is the delta's.
def logic_cells(netlist):
    return sum(1 for master, _ in netlist.insts.values()
               if master in cells and not master.startswith(("BUF", "TIE")) and not cells[master].state)


synthesized = eco_netlist.read_verilog(BASE_NETLIST, cells)
log(f"patched synthesis: {logic_cells(patched) - logic_cells(synthesized):+d} logic cells against the base synthesis, "
    f"{len(added_registers)} new registers ({', '.join(added_registers)})")

# A register is compared at its data pin and at the enable of its clock gates.
sinks = eco_netlist.Sinks(patched, cells, new_registers & old_registers)
sink_label = eco_netlist.sink_label

changed, by_pattern = sinks.changed(old_side, new_side, os.path.join(PROOFS, "sinks"))
log(f"{len(sinks.items)} sinks compared, {len(changed)} changed ({by_pattern} shown by a pattern), "
    f"{len(added_registers)} new registers: {', '.join(added_registers)}")
for sink in changed:
    log(f"changed {sink_label(sink)}")
unsupported = [sink for sink in changed if sink[0] in ("macro", "port")]
if unsupported:
    fail(f"changes at macro pins or ports are not handled by this script: {[sink_label(sink) for sink in unsupported[:5]]}")

# CLOCK GATES
# A register whose enable changed keeps its base clock gate, and the gate takes the
# patched netlist's enable. That needs the gate to clock the same registers on both
# sides, so that no other register sees the new enable.
def gated_registers(side):
    members = {}
    for register in side.registers():
        for gate, _ in side.clock_gates(register):
            members.setdefault(gate, set()).add(register)
    return members


old_members = gated_registers(old_side)
new_members = gated_registers(new_side)
gate_targets = {}
for kind, register in changed:
    if kind != "enable":
        continue
    old_gates = old_side.clock_gates(register)
    new_gates = new_side.clock_gates(register)
    if len(old_gates) != 1 or len(new_gates) != 1:
        fail(f"{register} sits behind {len(old_gates)} clock gates in the base and {len(new_gates)} in the patched netlist")
    old_gate, new_gate = old_gates[0][0], new_gates[0][0]
    if old_members[old_gate] != new_members[new_gate]:
        fail(f"clock gate {old_gate} of {register} clocks other registers than {new_gate} in the patched netlist")
    master, pins = patched.insts[new_gate]
    enable_pins = cells[master].enable_pins
    held = [pin for pin in enable_pins if new_side.value(pins[pin]) == 0]
    if len(enable_pins) - len(held) != 1:
        fail(f"clock gate {new_gate} has more than one live enable")
    gate_targets[old_gate] = next(pins[pin] for pin in enable_pins if pin not in held)
if gate_targets:
    fail(f"the patched netlist changes the enables of clock gates {sorted(gate_targets)}, which the delta does not")
for register in added_registers:
    if new_side.clock_gates(register):
        fail(f"new register {register} sits behind a clock gate, which this script does not rebuild")

# DELTA
# The change comes from the delta netlist alone (eco/merge_delta.sv, mapped by
# flow/merge_delta.tcl). Its bind, drive and take lines say which base net feeds each
# input and which sinks each output takes over.
def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def pattern_regex(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


delta = eco_netlist.read_verilog(DELTA_NETLIST, cells)
try:
    bindings, drives, takes = eco_netlist.read_delta_lines(DELTA_SOURCE, delta)
except ValueError as error:
    fail(str(error))
takes = {bit: (register, [pattern_regex(item) for item in patterns]) for bit, (register, patterns) in takes.items()}

# Every register that a drive line names must be a changed or new register, and every
# changed data input must come from a drive or take line.
driven_registers = {register for registers in drives.values() for register in registers}
new_register_names = sorted(register for register in driven_registers if register not in old_registers)
if new_register_names != added_registers:
    fail(f"the delta's new registers {new_register_names} are not the patched netlist's {added_registers}")
changed_data = {register for kind, register in changed if kind == "data"}
unexplained = sorted(driven_registers - changed_data - set(added_registers))
if unexplained:
    log(f"registers driven by the delta that the patched netlist leaves alone: {unexplained}")
block_insts = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}
block_nets = {net.getName().replace("\\", ""): net for net in block.getNets()}


def register_location(name):
    inst = block_insts.get(name)
    return centre(inst) if inst is not None else None


delta_masters = [master for master, _ in delta.insts.values() if master != "assign"]
gate_count = sum(1 for master in delta_masters if not cells[master].state)
flop_count = len(added_registers) + sum(1 for master in delta_masters if cells[master].state)
log(f"delta {DELTA_NETLIST}: {gate_count} gates, {len(added_registers)} new registers")

if os.environ.get("MERGE_PLAN_ONLY"):
    before_session.kill()
    before_session.wait()
    write_report()
    sys.exit(0)

# OPEN THE ROUTED DATABASE
step("read")
before_line, _, _ = measured("before", before_session)
step("open")

# NEW REGISTERS
new_insts = {}
for register in added_registers:
    flavour = "L"
    inst = odb.dbInst_create(block, db.findMaster(f"SDFHx1_ASAP7_75t_{flavour}"), escaped(register))
    if inst is None:
        fail(f"cannot create register {register}")
    new_insts[register] = inst
    block_insts[register] = inst
    output = odb.dbNet_create(block, f"{PREFIX}{register.split('.')[-1].split('$')[0]}_qn")
    inst.findITerm("QN").connect(output)


def bound_net(kind, name):
    try:
        return eco_session.bound_net(block_nets, block_insts, kind, name)
    except ValueError as error:
        fail(str(error))


# DELTA CELLS AND NETS
delta_net = {}
for bit, (direction, net) in delta.ports.items():
    if direction == "input":
        delta_net[net] = bound_net(*bindings[bit])
aliases = {}
for name, (master, pins) in delta.insts.items():
    if master == "assign":
        aliases[pins["Y"]] = pins["A"]


def resolve(net):
    seen = 0
    while net in aliases and seen < 100:
        net = aliases[net]
        seen += 1
    if net.startswith("1'b"):
        fail(f"the delta ties a net to {net}, which this script does not place")
    return net


number = 0
for name, (master, pins) in sorted(delta.insts.items()):
    if master == "assign":
        continue
    inst = odb.dbInst_create(block, db.findMaster(master), f"{PREFIX}{number}")
    number += 1
    if inst is None:
        fail(f"cannot create a {master}")
    new_insts[name] = inst
    for pin, net in pins.items():
        net = resolve(net)
        if net not in delta_net:
            delta_net[net] = odb.dbNet_create(block, f"{PREFIX}net_{len(delta_net)}")
        inst.findITerm(pin).connect(delta_net[net])

# DRIVES: each named register's data pin takes the delta's output.
old_data_nets = []
for bit, registers in sorted(drives.items()):
    net = delta_net[resolve(delta.ports[bit][1])]
    for register in registers:
        pin = block_insts[register].findITerm("D")
        if pin.getNet() is not None:
            old_data_nets.append(pin.getNet())
            pin.disconnect()
        pin.connect(net)
log(f"{sum(len(registers) for registers in drives.values())} register data pins take a delta output")

# TAKES: a delta output takes over the sinks of a base net whose fan-out reaches only the
# changed registers that the take line names. A buffer passes the question on to its
# own sinks, an inverter too (through one new inverter of the delta output), and any
# other gate that feeds both sides is copied, its copy taking the changed side.
def endpoints(net, memo):
    key = net.getId()
    if key in memo:
        return memo[key]
    memo[key] = found = set()
    if net.getBTerms():
        found.add(("port", net.getName()))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        found |= sink_endpoints(iterm, memo)
    return found


def sink_endpoints(iterm, memo):
    inst = iterm.getInst()
    master = inst.getMaster()
    name = inst.getName().replace("\\", "")
    pin = iterm.getMTerm().getName()
    if master.getName().startswith(("SDFH", "DFF")):
        return {("data", name)} if pin == "D" else {("other", f"{name}/{pin}")}
    if master.getType() != "CORE" or master.getName().startswith("ICG"):
        return {("other", f"{name}/{pin}")}
    found = set()
    for output in signal_iterms(inst):
        if output.isOutputSignal() and output.getNet() is not None:
            found |= endpoints(output.getNet(), memo)
    return found


take_gates = []
inverted_outputs = {}


def inverted(net):
    if net.getId() not in inverted_outputs:
        inst = odb.dbInst_create(block, db.findMaster(INVERTER), f"{PREFIX}take_inverter_{len(inverted_outputs)}")
        output = odb.dbNet_create(block, f"{PREFIX}take_inverted_{len(inverted_outputs)}")
        inst.findITerm("A").connect(net)
        inst.findITerm("Y").connect(output)
        inverted_outputs[net.getId()] = output
        take_gates.append(inst)
    return inverted_outputs[net.getId()]


def take_over(old_net, new_net, targets, memo, moved):
    for iterm in [iterm for iterm in old_net.getITerms() if iterm.isInputSignal()]:
        inst = iterm.getInst()
        if inst.getName().startswith(PREFIX):
            continue
        reached = sink_endpoints(iterm, memo)
        inside = {item for item in reached if item[0] == "data" and any(regex.match(item[1]) for regex in targets)
                  and item in changed_set}
        if not inside:
            continue
        if inside == reached:
            iterm.disconnect()
            iterm.connect(new_net)
            moved.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
            continue
        master = inst.getMaster()
        outputs = [item for item in signal_iterms(inst) if item.isOutputSignal() and item.getNet() is not None]
        if master.getType() != "CORE" or master.getName().startswith(("SDFH", "DFF", "ICG")) or len(outputs) != 1:
            fail(f"take: {inst.getName()} feeds changed and unchanged sinks and cannot be copied")
        if master.getName().startswith("BUF"):
            take_over(outputs[0].getNet(), new_net, targets, memo, moved)
        elif master.getName().startswith("INV"):
            take_over(outputs[0].getNet(), inverted(new_net), targets, memo, moved)
        else:
            copy = odb.dbInst_create(block, master, f"{PREFIX}take_copy_{len(take_gates)}")
            take_gates.append(copy)
            for pin in signal_iterms(inst):
                if pin.isInputSignal() and pin.getNet() is not None:
                    copy.findITerm(pin.getMTerm().getName()).connect(
                        new_net if pin.getMTerm().getName() == iterm.getMTerm().getName() else pin.getNet())
            output = odb.dbNet_create(block, f"{PREFIX}take_net_{len(take_gates)}")
            copy.findITerm(outputs[0].getMTerm().getName()).connect(output)
            copy.setLocation(*inst.getLocation())
            take_over(outputs[0].getNet(), output, targets, memo, moved)


changed_set = set(changed)
take_drivers = []
for bit, (register, targets) in sorted(takes.items()):
    old_net = bound_net("qn", register)
    new_net = delta_net[resolve(delta.ports[bit][1])]
    take_drivers.append((new_net, register))
    moved = []
    take_over(old_net, new_net, targets, {}, moved)
    if not moved:
        fail(f"take {bit}: no sink of {register}'s output reaches only the named changed registers")
    log(f"take {bit}: {len(moved)} sinks of {register}/QN moved, first {moved[:4]}")
gate_count += len(take_gates)
log(f"patch: {gate_count} gates ({len(take_gates)} of them copies and inverters for the takes) and {flop_count} flops, "
    f"against the specification's under {GATE_LIMIT} and at most {FLOP_LIMIT}")
if gate_count >= GATE_LIMIT or flop_count > FLOP_LIMIT:
    fail(f"the patch has {gate_count} gates and {flop_count} flops, over the specification's size")

# CHECK BEFORE PLACEMENT
# The edited database, read back as a netlist, is compared sink by sink with the patched
# netlist: patterns first, then ABC for the sinks that the patterns leave alike.
edited_side = eco_netlist.Signatures(eco_netlist.netlist_from_block(block), cells, seed=3)
patched_side = eco_netlist.Signatures(patched, cells, seed=3)
sinks.add_registers(added_registers)
mismatches, _ = sinks.changed(edited_side, patched_side, os.path.join(PROOFS, "edited"))
for sink in mismatches[:10]:
    log(f"edited check: {sink_label(sink)} differs from the patched netlist")
if mismatches:
    fail(f"{len(mismatches)} sinks of the edited database differ from the patched netlist")
log(f"edited check: all {len(sinks.items)} sinks equal to the patched netlist")

# NEW REGISTERS ON CLOCK AND SCAN
# Each new flop hangs on the nearest leaf net of the clk_core tree that no clock gate
# drives, and joins the scan chain of its nearest neighbour right after it.
def clock_root(net):
    gated = False
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0].getName(), gated
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None, gated
        driver = drivers[0].getInst()
        if driver.getMaster().getName().startswith("ICG"):
            gated = True
            net = driver.findITerm("CLK").getNet()
            continue
        inputs = [iterm for iterm in signal_iterms(driver) if iterm.isInputSignal()]
        if len(inputs) != 1:
            return None, gated
        net = inputs[0].getNet()
    return None, gated


leaf_buffers = []
for net in block.getNets():
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    sinks_on_net = [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() == "CLK" and iterm.isInputSignal()
                    and iterm.getInst().getMaster().getName().startswith("SDFH")]
    if len(drivers) != 1 or not sinks_on_net:
        continue
    driver = drivers[0].getInst()
    if not driver.getMaster().getName().startswith("BUF"):
        continue
    root, gated = clock_root(net)
    if root == CLOCK_PORT and not gated:
        leaf_buffers.append((driver, net))
if added_registers and not leaf_buffers:
    fail("no ungated clk_core leaf net found")

chains = {}
chain_headers = {}
with open(BASE_CHAINS) as listing:
    for line in listing:
        fields = line.split()
        if fields[0] == "chain":
            chain_headers[int(fields[1])] = fields
            chains[int(fields[1])] = []
        else:
            chains[int(fields[0])].append(fields[2])
chain_of = {name: (chain, position) for chain, names in chains.items() for position, name in enumerate(names)}

# PLACEMENT BESIDE THE LOADS
# Every new cell starts at the mean of the pins it connects to, found a few times over
# so that chains of new cells settle between their base ends. The legaliser then moves
# only these cells.
added = list(new_insts.values()) + take_gates
fallback = next(location for location in (register_location(name) for name in sorted(driven_registers))
                if location is not None)
for inst in added:
    if inst not in take_gates:
        inst.setLocation(*fallback)
positions = {inst.getName(): centre(inst) for inst in added}
for _ in range(5):
    for inst in added:
        # Each net counts once, at the mean of its other pins.
        points = []
        for iterm in signal_iterms(inst):
            net = iterm.getNet()
            if net is None or net.getName().startswith("clk") or net.getSigType() == "CLOCK":
                continue
            others = [positions.get(other.getInst().getName(), centre(other.getInst())) for other in net.getITerms()
                      if other.getInst().getName() != inst.getName() and other.getSigType() not in ("POWER", "GROUND")]
            if others:
                points.append((sum(x for x, _ in others) // len(others), sum(y for _, y in others) // len(others)))
        if points:
            positions[inst.getName()] = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
# A delta cell whose output takes over the sinks of a register's output stands beside
# that register, so that the net keeps the base's shape. At the mean of its pins, the
# driver of committed_0_n stood 40 um from the flop whose 22 sinks it took, and repair
# split the net with four buffers (probe on record-13's base).
for new_net, register in take_drivers:
    anchor = register_location(register)
    for iterm in new_net.getITerms():
        if iterm.isOutputSignal() and iterm.getInst().getName() in positions and anchor is not None:
            positions[iterm.getInst().getName()] = anchor
for inst in added:
    x, y = positions[inst.getName()]
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    inst.setLocation(x - width // 2, y - height // 2)
    inst.setPlacementStatus("PLACED")

# CLOCK AND SCAN OF NEW REGISTERS
for register in added_registers:
    inst = new_insts[register]
    here = centre(inst)
    _, leaf = min(leaf_buffers, key=lambda item: distance(centre(item[0]), here))
    inst.findITerm("CLK").connect(leaf)
    neighbours = [block.findInst(name) for name, (chain, _) in chain_of.items() if chain_headers[chain][3] == CLOCK_PORT]
    neighbour = min((other for other in neighbours if other is not None), key=lambda other: distance(centre(other), here))
    chain, position = chain_of[neighbour.getName()]
    if position + 1 < len(chains[chain]):
        follower = block.findInst(chains[chain][position + 1]).findITerm("SI")
    else:
        port_net = block.findBTerm(f"scan_out[{chain}]").getNet()
        buffer = [iterm.getInst() for iterm in port_net.getITerms() if iterm.isOutputSignal()][0]
        follower = [iterm for iterm in signal_iterms(buffer) if iterm.isInputSignal()][0]

    # Hold buffers may stand between two flops of a chain. The new flop takes the link
    # as it reaches the follower, behind those buffers.
    scan_net = follower.getNet()
    source = scan_net
    while source is not None and source.getId() != neighbour.findITerm("QN").getNet().getId():
        drivers = [iterm.getInst() for iterm in source.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getMaster().getName().startswith("BUF"):
            fail(f"chain {chain} does not run from {neighbour.getName()} to {follower.getInst().getName()} as listed")
        source = drivers[0].findITerm("A").getNet()
    if source is None:
        fail(f"chain {chain} is open between {neighbour.getName()} and {follower.getInst().getName()}")
    output = inst.findITerm("QN").getNet()
    if output is None:
        output = odb.dbNet_create(block, f"{PREFIX}{register.split('.')[-1].split('$')[0]}_scan")
        inst.findITerm("QN").connect(output)
    # The new flop's own hop to its follower has none of the base's hold buffers, and its
    # clock leaf can run ahead of the follower's (trial-4: 0.4 ps of hold at FF on this
    # hop), so a hold buffer beside the follower drives its scan input.
    stem = register.split('.')[-1].split('$')[0]
    hold_net = odb.dbNet_create(block, f"{PREFIX}{stem}_scan_delayed")
    hold = odb.dbInst_create(block, db.findMaster(SCAN_HOLD_BUFFER), f"{PREFIX}{stem}_scan_hold")
    hold.findITerm("A").connect(output)
    hold.findITerm("Y").connect(hold_net)
    x, y = centre(follower.getInst())
    hold.setLocation(x - hold.getMaster().getWidth() // 2, y - hold.getMaster().getHeight() // 2)
    hold.setPlacementStatus("PLACED")
    added.append(hold)
    follower.disconnect()
    follower.connect(hold_net)
    inst.findITerm("SI").connect(scan_net)
    inst.findITerm("SE").connect(neighbour.findITerm("SE").getNet())
    chains[chain].insert(position + 1, inst.getName())
    chain_of = {name: (number, index) for number, names in chains.items() for index, name in enumerate(names)}
    log(f"new register {inst.getName()}: clock {leaf.getName()}, chain {chain} after {neighbour.getName()}")

with open(os.path.join(BUILD_DIR, "scan_chains.txt"), "w") as listing:
    for chain, names in sorted(chains.items()):
        header = chain_headers[chain]
        header[5] = str(len(names))
        header[6] = "inverting" if len(names) % 2 else "non-inverting"
        listing.write(" ".join(header) + "\n")
        for position, name in enumerate(names):
            listing.write(f"{chain} {position} {name}\n")

# SWEEP
# Base gates that now drive nothing go, and so on up their cones. Registers, macros,
# ties that still have loads and the port buffers stay.
removed = []
candidates = [net.getName() for net in old_data_nets if net is not None]
while candidates:
    net = block.findNet(candidates.pop())
    if net is None or net.getBTerms() or any(iterm.isInputSignal() for iterm in net.getITerms()):
        continue
    drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
    for inst in drivers:
        master = inst.getMaster()
        if master.getType() != "CORE" or master.getName().startswith(("SDFH", "ICG")):
            continue
        if any(iterm.getNet() is not None and iterm.getNet().getId() != net.getId()
               for iterm in signal_iterms(inst) if iterm.isOutputSignal()):
            continue
        candidates.extend(iterm.getNet().getName() for iterm in signal_iterms(inst)
                          if iterm.isInputSignal() and iterm.getNet() is not None)
        removed.append(inst.getName())
        odb.dbInst_destroy(inst)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    odb.dbNet_destroy(net)
log(f"sweep: {len(removed)} base cells removed")

# THE REVISION'S NETLIST
# The edited netlist, proved equal to the patched synthesis above, is written before
# any sizing, without fill, decap and tap cells. Sign-off proves it against the patched
# RTL (its rtl check) and the layout against it (its equiv check). The patched synthesis
# maps even the untouched cones afresh, and against that mapping sign-off's solver left
# 40 registers of the receive pipes' tag and hash logic undecided in merge-delta-11,
# whose layout keeps the base's mapping there.
physical = [master.getName() for lib in db.getLibs() for master in lib.getMasters()
            if master.getName().startswith(("DECAP", "FILLER", "TAPCELL"))]
tcl("write_verilog -remove_cells {" + " ".join(physical) + "} " + ECO_NETLIST)
log(f"netlist of the revision written to {ECO_NETLIST}")

tcl("global_connect")
step("place")

# SIZING BEFORE THE ROUTE
# Only the new cells, the base cells that drive their inputs and the inputs of the base
# cells that they drive may change. The rest is marked do-not-touch for the repair and
# freed after it.
free = set(inst.getName() for inst in added)
for inst in added:
    for iterm in signal_iterms(inst):
        if iterm.isInputSignal() and iterm.getNet() is not None:
            free.update(other.getInst().getName() for other in iterm.getNet().getITerms()
                        if other.isOutputSignal() and other.getInst().getMaster().getType() == "CORE"
                        and not other.getInst().getMaster().getName().startswith(("SDFH", "ICG")))
# Every load on a net of a free cell stays free too, since a buffer can go in front of a
# load only if the load is not do-not-touch (RSZ-3006 on the 44-sink take net over trial
# sp's base, and on a bound input net over trial sp2's). Their own output nets stay
# marked, so only their inputs can change.
loads = set()
for name in free:
    for iterm in signal_iterms(block.findInst(name)):
        if iterm.getNet() is not None:
            loads.update(other.getInst().getName() for other in iterm.getNet().getITerms()
                          if other.isInputSignal() and not other.getInst().getMaster().isBlock())
touched = [inst for inst in block.getInsts() if inst.getName() not in free and inst.getName() not in loads
           and not inst.getMaster().isFiller() and not inst.isDoNotTouch()]
for inst in touched:
    inst.setDoNotTouch(True)
touched_nets = [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")
                and not net.isDoNotTouch() and not any(iterm.getInst().getName() in free for iterm in net.getITerms())]
for net in touched_nets:
    net.setDoNotTouch(True)
step("presize")
for inst in touched:
    inst.setDoNotTouch(False)
for net in touched_nets:
    net.setDoNotTouch(False)
presize_line = design.evalTclString("set ::merge_presize")
log(presize_line)
step("place")
presize_slacks = [float(value) for value in re.findall(r"(-?\d+\.\d+) ps", presize_line)]
if os.environ.get("MERGE_STOP_BEFORE_ROUTE") == "1":
    odb.write_db(db, os.path.join(BUILD_DIR, "merge_placed.odb"))
    write_report()
    sys.exit(0)
if min(presize_slacks[1:]) < float(os.environ.get("MERGE_ROUTE_MARGIN", "0")):
    odb.write_db(db, os.path.join(BUILD_DIR, "merge_placed.odb"))
    fail(f"the placed change misses the route margin of {os.environ.get('MERGE_ROUTE_MARGIN', '0')} ps: {presize_line}")

# ROUTE
# The changed nets, and every net of a cell that is new, moved or took another master,
# lose their wires inside the incremental global route, and the detailed router routes
# them with every other net kept as a routed signal net (eco_route.py).
rerouted = set()
route_marks = {}


def pin_shapes(master):
    return sorted((mterm.getName(), box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                  for mterm in master.getMTerms() for mpin in mterm.getMPins() for box in mpin.getGeometry())


def route(reference=None):
    """Routes the nets whose connections changed since the last open step, and every net
    of a cell that is new, moved or resized against reference (the base by default)."""
    reference = base_cells if reference is None else reference
    shapes = {}
    extra = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        base = reference.get(inst.getName())
        if master.isFiller() or base == (master.getName(), inst.getLocation(), inst.getOrient()):
            continue
        if base is not None and base[1:] == (inst.getLocation(), inst.getOrient()):
            for name in (base[0], master.getName()):
                if name not in shapes:
                    shapes[name] = pin_shapes(db.findMaster(name))
            if shapes[base[0]] == shapes[master.getName()]:
                continue
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND"):
                extra.add(iterm.getNet().getName())
    tcl("set ::merge_extra {" + " ".join(sorted(extra)) + "}")
    wired = {net.getName() for net in block.getNets() if net.getWire() is not None}
    step("reroute")
    free = set(design.evalTclString("join $merge_changed \\n").split("\n")) - {""}
    lost = sorted(name for name in wired - free
                  if block.findNet(name) is not None and block.findNet(name).getWire() is None)
    if lost:
        log(f"{len(lost)} more nets lost their wires in the global route and are routed too, first {lost[:5]}")
        free.update(lost)
    log(f"{len(free)} nets to route: connections changed or on {len(extra)} nets of new, moved or resized cells")
    try:
        seconds, marks, routes, moved = eco_route.route(design, block, free, os.path.join(BUILD_DIR, "merge_drc.rpt"),
                                                 int(os.environ.get("MERGE_ROUTE_ITERATIONS", "20")), log)
    except RuntimeError as error:
        fail(str(error))
    route_marks.update(marks)
    rerouted.update(free)
    rerouted.update(moved)
    log(f"detailed route: {len(free)} nets freed and {len(moved)} kept nets changed by the router, first {moved[:5]}")
    log(f"detailed route: {routes} routes, {seconds:.0f} s, router marks {sum(marks.values())} "
        + ", ".join(f"{kind} {layer} {count}" for (kind, layer), count in sorted(marks.items())))


route()

# TIMING AFTER
# Residual setup misses of the extracted layout take threshold swaps alone, which move
# no wire, and the result is extracted again. Hold misses are reported, not mended.
odb.write_db(db, OUTPUT)
after_line, (setup, hold, loop), antennas = measured("after", measure("after", OUTPUT))
residual_rounds = 0
if setup < 0 or loop < 0:
    residual_rounds = 1
    tcl("set merge_label after")
    step("parasitics")
    step("residual")
    swapped = [line for line in design.evalTclString("join $::merge_swapped \\n").split("\n") if line]
    log(f"residual: {len(swapped)} cells swapped to SLVT, first {swapped[:5]}")
    odb.write_db(db, OUTPUT)
    after_line, (setup, hold, loop), antennas = measured("residual", measure("residual", OUTPUT))

# HOLD ON THE REVISION'S OWN EXTRACTION
# The route costs the base's hold a part of a picosecond (record-7 and record-8: 0.2 ps),
# and sign-off keeps 6 ps. Below MERGE_HOLD_TARGET_PS the revision's worst hold endpoints
# take hold buffers with the gates that the specification still leaves it, those nets
# are routed, and the result is extracted again.
HOLD_TARGET = float(os.environ.get("MERGE_HOLD_TARGET_PS", "8"))


def added_gates():
    return [inst.getName() for inst in block.getInsts()
            if not inst.getMaster().isFiller() and inst.getName() not in base_cells
            and not inst.getMaster().getName().startswith(("SDFH", "DFF"))]


hold_label = "residual" if residual_rounds else "after"
hold_cells = 0
if hold < HOLD_TARGET:
    budget = GATE_LIMIT - 1 - len(added_gates())
    log(f"hold: {hold:.1f} ps at FF, under the {HOLD_TARGET:.0f} ps aim; {budget} gates left for hold buffers")
    if budget > 0:
        reference = {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
                     for inst in block.getInsts() if not inst.getMaster().isFiller()}
        step("open")
        tcl(f"set merge_label {hold_label}")
        step("parasitics")
        tcl(f"set ::merge_hold_budget {budget}")
        step("hold")
        hold_cells = int(design.evalTclString("set ::merge_hold_added"))
        log(f"hold: {design.evalTclString('set ::merge_hold_ends')} endpoints repaired with {hold_cells} buffers")
        step("place")
        route(reference)
        odb.write_db(db, OUTPUT)
        after_line, (setup, hold, loop), antennas = measured("hold", measure("hold", OUTPUT))

# CHECK AGAINST THE PATCHED NETLIST
# The routed result is read back as a netlist and every sink is compared with the
# patched netlist again, with other patterns.
final = eco_netlist.netlist_from_block(block)
final_side = eco_netlist.Signatures(final, cells, seed=2)
check_side = eco_netlist.Signatures(patched, cells, seed=2)
mismatches, _ = sinks.changed(final_side, check_side, os.path.join(PROOFS, "final"))
for sink in mismatches[:10]:
    log(f"final check: {sink_label(sink)} differs from the patched netlist")

# FIGURES
added_cells = []
removed_cells = [name for name in base_cells if block.findInst(name) is None]
moved_cells = []
for inst in block.getInsts():
    if inst.getMaster().isFiller():
        continue
    name = inst.getName()
    if name not in base_cells:
        added_cells.append(name)
    elif base_cells[name] != (inst.getMaster().getName(), inst.getLocation(), inst.getOrient()):
        moved_cells.append(name)
violations = sum(route_marks.values())
log(f"cells added {len(added_cells)}, removed {len(removed_cells)}, moved or resized {len(moved_cells)}")
log(f"nets rerouted {len(rerouted)}, router violations {violations}, residual rounds {residual_rounds}")
log(f"antenna violations {antennas}")
log(before_line)
log(after_line)
log(f"{OUTPUT} written after {time.time() - START:.0f} s")
gates = added_gates()
log(f"gates added {len(gates)} (hold buffers {hold_cells}), against the specification's under {GATE_LIMIT}")
if len(gates) >= GATE_LIMIT:
    fail(f"{len(gates)} gates added, over the specification's under {GATE_LIMIT}")
if len(added_cells) + len(moved_cells) > CELL_LIMIT:
    fail(f"{len(added_cells) + len(moved_cells)} cells added or moved, over the specification's {CELL_LIMIT}")
if mismatches:
    fail(f"{len(mismatches)} sinks of the routed result differ from the patched netlist")
if violations:
    log(f"{violations} router marks remain; sign-off's DRC and LVS decide on the layout")
write_report()
