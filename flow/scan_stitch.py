import os
import re
import sys
import time

import odb
import openroad

BUILD_DIR = os.environ.get("BUILD_DIR", "build/qmv")
SCAN_ENABLE_PORT = "scan_en"

# Chains 0 to 6 shift on clk_core and chain 7 on clk_ring.
CHAIN_CLOCKS = {0: "clk_core", 1: "clk_core", 2: "clk_core", 3: "clk_core",
                4: "clk_core", 5: "clk_core", 6: "clk_core", 7: "clk_ring"}

# A synchroniser's first stage may sit inside a chain but never drive a scan output.
FIRST_STAGE = re.compile(r"first_stage(\[\d+\])?\$")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def tcl(command):
    if design.evalTclString(f"catch {{{command}}} tcl_message") != "0":
        sys.exit("scan_stitch: " + design.evalTclString("set tcl_message"))


def signal_pins(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


def clock_input(inst):
    pins = [iterm for iterm in signal_pins(inst) if iterm.isInputSignal()]
    clocks = [iterm for iterm in pins if iterm.getMTerm().getSigType() == "CLOCK"]
    if clocks:
        return clocks[0]
    if len(pins) == 1:
        return pins[0]
    return None


# Follow a clock pin back through buffers, inverters and clock gates to its port.
def clock_root(iterm):
    seen = set()
    net = iterm.getNet()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0].getName()
        drivers = [pin for pin in net.getITerms() if pin.isOutputSignal()]
        if len(drivers) != 1:
            return None
        upstream = clock_input(drivers[0].getInst())
        net = upstream.getNet() if upstream is not None else None
    return None


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def pin_x(name):
    box = block.findBTerm(name).getBBox()
    return (box.xMin() + box.xMax()) // 2


# Rows from top to bottom, each row walked in the opposite direction to the one before.
def serpentine(flops, downward):
    rows = {}
    for inst in flops:
        rows.setdefault(centre(inst)[1] // row_height, []).append(inst)
    order = []
    for index, row in enumerate(sorted(rows, reverse=downward)):
        cells = sorted(rows[row], key=lambda inst: (centre(inst)[0], inst.getName()))
        order.extend(cells if index % 2 == 0 else reversed(cells))
    return order


# Down the west half of a region and back up the east half, so a chain starts and ends
# near the north edge, where its ports are.
def route_region(flops):
    flops = sorted(flops, key=lambda inst: (centre(inst)[0], inst.getName()))
    west = flops[:len(flops) // 2]
    east = flops[len(flops) // 2:]
    return serpentine(west, True) + serpentine(east, False)


def split_even(items, count):
    size, extra = divmod(len(items), count)
    parts = []
    start = 0
    for index in range(count):
        end = start + size + (1 if index < extra else 0)
        parts.append(items[start:end])
        start = end
    return parts


START = time.time()
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(os.path.join(BUILD_DIR, "3_place.odb"))
block = design.getBlock()
row_height = block.getRows()[0].getSite().getHeight()
dbu = block.getDbUnitsPerMicron()

# SCAN FLOPS BY CLOCK
enable = block.findBTerm(SCAN_ENABLE_PORT).getNet()
flops_by_clock = {}
unclocked = []
for inst in block.getInsts():
    scan_in = inst.findITerm("SI")
    scan_enable = inst.findITerm("SE")
    if scan_in is None or scan_enable is None or scan_enable.getNet() is None:
        continue
    if scan_enable.getNet().getId() != enable.getId():
        continue
    clock_pin = clock_input(inst)
    root = clock_root(clock_pin) if clock_pin is not None else None
    if root is None:
        unclocked.append(inst.getName())
        continue
    flops_by_clock.setdefault(root, []).append(inst)
if unclocked:
    sys.exit(f"scan_stitch: {len(unclocked)} scan flops reach no clock port, first {unclocked[:3]}")
unexpected = set(flops_by_clock) - set(CHAIN_CLOCKS.values())
if unexpected:
    sys.exit(f"scan_stitch: scan flops on unexpected clocks {sorted(unexpected)}")
for clock, flops in sorted(flops_by_clock.items()):
    print(f"scan_stitch: {len(flops)} scan flops on {clock}")

# REGIONS
# Each clock's flops are cut into vertical strips of equal count, west to east, and the
# strips are given to that clock's chains in the order of their scan_in pins.
chains = {}
for clock in sorted(set(CHAIN_CLOCKS.values())):
    numbers = sorted((chain for chain, name in CHAIN_CLOCKS.items() if name == clock),
                     key=lambda chain: pin_x(f"scan_in[{chain}]"))
    flops = sorted(flops_by_clock.get(clock, []), key=lambda inst: (centre(inst)[0], inst.getName()))
    if len(flops) < len(numbers):
        sys.exit(f"scan_stitch: {clock} has {len(flops)} scan flops for {len(numbers)} chains")
    for chain, strip in zip(numbers, split_even(flops, len(numbers))):
        chains[chain] = route_region(strip)

# The last flop of a chain drives scan_out, so a synchroniser's first stage is moved
# one place up the chain.
for chain, order in chains.items():
    position = len(order) - 1
    while position > 0 and FIRST_STAGE.search(order[position].getName()):
        position -= 1
    if FIRST_STAGE.search(order[position].getName()):
        sys.exit(f"scan_stitch: chain {chain} holds only synchroniser first stages")
    order.append(order.pop(position))

# STITCHING
# Each scan input takes the previous flop's QN, so the chain inverts at every flop.
def output_net(inst):
    output = [iterm for iterm in signal_pins(inst) if iterm.isOutputSignal()][0]
    if output.getNet() is None:
        output.connect(odb.dbNet_create(block, inst.getName() + "_" + output.getMTerm().getName()))
    return output.getNet()


freed_nets = {}
for chain, order in sorted(chains.items()):
    previous = block.findBTerm(f"scan_in[{chain}]").getNet()
    for inst in order:
        scan_in = inst.findITerm("SI")
        scan_in.disconnect()
        scan_in.connect(previous)
        previous = output_net(inst)

    # The scan_out buffer already stands at the port, fed by a tie until now.
    port_net = block.findBTerm(f"scan_out[{chain}]").getNet()
    drivers = [iterm for iterm in port_net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1:
        sys.exit(f"scan_stitch: scan_out[{chain}] has {len(drivers)} drivers")
    driver = drivers[0].getInst()
    inputs = [iterm for iterm in signal_pins(driver) if iterm.isInputSignal()]
    if len(inputs) == 1:
        old_net = inputs[0].getNet()
        inputs[0].disconnect()
        inputs[0].connect(previous)
        if old_net is not None:
            freed_nets[old_net.getId()] = old_net
    else:
        sys.exit(f"scan_stitch: scan_out[{chain}] is driven by {driver.getMaster().getName()}, not a buffer")

# Ties left without loads are removed.
removed_ties = 0
for net in freed_nets.values():
    if net.getBTerms() or any(iterm.isInputSignal() for iterm in net.getITerms()):
        continue
    for iterm in list(net.getITerms()):
        odb.dbInst_destroy(iterm.getInst())
        removed_ties += 1
    odb.dbNet_destroy(net)

# CHECKS
held = []
for inst in block.getInsts():
    scan_in = inst.findITerm("SI")
    if scan_in is None or scan_in.getNet() is None:
        continue
    output = [iterm for iterm in signal_pins(inst) if iterm.isOutputSignal()][0]
    if output.getNet() is not None and scan_in.getNet().getId() == output.getNet().getId():
        held.append(inst.getName())
if held:
    sys.exit(f"scan_stitch: {len(held)} scan flops still hold their own output, first {held[:3]}")
stitched = sum(len(order) for order in chains.values())
total = sum(len(flops) for flops in flops_by_clock.values())
if stitched != total:
    sys.exit(f"scan_stitch: {stitched} flops in chains against {total} scan flops")

# CHAIN LIST
# The value seen at scan_out is inverted when the chain length is odd.
with open(os.path.join(BUILD_DIR, "scan_chains.txt"), "w") as listing:
    for chain, order in sorted(chains.items()):
        inverting = "inverting" if len(order) % 2 else "non-inverting"
        listing.write(f"chain {chain} clock {CHAIN_CLOCKS[chain]} length {len(order)} {inverting} "
                      f"scan_in[{chain}] to scan_out[{chain}]\n")
        for position, inst in enumerate(order):
            listing.write(f"{chain} {position} {inst.getName()}\n")

for chain, order in sorted(chains.items()):
    xs = [centre(inst)[0] / dbu for inst in order]
    length = sum(abs(centre(a)[0] - centre(b)[0]) + abs(centre(a)[1] - centre(b)[1])
                 for a, b in zip(order, order[1:])) / dbu
    print(f"scan_stitch: chain {chain} on {CHAIN_CLOCKS[chain]}: {len(order)} flops, "
          f"x {min(xs):.1f} to {max(xs):.1f} um, {length:.0f} um flop to flop, "
          f"ends on {order[-1].getName()}")
print(f"scan_stitch: {stitched} flops in {len(chains)} chains, {removed_ties} unloaded ties removed")

tcl("global_connect")
odb.write_db(block.getDb(), os.path.join(BUILD_DIR, "4_scan.odb"))
print(f"scan_stitch: done after {time.time() - START:.1f} s")
