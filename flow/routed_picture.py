import argparse
import collections
import os
import sys

import numpy
import odb

import font
import png
import wires

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("picture")
parser.add_argument("--height", type=int, default=1600, help="die height in pixels")
parser.add_argument("--layers", nargs=2, default=["M4", "M5"], metavar="LAYER", help="the two signal layers drawn")
# The grid's lower straps would hide the signal layers.
parser.add_argument("--grid-layers", nargs="+", default=["M8", "M9"], metavar="LAYER",
                    help="layers of the supply straps and rings drawn")
parser.add_argument("--clocks", nargs="+", default=["clk_core", "clk_ring"], metavar="PORT",
                    help="clock ports whose trees are marked")
args = parser.parse_args()

# COLOURS
INK = (40, 40, 40)
MACRO_FILL = (236, 236, 236)
MACRO_EDGE = (20, 20, 20)
LAYER_COLOURS = [(0, 60, 220), (245, 150, 20)]
CLOCK_COLOURS = [(220, 0, 120), (0, 140, 60)]
SUPPLY_COLOURS = {"POWER": (210, 40, 40), "GROUND": (70, 70, 70)}
CLUSTER_EDGE = (0, 0, 0)

# A lone wire covers a quarter of a pixel, so its coverage is raised to stay visible.
GAIN = 2.5
LAYER_OPACITY = 0.55
SUPPLY_OPACITY = 0.2
LEAF_OPACITY = 0.6
TRUNK_PIXELS = 2.0


def fail(message):
    sys.exit(f"routed_picture: {message}")


# DATABASE
# read_db aborts the whole process on a missing file, so the file is checked first.
if not os.path.isfile(args.database):
    fail(f"{args.database} is missing")
if os.path.getsize(args.database) == 0:
    fail(f"{args.database} is empty")
db = odb.dbDatabase.create()
if odb.read_db(db, args.database) is None:
    fail(f"cannot read {args.database}")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
for layer in args.layers + args.grid_layers:
    if tech.findLayer(layer) is None:
        fail(f"the technology has no layer {layer}")
if len(args.clocks) > len(CLOCK_COLOURS):
    fail(f"only {len(CLOCK_COLOURS)} clock trees can be told apart")

# CLOCK TREES
# Nets reached from the port through buffers, inverters and clock gates; trunk nets
# feed further tree cells.
def tree(port):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        fail(f"no clock port {port}")
    nets = {}
    pending = [bterm.getNet()]
    while pending:
        net = pending.pop()
        if net.getId() in nets:
            continue
        nets[net.getId()] = "leaf"
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            gate = master.startswith("ICG") and iterm.getMTerm().getName() == "CLK"
            if master.startswith(("BUF", "INV")) or gate:
                nets[net.getId()] = "trunk"
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
    return nets


trees = {port: tree(port) for port in args.clocks}
clock_of = {}
for port, nets in trees.items():
    for net_id, part in nets.items():
        clock_of.setdefault(net_id, (port, part))
marked = {net.getId() for net in block.getNets() if net.getSigType() == "CLOCK"}

# WIRES
signal = {layer: [] for layer in args.layers}
clock = {(port, part): [] for port in args.clocks for part in ("trunk", "leaf")}
routed_nets = 0
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    routed_nets += 1
    part = clock_of.get(net.getId())
    for shape in wires.segments(wire):
        box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
        if part:
            clock[part].append(box)
        elif shape.getTechLayer().getName() in signal:
            signal[shape.getTechLayer().getName()].append(box)
if routed_nets == 0:
    fail(f"{args.database} holds no routed wires")
for layer, boxes in signal.items():
    if not boxes:
        fail(f"{args.database} holds no signal wires on {layer}")
for port in args.clocks:
    if not clock[(port, "trunk")] and not clock[(port, "leaf")]:
        fail(f"the tree of {port} has no routed wires")

# SUPPLY
supply = {"POWER": [], "GROUND": []}
supply_names = {}
straps = collections.Counter()
rings = False
for net in block.getNets():
    kind = net.getSigType()
    if kind not in supply:
        continue
    supply_names.setdefault(kind, net.getName())
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getWireShapeType() not in ("STRIPE", "RING"):
                continue
            layer = box.getTechLayer().getName()
            if layer in args.grid_layers:
                supply[kind].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                straps[(net.getName(), layer, box.getWireShapeType())] += 1
                rings = rings or box.getWireShapeType() == "RING"
for kind, boxes in supply.items():
    if not boxes:
        fail(f"{args.database} holds no {kind.lower()} straps on {' '.join(args.grid_layers)}")

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if not macros:
    fail(f"{args.database} holds no SRAM macros")

# SPARE CLUSTERS
# Spares and their tie cells are named spare_NN_LABEL.
spare_boxes = collections.defaultdict(list)
for inst in block.getInsts():
    if inst.getName().startswith("spare_"):
        spare_boxes[inst.getName().split("_")[1]].append(inst.getBBox())
clusters = [(min(box.xMin() for box in boxes), min(box.yMin() for box in boxes),
             max(box.xMax() for box in boxes), max(box.yMax() for box in boxes)) for boxes in spare_boxes.values()]

# RASTER
# Share of each pixel covered, from SAMPLE x SAMPLE points
SAMPLE = 4
scale = args.height / die.dy()
die_width = round(die.dx() * scale)
die_height = args.height


def coverage(boxes, least=0.0):
    boxes = numpy.asarray(boxes, dtype=numpy.float64).reshape(-1, 4)
    x0 = (boxes[:, 0] - die.xMin()) * scale
    x1 = (boxes[:, 2] - die.xMin()) * scale
    y0 = (die.yMax() - boxes[:, 3]) * scale
    y1 = (die.yMax() - boxes[:, 1]) * scale
    for low, high in ((x0, x1), (y0, y1)):
        grow = numpy.maximum(0.0, least - (high - low)) / 2
        low -= grow
        high += grow
    rows = die_height * SAMPLE
    columns = die_width * SAMPLE
    left = numpy.clip(numpy.floor(x0 * SAMPLE), 0, columns).astype(numpy.int64)
    right = numpy.clip(numpy.maximum(numpy.floor(x0 * SAMPLE) + 1, numpy.round(x1 * SAMPLE)), 0, columns).astype(numpy.int64)
    top = numpy.clip(numpy.floor(y0 * SAMPLE), 0, rows).astype(numpy.int64)
    bottom = numpy.clip(numpy.maximum(numpy.floor(y0 * SAMPLE) + 1, numpy.round(y1 * SAMPLE)), 0, rows).astype(numpy.int64)
    edges = numpy.zeros((rows + 1, columns + 1), numpy.int32)
    numpy.add.at(edges, (top, left), 1)
    numpy.add.at(edges, (top, right), -1)
    numpy.add.at(edges, (bottom, left), -1)
    numpy.add.at(edges, (bottom, right), 1)
    numpy.cumsum(edges, axis=0, out=edges)
    numpy.cumsum(edges, axis=1, out=edges)
    inside = edges[:rows, :columns] > 0
    return inside.reshape(die_height, SAMPLE, die_width, SAMPLE).mean(axis=(1, 3), dtype=numpy.float32)


# PICTURE
# North up, legend east of the die
MARGIN = 10
TEXT_SCALE = 2
revision = os.path.basename(os.path.dirname(os.path.abspath(args.database)))
shapes = "straps, rings" if rings else "straps"
titles = [f"{revision} routed", f"die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um"]
labels = [f"{layer} signal wires" for layer in args.layers]
labels += [f"{port} {part}" for port in args.clocks for part in ("trunk", "leaf nets")]
labels += [f"{supply_names[kind]} {shapes} {' '.join(args.grid_layers)}" for kind in ("POWER", "GROUND")]
labels += ["SRAM macro"]
labels += ["spare cluster"] if clusters else []
sample_width = 2 * font.GLYPH_WIDTH * TEXT_SCALE
sample_height = font.CAP_HEIGHT * TEXT_SCALE
legend_x = MARGIN + die_width + 3 * MARGIN
label_x = legend_x + sample_width + font.GLYPH_WIDTH * TEXT_SCALE
legend_width = max([font.width(title, TEXT_SCALE) for title in titles]
                   + [label_x - legend_x + font.width(label, TEXT_SCALE) for label in labels])
width = legend_x + legend_width + MARGIN
height = die_height + 2 * MARGIN
canvas = numpy.full((height, width, 3), 255, numpy.float32)
die_area = canvas[MARGIN:MARGIN + die_height, MARGIN:MARGIN + die_width]


def paint(alpha, colour):
    die_area[:] += (numpy.asarray(colour, numpy.float32) - die_area) * alpha[:, :, None]


def blend(x0, y0, x1, y1, colour, alpha):
    area = canvas[y0:y1, x0:x1]
    area += (numpy.asarray(colour, numpy.float32) - area) * alpha


def fill(x0, y0, x1, y1, colour):
    canvas[max(0, y0):max(0, y1), max(0, x0):max(0, x1)] = colour


def outline(x0, y0, x1, y1, colour):
    fill(x0, y0, x1, y0 + 1, colour)
    fill(x0, y1 - 1, x1, y1, colour)
    fill(x0, y0, x0 + 1, y1, colour)
    fill(x1 - 1, y0, x1, y1, colour)


def text(x, y, string, colour):
    for box in font.boxes(x, y, string, TEXT_SCALE):
        fill(*box, colour)


# DRAWING
# The layer with the longer wires goes first, or it hides the other's short wires.
macro_boxes = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in (inst.getBBox() for inst in macros)]
paint(coverage(macro_boxes), MACRO_FILL)
mean_length = {layer: sum(max(x1 - x0, y1 - y0) for x0, y0, x1, y1 in boxes) / len(boxes) for layer, boxes in signal.items()}
for layer, colour in sorted(zip(args.layers, LAYER_COLOURS), key=lambda pair: -mean_length[pair[0]]):
    paint(numpy.minimum(1.0, GAIN * coverage(signal[layer])) * LAYER_OPACITY, colour)
for kind in ("GROUND", "POWER"):
    paint(SUPPLY_OPACITY * coverage(supply[kind]), SUPPLY_COLOURS[kind])
for x0, y0, x1, y1 in macro_boxes:
    left = MARGIN + int((x0 - die.xMin()) * scale)
    right = MARGIN + int((x1 - die.xMin()) * scale)
    top = MARGIN + int((die.yMax() - y1) * scale)
    bottom = MARGIN + int((die.yMax() - y0) * scale)
    outline(left, top, right, bottom, MACRO_EDGE)
    outline(left + 1, top + 1, right - 1, bottom - 1, MACRO_EDGE)
for port, colour in zip(args.clocks, CLOCK_COLOURS):
    paint(LEAF_OPACITY * coverage(clock[(port, "leaf")], 1.0), colour)
    paint(coverage(clock[(port, "trunk")], TRUNK_PIXELS), colour)

# A cluster is drawn as two outlines just outside its cells, so that its wires stay visible.
for x0, y0, x1, y1 in clusters:
    left = MARGIN + int((x0 - die.xMin()) * scale)
    right = MARGIN + int((x1 - die.xMin()) * scale)
    upper = MARGIN + int((die.yMax() - y1) * scale)
    lower = MARGIN + int((die.yMax() - y0) * scale)
    outline(left - 2, upper - 2, right + 2, lower + 2, CLUSTER_EDGE)
    outline(left - 3, upper - 3, right + 3, lower + 3, CLUSTER_EDGE)
outline(MARGIN - 1, MARGIN - 1, MARGIN + die_width + 1, MARGIN + die_height + 1, INK)

# LEGEND
# Samples drawn as on the die
def wire_sample(top, colour, direction):
    if direction == "HORIZONTAL":
        for y in range(top + 1, top + sample_height, 3):
            blend(legend_x, y, legend_x + sample_width, y + 1, colour, LAYER_OPACITY)
    else:
        for x in range(legend_x + 1, legend_x + sample_width, 3):
            blend(x, top, x + 1, top + sample_height, colour, LAYER_OPACITY)


def tree_sample(top, colour, alpha, thickness):
    middle = legend_x + sample_width // 2
    blend(legend_x, top + sample_height // 2, middle, top + sample_height // 2 + thickness, colour, alpha)
    blend(middle, top, middle + thickness, top + sample_height, colour, alpha)
    for y in (top, top + sample_height - thickness):
        blend(middle, y, legend_x + sample_width, y + thickness, colour, alpha)


def macro_sample(top):
    fill(legend_x, top, legend_x + sample_width, top + sample_height, MACRO_FILL)
    outline(legend_x, top, legend_x + sample_width, top + sample_height, MACRO_EDGE)
    outline(legend_x + 1, top + 1, legend_x + sample_width - 1, top + sample_height - 1, MACRO_EDGE)


def cluster_sample(top):
    outline(legend_x + 2, top + 2, legend_x + sample_width - 2, top + sample_height - 2, CLUSTER_EDGE)
    outline(legend_x + 3, top + 3, legend_x + sample_width - 3, top + sample_height - 3, CLUSTER_EDGE)


samples = [lambda top, colour=colour, layer=layer: wire_sample(top, colour, tech.findLayer(layer).getDirection())
           for layer, colour in zip(args.layers, LAYER_COLOURS)]
for colour in CLOCK_COLOURS[:len(args.clocks)]:
    samples.append(lambda top, colour=colour: tree_sample(top, colour, 1.0, round(TRUNK_PIXELS)))
    samples.append(lambda top, colour=colour: tree_sample(top, colour, LEAF_OPACITY, 1))
for kind in ("POWER", "GROUND"):
    samples.append(lambda top, colour=SUPPLY_COLOURS[kind]: blend(legend_x, top, legend_x + sample_width,
                                                                 top + sample_height, colour, SUPPLY_OPACITY))
samples.append(macro_sample)
samples.append(cluster_sample)

line_height = (font.GLYPH_HEIGHT + 6) * TEXT_SCALE
top = MARGIN
for title in titles:
    text(legend_x, top, title, INK)
    top += line_height
top += TEXT_SCALE * 2
for label, sample in zip(labels, samples):
    sample(top)
    text(label_x, top, label, INK)
    top += line_height
top += TEXT_SCALE * 8

# SCALE BAR
bar_um = 20
bar = round(bar_um * dbu * scale)
fill(legend_x, top, legend_x + bar, top + 3, INK)
fill(legend_x, top - 4, legend_x + 2, top + 7, INK)
fill(legend_x + bar - 2, top - 4, legend_x + bar, top + 7, INK)
text(legend_x, top + 12, f"{bar_um} um", INK)

png.write(args.picture, width, height, [row.tobytes() for row in canvas.round().astype(numpy.uint8)])

# REPORT
# Log and a report beside the picture
lines = [f"routed_picture: {routed_nets} routed nets, {len(macros)} SRAM macros, {len(clusters)} spare clusters"]
for layer in args.layers:
    length = sum(max(x1 - x0, y1 - y0) for x0, y0, x1, y1 in signal[layer]) / dbu
    lines.append(f"routed_picture: {layer} signal, {len(signal[layer])} wire segments, {length:.0f} um")
for port in args.clocks:
    trunk = sum(1 for part in trees[port].values() if part == "trunk")
    lines.append(f"routed_picture: {port} tree, {trunk} trunk nets with {len(clock[(port, 'trunk')])} wire segments, "
                 f"{len(trees[port]) - trunk} leaf nets with {len(clock[(port, 'leaf')])}")
traced = set(clock_of)
lines.append(f"routed_picture: {len(marked)} nets of signal type CLOCK, {len(marked - traced)} of them outside the traced trees, "
             f"{len(traced - marked)} traced nets not of that type")
for (net, layer, kind), number in sorted(straps.items()):
    lines.append(f"routed_picture: {net} {kind.lower()} on {layer}, {number} boxes")
lines.append(f"routed_picture: {width} x {height} pixels written to {args.picture}")
report = "\n".join(lines) + "\n"
print(report, end="")
with open(os.path.splitext(args.picture)[0] + ".txt", "w") as handle:
    handle.write(report)
