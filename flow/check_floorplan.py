import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pins
import scan_swap

BUILD_DIR = os.environ.get("BUILD_DIR", "build/qmv")
BANK_MASTER = "fakeregfile_128x64"
TOKEN_MASTER = "fakeram_256x64"

# The core is sized at 52 %, and placement repair adds a few points before the tree.
UTILISATION_WINDOW = (50.0, 56.0)
HALO = 1.08
SIGNAL_LAYERS = ("M1", "M7")
SUPPLY_LAYERS = ("M8", "M9")
CHAIN_CLOCKS = {index: "clk_core" for index in range(7)}
CHAIN_CLOCKS[7] = "clk_ring"

misses = []


def miss(text):
    misses.append(text)


path = sys.argv[1] if len(sys.argv) > 1 else os.path.join(BUILD_DIR, "3_place.odb")
if not os.path.exists(path):
    sys.exit("check_floorplan: no database " + path)
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
insts = list(block.getInsts())

# UTILISATION
core_area = core.dx() * core.dy()
used_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts
                if not inst.getMaster().isFiller())
utilisation = 100.0 * used_area / core_area
if not UTILISATION_WINDOW[0] <= utilisation <= UTILISATION_WINDOW[1]:
    miss(f"utilisation {utilisation:.1f} % is outside {UTILISATION_WINDOW[0]} to {UTILISATION_WINDOW[1]} %")
ratio = die.dy() / die.dx()
if abs(ratio - 1.5) > 0.002:
    miss(f"die is {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, not 1.5:1 with west and east the long edges")

# MACROS AND KEEP-OUTS
macros = [inst for inst in insts if inst.getMaster().isBlock()]
banks = [inst for inst in macros if inst.getMaster().getName() == BANK_MASTER]
tokens = [inst for inst in macros if inst.getMaster().getName() == TOKEN_MASTER]
if not 6 <= len(banks) <= 10 or len(tokens) != 4 or len(macros) != len(banks) + len(tokens):
    miss(f"expected 6 to 10 state banks and 4 token SRAMs, found {len(banks)} and {len(tokens)} of {len(macros)} macros")

track_sets = {}
for grid in block.getTrackGrids():
    layer = grid.getTechLayer()
    horizontal = layer.getDirection() == "HORIZONTAL"
    track_sets[layer.getName()] = set(grid.getGridY() if horizontal else grid.getGridX())

blockages = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
halo = int(round(HALO * dbu))
for inst in macros:
    box = inst.getBBox()
    name = inst.getName()
    kept = inst.getHalo()
    if kept is None or min(kept.xMin(), kept.yMin(), kept.xMax(), kept.yMax()) < halo:
        miss(f"{name} has no {HALO} um halo")
    covered = any(area.xMin() <= box.xMin() - halo and area.yMin() <= box.yMin() - halo and
                  area.xMax() >= box.xMax() + halo and area.yMax() >= box.yMax() + halo
                  for area in blockages)
    if not covered:
        miss(f"{name} has no placement blockage over its keep-out")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        miss(f"{name} is not fixed")
    for layer_name in ("M1", "M2", "M3", "M4"):
        obstructed = sum(shape.getDX() * shape.getDY() for shape in inst.getMaster().getObstructions()
                         if shape.getTechLayer() is not None and shape.getTechLayer().getName() == layer_name)
        if obstructed < 0.9 * box.getDX() * box.getDY():
            miss(f"{inst.getMaster().getName()} does not block {layer_name} over its area")

# MACRO COLUMNS
bank_columns = sorted({inst.getBBox().xMin() for inst in banks})
token_columns = sorted({inst.getBBox().xMin() for inst in tokens})
if len(bank_columns) != 2 or len(token_columns) != 1:
    miss(f"banks stand in {len(bank_columns)} columns and tokens in {len(token_columns)}, not 2 and 1")
else:
    expected = {bank_columns[0]: "MY", bank_columns[1]: "R0"}
    for inst in banks:
        if inst.getOrient() != expected[inst.getBBox().xMin()]:
            miss(f"{inst.getName()} is {inst.getOrient()}, column orientation is {expected[inst.getBBox().xMin()]}")
    a_count = sum(1 for inst in banks if inst.getBBox().xMin() == bank_columns[0])
    if abs(2 * a_count - len(banks)) > 1:
        miss(f"banks split {a_count} and {len(banks) - a_count} between the columns")
    for inst in tokens:
        if inst.getOrient() != "R0":
            miss(f"{inst.getName()} is {inst.getOrient()}, not R0 with pins west")
        if inst.getBBox().xMin() <= bank_columns[1]:
            miss(f"{inst.getName()} is not east of the second bank column")
    column_a_east = max(inst.getBBox().xMax() for inst in banks if inst.getBBox().xMin() == bank_columns[0])
    channel = (bank_columns[1] - column_a_east) / dbu
    if not 28.0 <= channel <= 32.0:
        miss(f"central channel is {channel:.1f} um, not about 30 um")

# Gaps between macros, and from a macro to the core edge, are closed by the keep-outs or
# leave row segments of at least 14 um (across rows) or 14 um of height (along them).
for index, inst in enumerate(macros):
    box = inst.getBBox()
    for other in macros[index + 1:]:
        other_box = other.getBBox()
        overlap_y = min(box.yMax(), other_box.yMax()) - max(box.yMin(), other_box.yMin())
        overlap_x = min(box.xMax(), other_box.xMax()) - max(box.xMin(), other_box.xMin())
        if overlap_x > 0 and overlap_y > 0:
            miss(f"{inst.getName()} overlaps {other.getName()}")
        elif overlap_y > 0:
            gap = (max(box.xMin(), other_box.xMin()) - min(box.xMax(), other_box.xMax())) / dbu
            if 2 * HALO + 0.001 < gap < 14.0 + 2 * HALO:
                miss(f"{inst.getName()} and {other.getName()} leave rows of {gap - 2 * HALO:.1f} um")
        elif overlap_x > 0:
            gap = (max(box.yMin(), other_box.yMin()) - min(box.yMax(), other_box.yMax())) / dbu
            if 2 * HALO + 0.001 < gap < 14.0:
                miss(f"{inst.getName()} and {other.getName()} leave a gap of {gap:.1f} um")
    west = (box.xMin() - core.xMin()) / dbu
    east = (core.xMax() - box.xMax()) / dbu
    south = (box.yMin() - core.yMin()) / dbu
    north = (core.yMax() - box.yMax()) / dbu
    for side, gap in (("west", west), ("east", east), ("south", south), ("north", north)):
        if gap < 0:
            miss(f"{inst.getName()} lies outside the core on the {side}")
        elif side in ("west", "east") and HALO < gap < 14.0 + HALO:
            miss(f"{inst.getName()} leaves rows of {gap - HALO:.1f} um to the {side} core edge")

    # Every signal pin of a macro must land on a track of its layer.
    off_track = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        for layer, shape in iterm.getGeometries():
            horizontal = layer.getDirection() == "HORIZONTAL"
            centre = (shape.yMin() + shape.yMax()) // 2 if horizontal else (shape.xMin() + shape.xMax()) // 2
            if centre not in track_sets.get(layer.getName(), ()):
                off_track.append(iterm.getMTerm().getName())
                break
    if off_track:
        miss(f"{inst.getName()} has {len(off_track)} pins off their tracks, first {off_track[0]}")

# PINS
edge_of = {}
for edge, start, end, prefixes in pins.GROUPS:
    for prefix in prefixes:
        edge_of[prefix] = (edge, min(start, end), max(start, end))
middle_y = (core.yMin() + core.yMax()) / 2
for bterm in block.getBTerms():
    name = bterm.getName()
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if bterm.getSigType() in ("POWER", "GROUND"):
        if not boxes or any(box.getTechLayer().getName() != SUPPLY_LAYERS[1] for box in boxes):
            miss(f"supply port {name} is not on {SUPPLY_LAYERS[1]}")
        continue
    found = pins.group_of(name)
    if found is None:
        miss(f"port {name} belongs to no edge")
        continue
    if len(boxes) != 1:
        miss(f"port {name} has {len(boxes)} shapes")
        continue
    box = boxes[0]
    edge, low, high = edge_of[pins.GROUPS[found[0]][3][found[1]]]
    layer = box.getTechLayer().getName()
    if layer not in pins.LAYERS[edge]:
        miss(f"port {name} is on {layer}, not {' or '.join(pins.LAYERS[edge])}")
    touches = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
               "north": box.yMax() == die.yMax()}[edge]
    if not touches:
        miss(f"port {name} is not on the {edge} edge")
    if edge == "west":
        centre = (box.yMin() + box.yMax()) / 2
        fraction = (centre - core.yMin()) / (core.yMax() - core.yMin())
        if not low <= fraction <= high:
            miss(f"port {name} is outside its half of the west edge")

# SCAN
# Placement repair may buffer scan_en and flop outputs, so nets are traced back through
# buffers and inverter pairs to the port or cell that drives them.
def source(net, depth=0):
    if net is None or depth > 64:
        return None, 0
    if net.getBTerms():
        return net.getBTerms()[0].getName(), 0
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if not drivers:
        return None, 0
    driver = drivers[0].getInst()
    master = driver.getMaster().getName()
    inputs = [iterm for iterm in driver.getITerms() if iterm.isInputSignal()]
    if master.startswith(("BUF", "HB", "INV")) and len(inputs) == 1:
        origin, inversions = source(inputs[0].getNet(), depth + 1)
        return origin, inversions + (1 if master.startswith("INV") else 0)
    if master.startswith(("DLL", "DHL")):
        return source(driver.findITerm("D").getNet(), depth + 1)
    return driver, 0


def from_scan_enable(net):
    origin, inversions = source(net)
    return origin == scan_swap.SCAN_ENABLE_PORT and inversions % 2 == 0


twins, scan_cells, flops, icgs = scan_swap.load_pairing()
scan_port = block.findBTerm(scan_swap.SCAN_ENABLE_PORT)
enable = scan_port.getNet() if scan_port else None
if enable is None:
    miss("scan_en drives nothing")
plain = [inst.getName() for inst in insts if inst.getMaster().getName() in flops - scan_cells]
if plain:
    miss(f"flops without scan: {len(plain)}, first {plain[0]}")
scan_flops = [inst for inst in insts if inst.getMaster().getName() in scan_cells]
scan_pins = {}
for name in scan_cells:
    entry = [pair for pair in twins.values() if pair[0] == name]
    if entry:
        scan_pins[name] = entry[0][1]
own_output = 0
for inst in scan_flops:
    scan_enable, scan_in = scan_pins.get(inst.getMaster().getName(), ("SE", "SI"))
    se_net = inst.findITerm(scan_enable).getNet()
    si_net = inst.findITerm(scan_in).getNet()
    if not from_scan_enable(se_net):
        miss(f"{inst.getName()} {scan_enable} is not driven from scan_en")
    origin, _ = source(si_net)
    if si_net is None:
        miss(f"{inst.getName()} {scan_in} is unconnected")
    elif isinstance(origin, odb.dbInst) and origin.getId() == inst.getId():
        own_output += 1
for inst in insts:
    test_pin = icgs.get(inst.getMaster().getName())
    if test_pin:
        if not from_scan_enable(inst.findITerm(test_pin).getNet()):
            miss(f"clock gate {inst.getName()} {test_pin} is not driven from scan_en")


def clock_root(net, depth=0):
    """Port that a clock net comes from, through buffers, inverters and clock gates."""
    if net is None or depth > 64:
        return None
    if net.getBTerms():
        return net.getBTerms()[0].getName()
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if not drivers:
        return None
    driver = drivers[0].getInst()
    master = driver.getMaster().getName()
    if master in icgs:
        return clock_root(driver.findITerm("CLK").getNet(), depth + 1)
    inputs = [iterm for iterm in driver.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
    if len(inputs) == 1:
        return clock_root(inputs[0].getNet(), depth + 1)
    return None


if scan_flops and own_output == len(scan_flops):
    print(f"check_floorplan: {own_output} scan flops, chains not stitched yet")
else:
    following = {}
    for inst in scan_flops:
        scan_in = scan_pins.get(inst.getMaster().getName(), ("SE", "SI"))[1]
        origin, _ = source(inst.findITerm(scan_in).getNet())
        key = origin.getId() if isinstance(origin, odb.dbInst) else origin
        following.setdefault(key, []).append(inst)
    seen = set()
    for chain, clock in CHAIN_CLOCKS.items():
        key = f"scan_in[{chain}]"
        length = 0
        while key in following:
            if len(following[key]) > 1:
                miss(f"chain {chain} forks after {length} flops")
            inst = following[key][0]
            if inst.getId() in seen:
                miss(f"chain {chain} loops at {inst.getName()}")
                break
            seen.add(inst.getId())
            length += 1
            root = clock_root(inst.findITerm("CLK").getNet())
            if root != clock:
                miss(f"chain {chain} holds {inst.getName()} on {root}, not {clock}")
            key = inst.getId()
        if length == 0:
            miss(f"chain {chain} holds no flop")
    if len(seen) != len(scan_flops):
        miss(f"{len(scan_flops) - len(seen)} scan flops lie on no chain")

# ROUTING LAYERS
top_signal = tech.findLayer(SIGNAL_LAYERS[1]).getRoutingLevel()
if block.getMaxRoutingLayer() != top_signal or block.getMinRoutingLayer() < 1:
    miss(f"signal routing set to levels {block.getMinRoutingLayer()} to {block.getMaxRoutingLayer()}, not within M1 to M7")
if block.getMaxLayerForClock() > top_signal:
    miss("clock routing reaches above M7")
decoder = odb.dbWireDecoder()
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    decoder.begin(wire)
    step = decoder.next()
    while step != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION) and layer.getRoutingLevel() > top_signal:
            miss(f"signal net {net.getName()} is routed on {layer.getName()}")
            break
        step = decoder.next()
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    if net is None:
        miss(f"no supply net {name}")
        continue
    layers = {box.getTechLayer().getName() for wire in net.getSWires() for box in wire.getWires()
              if box.getTechLayer() is not None}
    for layer in SUPPLY_LAYERS:
        if layer not in layers:
            miss(f"{name} has no straps on {layer}")

for text in misses:
    print("check_floorplan: MISS " + text)
print(f"check_floorplan: {path}: utilisation {utilisation:.1f} %, {len(macros)} macros, "
      f"{len(scan_flops)} scan flops, {len(misses)} misses")
sys.exit(1 if misses else 0)
