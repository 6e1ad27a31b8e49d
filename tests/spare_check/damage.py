import os
import re
import sys

import odb

source, folder = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
expected = []

spares = sorted((inst for inst in block.getInsts() if re.match(r"spare_\d+_", inst.getName())),
                key=lambda inst: inst.getName())
clusters = sorted({inst.getName().split("_")[1] for inst in spares})
if len(clusters) < 8:
    sys.exit(f"damage: {len(clusters)} spare clusters, at least 8 needed")


def spare(cluster, label):
    inst = block.findInst(f"spare_{cluster}_{label}")
    if inst is None:
        sys.exit(f"damage: no spare_{cluster}_{label}")
    return inst


# The connections of dont_touch cells and nets are locked, so each edit clears the
# flag and sets it again.
def reconnect(iterm, net):
    inst = iterm.getInst()
    old = iterm.getNet()
    locked = [item for item in (inst, old, net) if item is not None and item.isDoNotTouch()]
    for item in locked:
        item.setDoNotTouch(False)
    if old is not None:
        iterm.disconnect()
    iterm.connect(net)
    for item in locked:
        item.setDoNotTouch(True)


# UNUSED SPARE DRIVING A LOGIC NET
logic = next(inst for inst in block.getInsts()
             if inst.getMaster().getName().startswith("NAND2") and not inst.getName().startswith("spare_")
             and inst.findITerm("Y").getNet() is not None)
net = logic.findITerm("Y").getNet()
driver = spare(clusters[0], "nand2_a")
reconnect(driver.findITerm("Y"), net)
expected.append(f"{driver.getName()} drives {net.getName()} but is not in the used list")

# INPUT ON ANOTHER CLUSTER'S TIE
moved = spare(clusters[1], "nor2_a")
other = block.findNet(f"spare_{clusters[2]}_tie_lo")
reconnect(moved.findITerm("A"), other)
expected.append(f"{moved.getName()} input A is on {other.getName()}, not on its tie spare_{clusters[1]}_tie_lo")

# DONT_TOUCH CLEARED
loose = spare(clusters[2], "xor2_b")
loose.setDoNotTouch(False)
expected.append(f"{loose.getName()} is not dont_touch")

# CLOCK AND SCAN NETS
clock = block.findBTerm("clk_core").getNet()
clocked = spare(clusters[4], "inv_b")
reconnect(clocked.findITerm("A"), clock)
expected.append(f"{clocked.getName()} input A is on {clock.getName()}, not on its tie spare_{clusters[4]}_tie_lo")
expected.append(f"{clocked.getName()} A is on the clock net {clock.getName()}")
scan = block.findBTerm("scan_en").getNet()
scanned = spare(clusters[5], "buf")
reconnect(scanned.findITerm("Y"), scan)
expected.append(f"{scanned.getName()} drives {scan.getName()} but is not in the used list")
expected.append(f"{scanned.getName()} Y is on the scan net {scan.getName()}")

# SPARE NOT FIXED
unfixed = spare(clusters[6], "aoi21_a")
unfixed.setPlacementStatus("PLACED")
expected.append(f"{unfixed.getName()} is PLACED, not FIRM or LOCKED")

# TIE REMOVED
tie = spare(clusters[7], "tie")
tie_net = block.findNet(f"spare_{clusters[7]}_tie_lo")
tie.setDoNotTouch(False)
tie_net.setDoNotTouch(False)
odb.dbInst_destroy(tie)
tie_net.setDoNotTouch(True)
expected.append(f"cluster {clusters[7]} has no tie spare_{clusters[7]}_tie")

# USED LIST
# A register named after its skid's spare data is not a spare, and a listed spare
# whose output stays open was not used.
register = next(inst for inst in block.getInsts() if "spare" in inst.getName() and not inst.getName().startswith("spare_"))
idle = spare(clusters[3], "inv_a")
with open(os.path.join(folder, "used.txt"), "w") as listing:
    listing.write(f"{register.getName()}\n{idle.getName()}\n")
expected.append(f"{register.getName()} in the used list is not a spare")
expected.append(f"{idle.getName()} is in the used list but drives nothing")

odb.write_db(database, os.path.join(folder, "damaged.odb"))
with open(os.path.join(folder, "expected.txt"), "w") as listing:
    listing.write("\n".join(expected) + "\n")
print(f"damage: {len(expected)} faults in {os.path.join(folder, 'damaged.odb')}")
