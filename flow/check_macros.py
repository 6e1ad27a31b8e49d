import os
import sys

import odb

BASE_ODB = os.environ.get("BASE_ODB", "")
ECO_ODB = os.environ.get("ECO_ODB", "")
REPORT = os.environ.get("MACRO_REPORT", "")

lines = []


def say(text):
    lines.append(text)
    print(text, flush=True)


def finish(passed):
    say("check_macros: PASS" if passed else "check_macros: FAIL")
    if REPORT:
        os.makedirs(os.path.dirname(os.path.abspath(REPORT)), exist_ok=True)
        with open(REPORT, "w") as report:
            report.write("\n".join(lines) + "\n")
    sys.exit(0 if passed else 1)


# OpenDB aborts the process on a file that it cannot parse, so an unreadable
# database ends with a non-zero exit and no report.
def macros(path):
    if not path or not os.path.isfile(path):
        say(f"check_macros: no database at '{path}'")
        finish(False)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        say(f"check_macros: {path} holds no block")
        finish(False)
    placements = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            x, y = inst.getLocation()
            placements[inst.getName()] = (inst.getMaster().getName(), x, y, inst.getOrient(), inst.getPlacementStatus())
    return block.getDbUnitsPerMicron(), placements


def describe(placement):
    master, x, y, orient, status = placement
    return f"{master} at ({x / dbu:.3f}, {y / dbu:.3f}) {orient} {status}"


# BOTH DATABASES
say(f"check_macros: base {BASE_ODB}, revision {ECO_ODB}")
dbu, base = macros(BASE_ODB)
revision = macros(ECO_ODB)[1]
if not base:
    say("check_macros: the base has no macros, so there is nothing to compare")
    finish(False)

# MACRO BY MACRO
differences = 0
for name in sorted(base.keys() | revision.keys()):
    if name not in revision:
        say(f"check_macros: MISS {name} is missing from the revision")
    elif name not in base:
        say(f"check_macros: MISS {name} is not in the base")
    elif revision[name] != base[name]:
        say(f"check_macros: MISS {name} is {describe(revision[name])}, the base has {describe(base[name])}")
    else:
        say(f"check_macros: same {name} {describe(base[name])}")
        continue
    differences += 1
say(f"check_macros: {differences} of {len(base | revision)} macros differ")
finish(differences == 0)
