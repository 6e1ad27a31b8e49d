import bisect
import re
import sys

import odb

PIN_LENGTH = 0.3
LAYERS = {"west": ("M4", "M6"), "east": ("M4", "M6"), "north": ("M5", "M7")}

# Each group runs along its edge from one fraction of the core span to another, in prefix order.
# Both pipes start at their own corner, so the verdict pins of both meet near the middle, and
# both clocks sit next to the centre of the north edge.
GROUPS = [
    ("west", 0.0, 0.5, ("rx0_", "vd0_")),
    ("west", 1.0, 0.5, ("rx1_", "vd1_")),
    ("east", 0.0, 1.0, ("tx_",)),
    ("north", 0.5, 0.0, ("clk_ring", "rst_ring", "ring_")),
    ("north", 0.5, 1.0, ("clk_core", "rst_core", "rtt_", "scan_")),
]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def group_of(name):
    for index, (_, _, _, prefixes) in enumerate(GROUPS):
        for order, prefix in enumerate(prefixes):
            if name.startswith(prefix):
                return index, order
    return None


def tracks(block, layer, horizontal):
    grid = block.findTrackGrid(layer)
    if grid is None:
        sys.exit("pins: no tracks on " + layer.getName())
    return sorted(grid.getGridY() if horizontal else grid.getGridX())


def nearest(values, target, used):
    index = bisect.bisect_left(values, target)
    for offset in sorted(range(-4, 5), key=abs):
        candidate = index + offset
        if 0 <= candidate < len(values) and values[candidate] not in used:
            return values[candidate]
    sys.exit(f"pins: no free track near {target}")


def place(block):
    tech = block.getDb().getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    length = int(round(PIN_LENGTH * dbu))

    members = [[] for _ in GROUPS]
    unplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        found = group_of(bterm.getName())
        if found is None:
            unplaced.append(bterm.getName())
            continue
        members[found[0]].append((found[1], natural(bterm.getName()), bterm))
    if unplaced:
        sys.exit("pins: ports without an edge: " + " ".join(sorted(unplaced)))

    used = {}
    for (edge, start, end, _), group in zip(GROUPS, members):
        group.sort(key=lambda entry: entry[:2])
        horizontal = edge in ("west", "east")
        low, high = (core.yMin(), core.yMax()) if horizontal else (core.xMin(), core.xMax())
        first = low + start * (high - low)
        last = low + end * (high - low)
        pitch = (last - first) / max(len(group), 1)
        for index, (_, _, bterm) in enumerate(group):
            layer = tech.findLayer(LAYERS[edge][index % 2])
            layer_tracks = tracks(block, layer, horizontal)
            taken = used.setdefault(layer.getName(), set())
            centre = nearest(layer_tracks, first + (index + 0.5) * pitch, taken)
            taken.add(centre)
            half = layer.getWidth() // 2
            if edge == "west":
                box = (die.xMin(), centre - half, die.xMin() + length, centre + half)
            elif edge == "east":
                box = (die.xMax() - length, centre - half, die.xMax(), centre + half)
            else:
                box = (centre - half, die.yMax() - length, centre + half, die.yMax())
            for old in list(bterm.getBPins()):
                odb.dbBPin_destroy(old)
            bpin = odb.dbBPin_create(bterm)
            odb.dbBox_create(bpin, layer, *box)
            bpin.setPlacementStatus("FIRM")
        if group:
            print(f"pins: {edge} {len(group)} pins from {first / dbu:.2f} to {last / dbu:.2f} um, "
                  f"pitch {abs(pitch) / dbu * 1000:.0f} nm")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python -exit flow/pins.py IN.odb OUT.odb")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    place(database.getChip().getBlock())
    odb.write_db(database, sys.argv[2])
