import sys

import odb

source, target, expected = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
tech = database.getTech()
misses = []

# BANK TURNED
banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_128x64"]
west_column = min(inst.getBBox().xMin() for inst in banks)
bank = [inst for inst in banks if inst.getBBox().xMin() == west_column][0]
location = bank.getLocation()
bank.setPlacementStatus("PLACED")
bank.setOrient("R0")
bank.setLocation(*location)
bank.setPlacementStatus("FIRM")
misses.append(f"{bank.getName()} is R0, column orientation is MY")

# KEEP-OUT REMOVED
token = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"][0]
box = token.getBBox()
for blockage in list(block.getBlockages()):
    area = blockage.getBBox()
    if area.xMin() < box.xMin() and area.xMax() > box.xMax() and area.yMin() < box.yMin() and area.yMax() > box.yMax():
        odb.dbBlockage_destroy(blockage)
misses.append(f"{token.getName()} has no placement blockage over its keep-out")

# MACRO OFF THE TRACKS
shifted = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"][-1]
x, y = shifted.getLocation()
shifted.setPlacementStatus("PLACED")
shifted.setLocation(x, y - 24)
shifted.setPlacementStatus("FIRM")
misses.append(f"{shifted.getName()} has ")
misses.append("pins off their tracks")

# PIN ON THE WRONG EDGE
port = block.findBTerm("rx0_desc[0]")
for bpin in list(port.getBPins()):
    odb.dbBPin_destroy(bpin)
die = block.getDieArea()
bpin = odb.dbBPin_create(port)
odb.dbBox_create(bpin, tech.findLayer("M5"), die.xMin() + 1000, die.yMax() - 300, die.xMin() + 1024, die.yMax())
bpin.setPlacementStatus("FIRM")
misses.append("port rx0_desc[0] is on M5, not M4 or M6")
misses.append("port rx0_desc[0] is not on the west edge")

# SCAN FLOP REPLACED BY A PLAIN ONE
flop = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")][0]
plain = database.findMaster(flop.getMaster().getName().replace("SDFHx", "DFFHQNx"))
name = flop.getName()
connections = [(iterm.getMTerm().getName(), iterm.getNet()) for iterm in flop.getITerms()
               if iterm.getNet() is not None and iterm.getMTerm().getName() in ("D", "CLK", "QN")]
location = flop.getLocation()
odb.dbInst_destroy(flop)
replacement = odb.dbInst_create(block, plain, name)
for pin, net in connections:
    replacement.findITerm(pin).connect(net)
replacement.setLocation(*location)
replacement.setPlacementStatus("PLACED")
misses.append("flops without scan: 1")

# SIGNALS ALLOWED ON M8
block.setMaxRoutingLayer(tech.findLayer("M8").getRoutingLevel())
misses.append("signal routing set to levels")

odb.write_db(database, target)
with open(expected, "w") as listing:
    listing.write("\n".join(misses) + "\n")
