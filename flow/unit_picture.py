import argparse
import collections
import os
import re
import sys

import odb

import png

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("picture")
parser.add_argument("--height", type=int, default=800, help="picture height in pixels")
parser.add_argument("--base", metavar="BASE_ODB", help="draw the cells that differ from this database instead of the units")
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

# UNITS OF THE CELLS
def units():
    # Netlist graph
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

    members = collections.defaultdict(list)
    for inst in cells:
        members[unit.setdefault(inst.getName(), "none")].append(inst)
    groups = [(LABELS[key], COLOURS[key], members[key]) for key, _, _ in UNITS if members[key]]
    drawn = [(inst, COLOURS[unit[inst.getName()]], 1) for inst in cells]

    notes = [f"unit_picture: {len(cells)} standard cells, {by_name} by name, {forward} through their loads, "
             f"{backward} through their drivers, {clock_cells} clock buffers, {len(members['none'])} unassigned"]
    for register, number in sorted(unmatched.items()):
        notes.append(f"unit_picture: engine register {register} ({number} cells) has no unit and is drawn as other engine")
    return "cells by unit", "unit", groups, drawn, notes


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
    base = odb.dbDatabase.create()
    if odb.read_db(base, path) is None:
        sys.exit(f"unit_picture: cannot read {path}")
    placement = {}
    base_cells = []
    for inst in base.getChip().getBlock().getInsts():
        master = inst.getMaster()
        placement[inst.getName()] = (master.getName(), tuple(inst.getLocation()), inst.getOrient())
        if not master.isBlock() and master.getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW"):
            base_cells.append(inst.getName())
    odb.dbDatabase.destroy(base)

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
    return "cells against the base", "class", groups, drawn, notes


if args.base:
    title, heading, groups, drawn, notes = changes(args.base)
else:
    title, heading, groups, drawn, notes = units()

# FONT
# A 5 x 9 bitmap, rows from the top, with two rows below the baseline.
GLYPHS = {
    " ": "",
    ",": ".....|.....|.....|.....|.....|..##.|..#..|.#...",
    ".": ".....|.....|.....|.....|.....|.##..|.##..",
    "%": "##..#|##..#|...#.|..#..|.#...|#..##|#..##",
    "(": "...#.|..#..|.#...|.#...|.#...|..#..|...#.",
    ")": ".#...|..#..|...#.|...#.|...#.|..#..|.#...",
    "0": ".###.|#...#|#..##|#.#.#|##..#|#...#|.###.",
    "1": "..#..|.##..|..#..|..#..|..#..|..#..|.###.",
    "2": ".###.|#...#|....#|...#.|..#..|.#...|#####",
    "3": "#####|...#.|..#..|...#.|....#|#...#|.###.",
    "4": "...#.|..##.|.#.#.|#..#.|#####|...#.|...#.",
    "5": "#####|#....|####.|....#|....#|#...#|.###.",
    "6": "..##.|.#...|#....|####.|#...#|#...#|.###.",
    "7": "#####|....#|...#.|..#..|.#...|.#...|.#...",
    "8": ".###.|#...#|#...#|.###.|#...#|#...#|.###.",
    "9": ".###.|#...#|#...#|.####|....#|...#.|.##..",
    "A": ".###.|#...#|#...#|#####|#...#|#...#|#...#",
    "F": "#####|#....|#....|####.|#....|#....|#....",
    "I": ".###.|..#..|..#..|..#..|..#..|..#..|.###.",
    "M": "#...#|##.##|#.#.#|#.#.#|#...#|#...#|#...#",
    "O": ".###.|#...#|#...#|#...#|#...#|#...#|.###.",
    "R": "####.|#...#|#...#|####.|#.#..|#..#.|#...#",
    "S": ".####|#....|#....|.###.|....#|....#|####.",
    "a": ".....|.....|.###.|....#|.####|#...#|.####",
    "b": "#....|#....|#.##.|##..#|#...#|#...#|####.",
    "c": ".....|.....|.###.|#....|#....|#...#|.###.",
    "d": "....#|....#|.##.#|#..##|#...#|#...#|.####",
    "e": ".....|.....|.###.|#...#|#####|#....|.###.",
    "f": "..##.|.#..#|.#...|###..|.#...|.#...|.#...",
    "g": ".....|.....|.####|#...#|#...#|#...#|.####|....#|.###.",
    "h": "#....|#....|#.##.|##..#|#...#|#...#|#...#",
    "i": "..#..|.....|.##..|..#..|..#..|..#..|.###.",
    "j": "...#.|.....|..##.|...#.|...#.|...#.|...#.|#..#.|.##..",
    "k": "#....|#....|#..#.|#.#..|##...|#.#..|#..#.",
    "l": ".##..|..#..|..#..|..#..|..#..|..#..|.###.",
    "m": ".....|.....|##.#.|#.#.#|#.#.#|#...#|#...#",
    "n": ".....|.....|#.##.|##..#|#...#|#...#|#...#",
    "o": ".....|.....|.###.|#...#|#...#|#...#|.###.",
    "p": ".....|.....|####.|#...#|#...#|#...#|####.|#....|#....",
    "q": ".....|.....|.####|#...#|#...#|#...#|.####|....#|....#",
    "r": ".....|.....|#.##.|##..#|#....|#....|#....",
    "s": ".....|.....|.###.|#....|.###.|....#|####.",
    "t": ".#...|.#...|###..|.#...|.#...|.#..#|..##.",
    "u": ".....|.....|#...#|#...#|#...#|#..##|.##.#",
    "v": ".....|.....|#...#|#...#|#...#|.#.#.|..#..",
    "w": ".....|.....|#...#|#...#|#.#.#|#.#.#|.#.#.",
    "x": ".....|.....|#...#|.#.#.|..#..|.#.#.|#...#",
    "y": ".....|.....|#...#|#...#|#...#|#...#|.####|....#|.###.",
    "z": ".....|.....|#####|...#.|..#..|.#...|#####",
}
GLYPH_WIDTH = 6
GLYPH_HEIGHT = 9
CAP_HEIGHT = 7

# PICTURE
# North is up. The die fills the height between the margins and the legend stands
# to its east.
MARGIN = 10
TEXT_SCALE = 2
WHITE = bytes((255, 255, 255))
INK = bytes((40, 40, 40))
MACRO_FILL = bytes((232, 232, 232))

scale = (args.height - 2 * MARGIN) / die.dy()
die_width = round(die.dx() * scale)
die_height = round(die.dy() * scale)
label_columns = max(len(label) for label, _, _ in groups) + 2
count_columns = max(len(f"{len(members):,}") for _, _, members in groups)
legend_x = MARGIN + die_width + 3 * MARGIN
width = legend_x + (4 + label_columns + count_columns) * GLYPH_WIDTH * TEXT_SCALE + MARGIN
height = args.height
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


# Database box to picture box, rows counted from the top, grown about its
# centre to at least the given size.
def frame(box, least=1):
    x0 = MARGIN + int((box.xMin() - die.xMin()) * scale)
    x1 = MARGIN + int((box.xMax() - die.xMin()) * scale)
    y0 = MARGIN + die_height - int((box.yMax() - die.yMin()) * scale)
    y1 = MARGIN + die_height - int((box.yMin() - die.yMin()) * scale)
    x_grow = max(0, least - (x1 - x0))
    y_grow = max(0, least - (y1 - y0))
    return x0 - x_grow // 2, y0 - y_grow // 2, x1 + x_grow - x_grow // 2, y1 + y_grow - y_grow // 2


# Upright text starts at (x, y), its top left corner. Turned text reads from the
# bottom up and starts at its bottom left corner.
def text(x, y, string, colour, size, turned=False):
    for position, character in enumerate(string):
        if character not in GLYPHS:
            sys.exit(f"unit_picture: no glyph for {character!r}")
        advance = position * GLYPH_WIDTH * size
        for row, bits in enumerate(GLYPHS[character].split("|") if GLYPHS[character] else []):
            for column, bit in enumerate(bits):
                if bit != "#":
                    continue
                if turned:
                    left, top = x + row * size, y - advance - (column + 1) * size
                else:
                    left, top = x + advance + column * size, y + row * size
                fill(left, top, left + size, top + size, colour)


outline(MARGIN - 1, MARGIN - 1, MARGIN + die_width + 1, MARGIN + die_height + 1, INK)

for inst in macros:
    fill(*frame(inst.getBBox()), MACRO_FILL)

for inst, colour, least in drawn:
    fill(*frame(inst.getBBox(), least), colour)

# Each macro is outlined and labelled along its long side, at the largest text
# size up to the legend's that fits.
for inst in macros:
    x0, y0, x1, y1 = frame(inst.getBBox())
    outline(x0, y0, x1, y1, INK)
    name = inst.getName().replace("\\", "")
    index = re.search(r"_banks\[(\d+)\]", name)
    if not index:
        sys.exit(f"unit_picture: macro {name} is neither a state bank nor a token SRAM")
    label = ("token " if "token_banks" in name else "bank ") + index.group(1)
    for size in range(TEXT_SCALE, 0, -1):
        length = (len(label) * GLYPH_WIDTH - 1) * size
        if length <= y1 - y0 - 4 and GLYPH_HEIGHT * size <= x1 - x0 - 4:
            left = (x0 + x1 - CAP_HEIGHT * size) // 2
            text(left, (y0 + y1 + length) // 2, label, INK, size, turned=True)
            break
    else:
        sys.exit(f"unit_picture: no room for the label of {name}")

# LEGEND
line_height = (GLYPH_HEIGHT + 4) * TEXT_SCALE
box_size = CAP_HEIGHT * TEXT_SCALE
top = MARGIN
text(legend_x, top, title, INK, TEXT_SCALE)
top += line_height + TEXT_SCALE * 4
for label, colour, members in groups:
    fill(legend_x, top, legend_x + box_size, top + box_size, colour)
    label_x = legend_x + 3 * GLYPH_WIDTH * TEXT_SCALE
    text(label_x, top, label, INK, TEXT_SCALE)
    count = f"{len(members):,}"
    count_x = label_x + (label_columns + count_columns - len(count)) * GLYPH_WIDTH * TEXT_SCALE
    text(count_x, top, count, INK, TEXT_SCALE)
    top += line_height
top += TEXT_SCALE * 4
fill(legend_x, top, legend_x + box_size, top + box_size, MACRO_FILL)
outline(legend_x, top, legend_x + box_size, top + box_size, INK)
text(legend_x + 3 * GLYPH_WIDTH * TEXT_SCALE, top, "SRAM macro", INK, TEXT_SCALE)

png.write(args.picture, width, height, pixels)

# SHARES
# The table goes to the log and to a report beside the picture.
areas = []
for _, _, members in groups:
    boxes = [inst.getBBox() for inst in members]
    areas.append(sum(box.getDX() * box.getDY() for box in boxes) / dbu / dbu)
total = len(cells)
total_area = sum(areas)
lines = notes + [f"{heading:<20} {'cells':>7} {'share':>7} {'area um2':>9} {'share':>7}"]
for (label, _, members), area in zip(groups, areas):
    lines.append(f"{label:<20} {len(members):>7} {100 * len(members) / total:>6.1f}% "
                 f"{area:>9.1f} {100 * area / total_area:>6.1f}%")
lines.append(f"{'total':<20} {total:>7} {100.0:>6.1f}% {total_area:>9.1f} {100.0:>6.1f}%")
lines.append(f"unit_picture: {width} x {height} pixels written to {args.picture}")
report = "\n".join(lines) + "\n"
print(report, end="")
with open(os.path.splitext(args.picture)[0] + ".txt", "w") as handle:
    handle.write(report)
