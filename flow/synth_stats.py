import collections
import re
import sys

MACROS = ("fakeregfile_128x64", "fakeram_256x64")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SLVT_LIMIT = 0.25

netlist, area_report, banks = sys.argv[1], sys.argv[2], sys.argv[3]

# INSTANCES
cells = collections.Counter()
instance = re.compile(r"^\s+(\w+_ASAP7_75t_(?:L|R|SL)|" + "|".join(MACROS) + r")\s+\S+\s*\($")
with open(netlist) as handle:
    for line in handle:
        match = instance.match(line)
        if match:
            cells[match.group(1)] += 1

macros = {name: cells.pop(name, 0) for name in MACROS}


def count(prefixes):
    return sum(number for name, number in cells.items() if name.startswith(prefixes))


total = sum(cells.values())
buffers = count(("BUF", "HB"))
ties = count("TIE")
flops = count(("DFF", "SDF"))
gates = count("ICG")
inverters = count(("INV", "CKINV"))

by_vt = collections.Counter()
for name, number in cells.items():
    by_vt[VT_NAMES[name.rsplit("_", 1)[1]]] += number

area = None
with open(area_report) as handle:
    for line in handle:
        match = re.search(r"Chip area for module .*: ([\d.]+)", line)
        if match:
            area = float(match.group(1))

# REPORT
print(f"BANKS {banks}")
print(f"standard cells       {total:7d}")
print(f"logic cells          {total - buffers - ties:7d}   (without buffers and ties)")
print(f"  flops              {flops:7d}")
print(f"  clock gates        {gates:7d}")
print(f"  inverters          {inverters:7d}")
print(f"buffers              {buffers:7d}")
print(f"ties                 {ties:7d}")
for name, number in macros.items():
    print(f"{name:20s} {number:7d}")
for vt in ("LVT", "RVT", "SLVT"):
    share = by_vt[vt] / total if total else 0.0
    print(f"{vt:20s} {by_vt[vt]:7d}   {100 * share:5.1f} %")
if area is not None:
    print(f"cell area            {area:9.1f} um2 (macros aside)")

# LIMITS
slvt_share = by_vt["SLVT"] / total if total else 0.0
if not total:
    sys.exit("no standard cells found in " + netlist)
if slvt_share > SLVT_LIMIT:
    sys.exit(f"SLVT is {100 * slvt_share:.1f} % of the cells, above the limit of {100 * SLVT_LIMIT:.0f} %")
