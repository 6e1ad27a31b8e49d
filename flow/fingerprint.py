import hashlib
import sys

import odb
from openroad import Tech

# FINGERPRINT
# One line for a database: its cells (name, master, location, orientation), its
# connections and its wires, each as a count and a hash, so that two runs can be
# compared stage by stage without keeping their databases. With --list the cells are
# written out too, for a cell-by-cell comparison.
database, out = sys.argv[1], sys.argv[2]
listing = sys.argv[3] if len(sys.argv) > 3 else None

tech = Tech()
db = odb.dbDatabase.create()
odb.read_db(db, database)
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    print(f"fingerprint: FAIL, {database} holds no block")
    sys.exit(1)
block = chip.getBlock()


def digest(lines):
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()[:16]


cells = []
for inst in block.getInsts():
    x, y = inst.getLocation()
    cells.append(f"{inst.getName()} {inst.getMaster().getName()} {x} {y} {inst.getOrient()}")
cells.sort()

connections = []
wires = []
routed = 0
for net in block.getNets():
    pins = sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms())
    pins += sorted(f"port/{bterm.getName()}" for bterm in net.getBTerms())
    connections.append(f"{net.getName()} {' '.join(pins)}")
    wire = net.getWire()
    if wire is None:
        continue
    routed += 1
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    steps = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            steps.append(" ".join(str(value) for value in decoder.getPoint()))
        elif opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            steps.append(decoder.getLayer().getName())
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            steps.append("via")
    wires.append(f"{net.getName()} {digest(steps)}")
connections.sort()
wires.sort()

line = (f"{block.getName()} cells {len(cells)} {digest(cells)} nets {len(connections)} {digest(connections)} "
        f"wired {routed} {digest(wires)}")
with open(out, "w") as handle:
    handle.write(line + "\n")
print(f"fingerprint: {line}")
if listing:
    with open(listing, "w") as handle:
        handle.write("\n".join(cells) + "\n")
