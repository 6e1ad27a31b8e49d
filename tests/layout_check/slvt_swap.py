import sys

import odb

source, target, share = sys.argv[1], sys.argv[2], float(sys.argv[3])
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

# Logic cells in RVT or LVT take their SLVT twin, which has the same footprint and pins,
# until the given share of the cells is SLVT.
cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
wanted = int(share / 100.0 * len(cells)) + 1
for inst in cells:
    if slvt >= wanted:
        break
    name = inst.getMaster().getName()
    if name.endswith("_SL"):
        continue
    twin = database.findMaster(name.rsplit("_", 1)[0] + "_SL")
    if twin is not None and inst.swapMaster(twin):
        slvt += 1
if slvt < wanted:
    sys.exit(f"slvt_swap: only {slvt} of {len(cells)} cells could be made SLVT")

odb.write_db(database, target)
print(f"slvt_swap: {slvt} of {len(cells)} logic cells are SLVT in {target}")
