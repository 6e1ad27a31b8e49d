import argparse
import collections
import os
import re
import sys

import odb

import font
import png
import wires

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("picture")
parser.add_argument("--height", type=int,
                    help="picture height in pixels, 800 by default and 1600 for a metal-only change")
parser.add_argument("--base", metavar="BASE_ODB",
                    help="draw the cells that differ from this database instead of the units, or, where no cell "
                         "differs, the rewired cells and the changed nets")
args = parser.parse_args()

# UNITS
# Legend order follows the data flow from the west edge to the east edge.
UNITS = [
    ("rx0", "receive pipe 0", (31, 78, 180)),
    ("rx1", "receive pipe 1", (110, 165, 240)),
    ("verdict", "verdict FIFOs", (23, 175, 190)),
    ("crossbar", "arbiter and crossbar", (44, 160, 44)),
    ("commit", "commit units", (214, 39, 40)),
    ("token", "token store", (148, 103, 189)),
    ("transmit", "transmit port", (255, 127, 14)),
    ("control", "control", (140, 86, 75)),
    ("engine", "other engine", (227, 119, 194)),
    ("clock", "clock tree", (150, 150, 150)),
    ("spare", "spare cell, free", (255, 215, 0)),
    ("spare_used", "spare cell, used", (255, 0, 255)),
    ("none", "unassigned", (0, 0, 0)),
]
ORDER = {key: index for index, (key, _, _) in enumerate(UNITS)}
LABELS = {key: label for key, label, _ in UNITS}
COLOURS = {key: bytes(colour) for key, _, colour in UNITS}

# Engine registers by the first name below u_engine, exact names before prefixes.
# The response and challenge data travel with their requests to the token compare
# and the token SRAM write, so they are drawn with the token store. The grant
# registers feed the transmit port's output flops.
ENGINE_NAMES = {
    "token_arbiter": "token", "token_banks": "token", "ar_data": "token", "rd_data": "token",
    "rq_match_stored": "token", "rq_match_challenge": "token", "rq_challenge_hit": "token",
    "tx_ar_token": "token", "tx_rd_token": "token", "tx_rq_token": "token", "tx_cm_token": "token",
    "rq_forward_take": "commit", "rq_forward_keep": "commit", "tx_priority": "commit",
    "bank_arbiter": "crossbar", "state_banks": "crossbar",
    "verdicts": "verdict",
    "sweep": "engine", "epoch_counter": "engine", "ev_stalls": "engine",
}
ENGINE_PREFIXES = [
    ("cm_", "commit"), ("tx_cm_", "commit"),
    ("ar_", "crossbar"), ("rd_", "crossbar"), ("rq_", "crossbar"), ("history_", "crossbar"),
    ("tx_ar_", "crossbar"), ("tx_rd_", "crossbar"), ("tx_rq_", "crossbar"),
    ("g_", "transmit"), ("rtt_", "engine"),
]
TOP_UNITS = {"u_rx0": "rx0", "u_rx1": "rx1", "u_tx": "transmit", "u_control": "control"}
SPARE_PREFIX = "spare_"

unmatched = collections.Counter()


def unit_of_name(name):
    parts = name.replace("\\", "").split(".")
    if parts[0] in TOP_UNITS:
        return TOP_UNITS[parts[0]]
    if parts[0] != "u_engine" or len(parts) < 2:
        return None
    register = re.match(r"[A-Za-z0-9_]+", parts[1]).group(0)
    if register in ENGINE_NAMES:
        return ENGINE_NAMES[register]
    for prefix, unit in ENGINE_PREFIXES:
        if register.startswith(prefix):
            return unit
    unmatched[register] += 1
    return "engine"


# Database rectangle as a tuple (x0, y0, x1, y1)
def corners(rect):
    return rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()


# DATABASE
db = odb.dbDatabase.create()
if odb.read_db(db, args.database) is None:
    sys.exit(f"unit_picture: cannot read {args.database}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

macros = []
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
    elif master.getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW"):
        cells.append(inst)
if not cells:
    sys.exit(f"unit_picture: {args.database} holds no standard cells")
unplaced = [inst for inst in cells if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED")]
if unplaced:
    sys.exit(f"unit_picture: {len(unplaced)} of {len(cells)} standard cells are not placed")

# SPARE CELLS
# Spares and their tie cells are named spare_NN_LABEL. A spare is used once an input
# has left its cluster's tie net or its output drives a net.
clusters = collections.defaultdict(list)
used_spares = set()
for inst in cells:
    name = inst.getName()
    if not name.startswith(SPARE_PREFIX):
        continue
    cluster = name[len(SPARE_PREFIX):].split("_")[0]
    clusters[cluster].append(inst)
    if name.endswith("_tie"):
        continue
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isInputSignal() and (net is None or net.getName() != f"{SPARE_PREFIX}{cluster}_tie_lo"):
            used_spares.add(name)
        if iterm.isOutputSignal() and net is not None:
            used_spares.add(name)
ties = sum(1 for members in clusters.values() for inst in members if inst.getName().endswith("_tie"))
used_clusters = sorted({name[len(SPARE_PREFIX):].split("_")[0] for name in used_spares})
cluster_boxes = []
for members in clusters.values():
    boxes = [inst.getBBox() for inst in members]
    cluster_boxes.append((min(box.xMin() for box in boxes), min(box.yMin() for box in boxes),
                          max(box.xMax() for box in boxes), max(box.yMax() for box in boxes)))
spares = sum(len(members) for members in clusters.values()) - ties
spare_note = (f"unit_picture: {spares} spare cells and {ties} tie cells in {len(clusters)} clusters, "
              f"{len(used_spares)} spares used" + (f" in cluster {', '.join(used_clusters)}" if used_clusters else ""))


# UNITS OF THE CELLS
def units():
    # Netlist graph
    # Spares stand apart, so that a used spare passes no unit on to the nets it taps.
    drivers = collections.defaultdict(set)
    sinks = collections.defaultdict(set)
    clock_driver = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        sources = []
        loads = []
        for iterm in net.getITerms():
            direction = iterm.getIoType()
            if iterm.getInst().getName().startswith(SPARE_PREFIX):
                continue
            if direction == "OUTPUT":
                sources.append(iterm.getInst())
            elif direction == "INPUT":
                loads.append(iterm.getInst())
        for source in sources:
            if net.getSigType() == "CLOCK":
                clock_driver.add(source.getName())
            for load in loads:
                drivers[load.getName()].add(source.getName())
                sinks[source.getName()].add(load.getName())

    # Unit of each cell
    # Registers and SRAM wrapper cells keep their hierarchical names, and the macros
    # belong to their wrappers. Every other cell takes the unit of the nearest register
    # or macro that it drives, found by a breadth-first search backwards from all of
    # them at once. Where one cell reaches several units at the same depth the most
    # frequent one wins, ties in legend order. Cells that reach no register (output
    # buffers, for example) then take the unit of the nearest register that drives them.
    unit = {}
    for inst in macros:
        name = inst.getName()
        unit[name] = "token" if "token_banks" in name else "crossbar"
    for inst in cells:
        named = unit_of_name(inst.getName())
        if named:
            unit[inst.getName()] = named
    by_name = len(unit) - len(macros)

    def spread(neighbours):
        frontier = list(unit)
        reached = 0
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for name in frontier:
                for other in neighbours[name]:
                    if other not in unit:
                        votes[other][unit[name]] += 1
            for other, counter in votes.items():
                unit[other] = max(counter, key=lambda key: (counter[key], -ORDER[key]))
            reached += len(votes)
            frontier = list(votes)
        return reached

    forward = spread(drivers)
    backward = spread(sinks)

    # Clock buffers and inverters are drawn as the tree. A clock gate keeps the unit of
    # the registers it gates.
    clock_cells = 0
    for inst in cells:
        name = inst.getName()
        if name in clock_driver and not inst.getMaster().getName().startswith("ICG"):
            unit[name] = "clock"
            clock_cells += 1
    for members in clusters.values():
        for inst in members:
            unit[inst.getName()] = "spare_used" if inst.getName() in used_spares else "spare"

    members = collections.defaultdict(list)
    for inst in cells:
        members[unit.setdefault(inst.getName(), "none")].append(inst)
    groups = [(LABELS[key], COLOURS[key], members[key]) for key, _, _ in UNITS if members[key]]
    drawn = [(inst, COLOURS[unit[inst.getName()]], 1) for inst in cells if not inst.getName().startswith(SPARE_PREFIX)]
    drawn += [(inst, COLOURS["spare"], 2) for members in clusters.values() for inst in members
              if inst.getName() not in used_spares]
    drawn += [(inst, COLOURS["spare_used"], MARK_PIXELS) for inst in cells if inst.getName() in used_spares]

    notes = [f"unit_picture: {len(cells)} standard cells, {by_name} by name, {forward} through their loads, "
             f"{backward} through their drivers, {clock_cells} clock buffers, {len(members['none'])} unassigned"]
    for register, number in sorted(unmatched.items()):
        notes.append(f"unit_picture: engine register {register} ({number} cells) has no unit and is drawn as other engine")
    return {"title": "cells by unit", "heading": "unit", "groups": groups, "drawn": drawn, "notes": notes,
            "clusters": cluster_boxes}


# CHANGES AGAINST THE BASE
# A cell is new when the base holds no instance of its name. A flip in place
# counts as a move. New and changed cells are drawn above the others and at
# least 3 pixels square, because a standard cell is about one pixel at the
# usual height.
NEW_COLOUR = bytes((220, 20, 60))
CHANGED_COLOUR = bytes((30, 110, 230))
KEPT_COLOUR = bytes((205, 205, 205))
MARK_PIXELS = 3


def changes(path):
    if not os.path.isfile(path):
        sys.exit(f"unit_picture: {path} is missing")
    base = odb.dbDatabase.create()
    if odb.read_db(base, path) is None:
        sys.exit(f"unit_picture: cannot read {path}")
    base_block = base.getChip().getBlock()
    placement = {}
    base_cells = []
    for inst in base_block.getInsts():
        master = inst.getMaster()
        placement[inst.getName()] = (master.getName(), tuple(inst.getLocation()), inst.getOrient())
        if not master.isBlock() and master.getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW"):
            base_cells.append(inst.getName())

    new = []
    changed = []
    kept = []
    resized = 0
    moved = 0
    for inst in cells:
        before = placement.get(inst.getName())
        if before is None:
            new.append(inst)
            continue
        master, location, orient = before
        other_master = master != inst.getMaster().getName()
        other_place = location != tuple(inst.getLocation()) or orient != inst.getOrient()
        resized += other_master
        moved += other_place
        if other_master or other_place:
            changed.append(inst)
        else:
            kept.append(inst)
    names = {inst.getName() for inst in cells}
    removed = sum(1 for name in base_cells if name not in names)
    if not new and not changed and not removed:
        return metal(base_block, path)

    groups = [
        ("new cell", NEW_COLOUR, new),
        ("resized or moved", CHANGED_COLOUR, changed),
        ("unchanged", KEPT_COLOUR, kept),
    ]
    drawn = [(inst, KEPT_COLOUR, 1) for inst in kept]
    drawn += [(inst, CHANGED_COLOUR, MARK_PIXELS) for inst in changed]
    drawn += [(inst, NEW_COLOUR, MARK_PIXELS) for inst in new]
    notes = [f"unit_picture: {len(cells)} standard cells against {path}, {len(new)} new, {len(changed)} resized or moved "
             f"({resized} with another master, {moved} with another location), {len(kept)} unchanged, "
             f"{removed} of the base removed"]
    return {"title": "cells against the base", "heading": "class", "groups": groups, "drawn": drawn, "notes": notes}


# METAL-ONLY CHANGE
# No cell differs from the base, so the picture shows the cells whose pins changed
# nets and the wires of every net whose pins or route differ. A changed net without
# wires (an edited database before its route) is drawn as dashed flight lines from
# its driver to the pins that it gained. Two insets zoom in on the rewired cells and
# on the used spare clusters.
REWIRED = [
    ("spare", "spare taken into use", (220, 20, 60)),
    ("opened", "gate, output opened", (255, 127, 14)),
    ("moved", "cell, input moved", (30, 110, 230)),
]
NET_CLASSES = [
    ("new", "new net", (200, 0, 170)),
    ("pins", "kept net, pins changed", (0, 150, 60)),
    ("wire", "kept net, route changed", (0, 175, 225)),
]
WIRE_PIXELS = 2
INSET_MARGIN_UM = 3.0
CLUSTER_MARGIN_UM = 0.5
CLUSTER_INSET_PIXELS = 360


def pin_nets(from_block):
    found = {}
    for inst in from_block.getInsts():
        found[inst.getName()] = {iterm.getMTerm().getName(): iterm.getNet().getName() if iterm.getNet() else None
                                 for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")}
    return found


# Pins and decoded route of every signal net
def net_records(from_block):
    found = {}
    decoder = odb.dbWireDecoder()
    for net in from_block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        pins = sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms())
        pins += sorted(f"port/{bterm.getName()}" for bterm in net.getBTerms())
        route = None
        wire = net.getWire()
        if wire is not None:
            route = []
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                    route.append(tuple(decoder.getPoint()))
                elif opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                    route.append(decoder.getLayer().getName())
                elif opcode == odb.dbWireDecoder.TECH_VIA:
                    route.append(decoder.getTechVia().getName())
                elif opcode == odb.dbWireDecoder.VIA:
                    route.append(decoder.getVia().getName())
        found[net.getName()] = (tuple(pins), route)
    return found


def metal(base_block, path):
    # Rewired cells
    before_pins = pin_nets(base_block)
    after_pins = pin_nets(block)
    rewired = {key: [] for key, _, _ in REWIRED}
    moves = {}
    for inst in cells:
        name = inst.getName()
        before = before_pins[name]
        after = after_pins[name]
        if before == after:
            continue
        moves[name] = [(pin, before.get(pin), after.get(pin)) for pin in sorted(set(before) | set(after))
                       if before.get(pin) != after.get(pin)]
        if name.startswith(SPARE_PREFIX):
            rewired["spare"].append(inst)
        elif any(new is None and inst.findITerm(pin).isOutputSignal() for pin, _, new in moves[name]):
            rewired["opened"].append(inst)
        else:
            rewired["moved"].append(inst)

    # Changed nets
    before_nets = net_records(base_block)
    after_nets = net_records(block)
    changed = {key: [] for key, _, _ in NET_CLASSES}
    removed = []
    for name in sorted(set(before_nets) | set(after_nets)):
        before = before_nets.get(name)
        after = after_nets.get(name)
        if before == after:
            continue
        if after is None or not after[0]:
            removed.append(name)
        elif before is None:
            changed["new"].append(name)
        elif before[0] != after[0]:
            changed["pins"].append(name)
        else:
            changed["wire"].append(name)
    if not moves and not removed and not any(changed.values()):
        sys.exit(f"unit_picture: {args.database} and {path} differ in no cell, pin or wire")

    # Wires and flight lines
    shapes = []
    flights = []
    net_rows = []
    for key, label, colour in NET_CLASSES:
        for name in changed[key]:
            net = block.findNet(name)
            wire = net.getWire()
            if wire is not None:
                layers = collections.Counter()
                for shape in wires.segments(wire):
                    shapes.append((corners(shape), bytes(colour)))
                    layers[shape.getTechLayer().getName()] += max(shape.getDX(), shape.getDY())
                net_rows.append(f"{name:<32} {label:<24} {wire.getLength() / dbu:>9.1f} "
                                + " ".join(f"{layer} {length / dbu:.1f}" for layer, length in sorted(layers.items())))
                continue
            ends = {}
            sources = []
            for iterm in net.getITerms():
                pin = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
                ends[pin] = corners(iterm.getBBox())
                if iterm.isOutputSignal():
                    sources.append(pin)
            for bterm in net.getBTerms():
                ends[f"port/{bterm.getName()}"] = corners(bterm.getBBox())
                if bterm.getIoType() == "INPUT":
                    sources.append(f"port/{bterm.getName()}")
            source = (sources or sorted(ends))[0]
            pins_before = set(before_nets[name][0]) if name in before_nets else set()
            gained = set(after_nets[name][0]) - pins_before
            lost = pins_before - set(after_nets[name][0])
            start = ends[source]
            length = 0
            for pin in sorted(gained - {source}):
                end = ends[pin]
                flights.append((start, end, bytes(colour)))
                length += (abs(start[0] + start[2] - end[0] - end[2]) + abs(start[1] + start[3] - end[1] - end[3])) // 2
            net_rows.append(f"{name:<32} {label:<24} {'no route':>9} {len(gained)} pins gained, {len(lost)} lost, "
                            f"{length / dbu:.1f} um of flight lines")
    for name in removed:
        wire = base_block.findNet(name).getWire()
        shown = f"{wire.getLength() / dbu:>9.1f}" if wire is not None else f"{'no route':>9}"
        net_rows.append(f"{name:<32} {'removed net':<24} {shown} in the base")

    # Cell rows
    cell_rows = []
    for key, label, _ in REWIRED:
        for inst in rewired[key]:
            cell_rows.append(f"{inst.getName():<48} {inst.getMaster().getName():<24} {label}")
            for pin, before, after in moves[inst.getName()]:
                cell_rows.append(f"    {pin:<6} {before or 'open'} -> {after or 'open'}")

    marked = {inst.getName() for members in rewired.values() for inst in members}
    free = [inst for members in clusters.values() for inst in members if inst.getName() not in marked]
    kept = [inst for inst in cells if inst.getName() not in marked and not inst.getName().startswith(SPARE_PREFIX)]
    groups = [(label, bytes(colour), rewired[key]) for key, label, colour in REWIRED if rewired[key]]
    groups += [(LABELS["spare"], COLOURS["spare"], free), ("unchanged", KEPT_COLOUR, kept)]
    drawn = [(inst, KEPT_COLOUR, 1) for inst in kept] + [(inst, COLOURS["spare"], 1) for inst in free]
    drawn += [(inst, bytes(colour), MARK_PIXELS) for key, _, colour in REWIRED for inst in rewired[key]]
    lines = [(label, bytes(colour), len(changed[key])) for key, label, colour in NET_CLASSES if changed[key]]

    # Insets
    insets = []
    for title, boxes, margin in [
        ("changed area", [corners(inst.getBBox()) for inst in cells if inst.getName() in marked], INSET_MARGIN_UM),
        (f"spare cluster {', '.join(used_clusters)}", [box for cluster, box in zip(clusters, cluster_boxes)
                                                       if cluster in used_clusters], CLUSTER_MARGIN_UM),
    ]:
        if boxes:
            grow = margin * dbu
            insets.append((title, (min(box[0] for box in boxes) - grow, min(box[1] for box in boxes) - grow,
                                   max(box[2] for box in boxes) + grow, max(box[3] for box in boxes) + grow)))
    notes = [f"unit_picture: {len(cells)} standard cells against {path}, none new, resized, moved or removed, "
             f"{len(marked)} rewired; {sum(len(names) for names in changed.values())} nets changed "
             f"({len(changed['new'])} new, {len(changed['pins'])} with other pins, "
             f"{len(changed['wire'])} with another route only), {len(removed)} removed"]
    report = ([f"{'rewired cell':<48} {'master':<24} change"] + cell_rows
              + [f"{'changed net':<32} {'change':<24} {'wire um':>9} by layer or flight lines"] + net_rows)
    return {"title": "rewired cells and changed nets", "heading": "class", "groups": groups, "drawn": drawn,
            "notes": notes, "clusters": cluster_boxes, "lines": lines, "wires": shapes, "flights": flights,
            "insets": insets, "report": report, "height": 1600}


picture = changes(args.base) if args.base else units()
groups = picture["groups"]
lines = picture.get("lines", [])
insets = picture.get("insets", [])

# PICTURE
# North is up. The die fills the height between the margins, and the legend stands
# to its east, above the insets of a metal-only change.
MARGIN = 10
TEXT_SCALE = 2
WHITE = bytes((255, 255, 255))
INK = bytes((40, 40, 40))
MACRO_FILL = bytes((232, 232, 232))
CLUSTER_EDGE = bytes((0, 0, 0))

height = args.height or picture.get("height", 800)
scale = (height - 2 * MARGIN) / die.dy()
die_width = round(die.dx() * scale)
die_height = round(die.dy() * scale)
entries = [(label, len(members)) for label, _, members in groups] + [(label, count) for label, _, count in lines]
label_columns = max(len(label) for label, _ in entries) + 2
count_columns = max(len(f"{count:,}") for _, count in entries)
legend_x = MARGIN + die_width + 3 * MARGIN
legend_width = (4 + label_columns + count_columns) * font.GLYPH_WIDTH * TEXT_SCALE
inset_width = die_width // 2 if insets else 0
width = legend_x + max(legend_width, inset_width) + MARGIN
pixels = [bytearray(WHITE * width) for _ in range(height)]


def fill(x0, y0, x1, y1, colour):
    for y in range(max(0, y0), min(height, y1)):
        row = pixels[y]
        x_low, x_high = max(0, x0), min(width, x1)
        if x_high > x_low:
            row[3 * x_low:3 * x_high] = colour * (x_high - x_low)


def outline(x0, y0, x1, y1, colour):
    fill(x0, y0, x1, y0 + 1, colour)
    fill(x0, y1 - 1, x1, y1, colour)
    fill(x0, y0, x0 + 1, y1, colour)
    fill(x1 - 1, y0, x1, y1, colour)


def text(x, y, string, colour, size=TEXT_SCALE, turned=False):
    for box in font.boxes(x, y, string, size, turned):
        fill(*box, colour)


# A view maps a database window (x0, y0, x1, y1) onto a picture box (left, top, right,
# bottom) at a scale in pixels per database unit. Boxes are grown about their centre
# to at least the given size and cut at the edge of the view.
def frame(view, box, least=1):
    (window_x0, _, _, window_y1), (left, top, right, bottom), view_scale = view
    x0 = left + int((box[0] - window_x0) * view_scale)
    x1 = left + int((box[2] - window_x0) * view_scale)
    y0 = top + int((window_y1 - box[3]) * view_scale)
    y1 = top + int((window_y1 - box[1]) * view_scale)
    x_grow = max(0, least - (x1 - x0))
    y_grow = max(0, least - (y1 - y0))
    x0, x1 = max(left, x0 - x_grow // 2), min(right, x1 + x_grow - x_grow // 2)
    y0, y1 = max(top, y0 - y_grow // 2), min(bottom, y1 + y_grow - y_grow // 2)
    return (x0, y0, x1, y1) if x1 > x0 and y1 > y0 else None


# Cells tall and wide enough to show an edge get one, so that neighbours stay apart in
# the insets, and spare cells take their label where it fits.
def draw(view):
    for inst in macros:
        box = frame(view, corners(inst.getBBox()))
        if box:
            fill(*box, MACRO_FILL)
    for inst, colour, least in picture["drawn"]:
        box = frame(view, corners(inst.getBBox()), least)
        if box:
            fill(*box, colour)
            if box[2] - box[0] >= 4 and box[3] - box[1] >= 4:
                outline(*box, bytes(value * 3 // 4 for value in colour))
    for members in clusters.values():
        for inst in members:
            box = frame(view, corners(inst.getBBox()))
            label = inst.getName()[len(SPARE_PREFIX):].split("_", 1)[1]
            if box and font.width(label, 1) <= box[2] - box[0] - 4 and font.GLYPH_HEIGHT <= box[3] - box[1] - 2:
                text(box[0] + 2, (box[1] + box[3] - font.CAP_HEIGHT) // 2, label, INK, 1)
            elif box and font.width(label, 1) <= box[3] - box[1] - 4 and font.GLYPH_HEIGHT <= box[2] - box[0] - 2:
                left = (box[0] + box[2] - font.CAP_HEIGHT) // 2
                text(left, (box[1] + box[3] + font.width(label, 1)) // 2, label, INK, 1, turned=True)
    for cluster_box in picture.get("clusters", []):
        box = frame(view, cluster_box)
        if box:
            outline(box[0] - 2, box[1] - 2, box[2] + 2, box[3] + 2, CLUSTER_EDGE)
    for wire_box, colour in picture.get("wires", []):
        box = frame(view, wire_box, WIRE_PIXELS)
        if box:
            fill(*box, colour)
    for start, end, colour in picture.get("flights", []):
        x0, y0 = (start[0] + start[2]) / 2, (start[1] + start[3]) / 2
        x1, y1 = (end[0] + end[2]) / 2, (end[1] + end[3]) / 2
        steps = max(1, int(max(abs(x1 - x0), abs(y1 - y0)) * view[2]))
        for step in range(steps + 1):
            if step // 4 % 2:
                continue
            x = x0 + (x1 - x0) * step / steps
            y = y0 + (y1 - y0) * step / steps
            box = frame(view, (x, y, x, y), WIRE_PIXELS)
            if box:
                fill(*box, colour)
    for inst in macros:
        box = frame(view, corners(inst.getBBox()))
        if box:
            outline(*box, INK)


main = (corners(die), (MARGIN, MARGIN, MARGIN + die_width, MARGIN + die_height), scale)
outline(MARGIN - 1, MARGIN - 1, MARGIN + die_width + 1, MARGIN + die_height + 1, INK)
draw(main)

# Each macro is labelled along its long side, at the largest text size up to the
# legend's that fits.
for inst in macros:
    x0, y0, x1, y1 = frame(main, corners(inst.getBBox()))
    name = inst.getName().replace("\\", "")
    index = re.search(r"_banks\[(\d+)\]", name)
    if not index:
        sys.exit(f"unit_picture: macro {name} is neither a state bank nor a token SRAM")
    label = ("token " if "token_banks" in name else "bank ") + index.group(1)
    for size in range(TEXT_SCALE, 0, -1):
        length = font.width(label, size)
        if length <= y1 - y0 - 4 and font.GLYPH_HEIGHT * size <= x1 - x0 - 4:
            left = (x0 + x1 - font.CAP_HEIGHT * size) // 2
            text(left, (y0 + y1 + length) // 2, label, INK, size, turned=True)
            break
    else:
        sys.exit(f"unit_picture: no room for the label of {name}")

# LEGEND
line_height = (font.GLYPH_HEIGHT + 4) * TEXT_SCALE
box_size = font.CAP_HEIGHT * TEXT_SCALE
label_x = legend_x + 3 * font.GLYPH_WIDTH * TEXT_SCALE
top = MARGIN
text(legend_x, top, picture["title"], INK)
top += line_height + TEXT_SCALE * 4
for label, colour, members in groups:
    fill(legend_x, top, legend_x + box_size, top + box_size, colour)
    text(label_x, top, label, INK)
    count = f"{len(members):,}"
    text(label_x + (label_columns + count_columns - len(count)) * font.GLYPH_WIDTH * TEXT_SCALE, top, count, INK)
    top += line_height
for label, colour, number in lines:
    fill(legend_x, top + box_size // 2 - 1, legend_x + box_size, top + box_size // 2 + 1, colour)
    text(label_x, top, label, INK)
    count = f"{number:,}"
    text(label_x + (label_columns + count_columns - len(count)) * font.GLYPH_WIDTH * TEXT_SCALE, top, count, INK)
    top += line_height
if picture.get("flights"):
    for x in range(legend_x, legend_x + box_size, 8):
        fill(x, top + box_size // 2 - 1, min(x + 4, legend_x + box_size), top + box_size // 2 + 1, INK)
    text(label_x, top, "no route, flight line", INK)
    top += line_height
top += TEXT_SCALE * 4
fill(legend_x, top, legend_x + box_size, top + box_size, MACRO_FILL)
outline(legend_x, top, legend_x + box_size, top + box_size, INK)
text(label_x, top, "SRAM macro", INK)
if picture.get("clusters"):
    top += line_height
    outline(legend_x, top, legend_x + box_size, top + box_size, CLUSTER_EDGE)
    text(label_x, top, "spare cluster", INK)
    count = f"{len(picture['clusters']):,}"
    text(label_x + (label_columns + count_columns - len(count)) * font.GLYPH_WIDTH * TEXT_SCALE, top, count, INK)
top += line_height

# INSETS
# Each window grows to its inset's shape and is outlined on the die. The spare
# cluster's inset takes its own shape up to CLUSTER_INSET_PIXELS high, and the
# changed area the rest of the height.
cluster_height = 0
if len(insets) > 1:
    x0, y0, x1, y1 = insets[1][1]
    cluster_height = min(CLUSTER_INSET_PIXELS, round(inset_width * (y1 - y0) / (x1 - x0)))
for index, (title, (x0, y0, x1, y1)) in enumerate(insets):
    top += line_height
    if index == 0:
        inset_height = height - MARGIN - top - 4 * line_height
        if cluster_height:
            inset_height -= cluster_height + 4 * line_height
    else:
        inset_height = cluster_height
    inset = (legend_x, top + line_height, legend_x + inset_width, top + line_height + inset_height)
    inset_scale = min(inset_width / (x1 - x0), inset_height / (y1 - y0))
    half_x = inset_width / inset_scale / 2
    half_y = inset_height / inset_scale / 2
    window = ((x0 + x1) / 2 - half_x, (y0 + y1) / 2 - half_y, (x0 + x1) / 2 + half_x, (y0 + y1) / 2 + half_y)
    text(legend_x, top, f"{title}, {2 * half_x / dbu:.0f} x {2 * half_y / dbu:.0f} um", INK)
    draw((window, inset, inset_scale))
    outline(inset[0] - 1, inset[1] - 1, inset[2] + 1, inset[3] + 1, INK)
    box = frame(main, window)
    outline(box[0] - 1, box[1] - 1, box[2] + 1, box[3] + 1, INK)

    bar_um = max(length for length in (0.5, 1, 2, 5, 10, 20, 50) if length * dbu <= half_x / 2)
    bar = round(bar_um * dbu * inset_scale)
    top = inset[3] + line_height
    fill(legend_x, top, legend_x + bar, top + 3, INK)
    fill(legend_x, top - 4, legend_x + 2, top + 7, INK)
    fill(legend_x + bar - 2, top - 4, legend_x + bar, top + 7, INK)
    text(legend_x + bar + font.GLYPH_WIDTH * TEXT_SCALE, top - 6, f"{bar_um:g} um", INK)
    top += line_height

png.write(args.picture, width, height, pixels)

# SHARES
# The table goes to the log and to a report beside the picture.
areas = []
for _, _, members in groups:
    boxes = [inst.getBBox() for inst in members]
    areas.append(sum(box.getDX() * box.getDY() for box in boxes) / dbu / dbu)
total = len(cells)
total_area = sum(areas)
heading = picture["heading"]
report = picture["notes"] + [spare_note, f"{heading:<20} {'cells':>7} {'share':>7} {'area um2':>9} {'share':>7}"]
for (label, _, members), area in zip(groups, areas):
    report.append(f"{label:<20} {len(members):>7} {100 * len(members) / total:>6.1f}% "
                  f"{area:>9.1f} {100 * area / total_area:>6.1f}%")
report.append(f"{'total':<20} {total:>7} {100.0:>6.1f}% {total_area:>9.1f} {100.0:>6.1f}%")
report += picture.get("report", [])
report.append(f"unit_picture: {width} x {height} pixels written to {args.picture}")
report = "\n".join(report) + "\n"
print(report, end="")
with open(os.path.splitext(args.picture)[0] + ".txt", "w") as handle:
    handle.write(report)
