import glob
import itertools
import os
import re
import sys

import odb

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
SEQUENTIAL_LIBERTY = sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_SEQ_*VT_SS_nldm_*.lib")))
SCAN_ENABLE_PORT = "scan_en"


# LIBERTY READING

def read_liberty(path):
    cells = {}
    stack = []
    cell = None
    pin = None
    group_open = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    with open(path) as liberty:
        for line in liberty:
            opened = group_open.match(line)
            if opened:
                kind, name = opened.group(1), opened.group(2).strip()
                stack.append(kind)
                if kind == "cell":
                    cell = {"name": name, "pins": {}, "ff": None, "icg": False, "test_pin": None}
                    cells[name] = cell
                elif kind == "pin" and len(stack) == 3:
                    pin = {"direction": None, "function": None}
                    cell["pins"][name] = pin
                elif kind in ("ff", "latch") and len(stack) == 3:
                    cell["ff"] = {"kind": kind, "state": name.split(",")[0].strip()}
                if "}" in line[opened.end():]:
                    stack.pop()
                continue
            for _ in range(line.count("}")):
                if stack:
                    closed = stack.pop()
                    if closed == "pin":
                        pin = None
            found = attribute.match(line)
            if not found or cell is None:
                continue
            key, value = found.group(1), found.group(2).strip()
            depth = len(stack)
            if depth == 2 and key == "clock_gating_integrated_cell":
                cell["icg"] = True
            elif depth == 3 and pin is not None and key in ("direction", "function"):
                pin[key] = value
            elif depth == 3 and pin is not None and key == "clock_gate_test_pin" and value == "true":
                cell["test_pin"] = [pin_name for pin_name, entry in cell["pins"].items() if entry is pin][0]
            elif depth == 3 and cell["ff"] is not None and stack[-1] in ("ff", "latch"):
                cell["ff"][key] = value
    return cells


def evaluate(expression, values):
    python = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return bool(eval(python, {}, dict(values)))


def inputs_of(cell):
    return sorted(name for name, pin in cell["pins"].items() if pin["direction"] == "input")


# SCAN TWIN PAIRING

def scan_twin_pins(flop, candidate):
    """Return (scan_enable, scan_in) when candidate behaves as flop with a scan mux, else None."""
    if candidate["ff"] is None or candidate["ff"]["kind"] != "ff":
        return None
    if candidate["ff"].get("clocked_on") != flop["ff"].get("clocked_on"):
        return None
    if any(key in cell["ff"] for cell in (flop, candidate) for key in ("clear", "preset")):
        return None
    if not set(inputs_of(flop)) <= set(inputs_of(candidate)):
        return None
    outputs = {name: pin["function"] for name, pin in flop["pins"].items() if pin["direction"] == "output"}
    twin_outputs = {name: pin["function"] for name, pin in candidate["pins"].items() if pin["direction"] == "output"}
    if outputs != twin_outputs or flop["ff"]["state"] != candidate["ff"]["state"]:
        return None
    clock = flop["ff"]["clocked_on"].strip("!")
    flop_inputs = [name for name in inputs_of(flop) if name != clock]
    extra = [name for name in inputs_of(candidate) if name not in inputs_of(flop)]
    if len(extra) != 2:
        return None
    for scan_enable, scan_in in itertools.permutations(extra):
        variables = flop_inputs + [scan_in]
        matches = True
        for bits in itertools.product((False, True), repeat=len(variables)):
            values = dict(zip(variables, bits))
            functional = evaluate(flop["ff"]["next_state"], values)
            shifted = evaluate(flop["ff"]["next_state"], {**values, flop_inputs[0]: values[scan_in]})
            if evaluate(candidate["ff"]["next_state"], {**values, scan_enable: False}) != functional:
                matches = False
            if evaluate(candidate["ff"]["next_state"], {**values, scan_enable: True}) != shifted:
                matches = False
        if matches:
            return scan_enable, scan_in
    return None


def drive(name):
    found = re.search(r"x(\d+)", name.split("_")[0])
    return int(found.group(1)) if found else 0


def pair_library(cells):
    twins = {}
    scan_cells = set()
    for flop in cells.values():
        if flop["ff"] is None or flop["ff"]["kind"] != "ff":
            continue
        candidates = []
        for candidate in cells.values():
            if candidate is flop:
                continue
            pins = scan_twin_pins(flop, candidate)
            if pins:
                candidates.append((abs(drive(candidate["name"]) - drive(flop["name"])), candidate["name"], pins))
                scan_cells.add(candidate["name"])
        if candidates:
            twins[flop["name"]] = min(candidates)[1:]
    return twins, scan_cells


def load_pairing():
    if not SEQUENTIAL_LIBERTY:
        sys.exit("scan_swap: no sequential Liberty found under " + PLATFORM)
    twins = {}
    scan_cells = set()
    icgs = {}
    flops = set()
    for path in SEQUENTIAL_LIBERTY:
        cells = read_liberty(path)
        library_twins, library_scan = pair_library(cells)
        twins.update(library_twins)
        scan_cells |= library_scan
        flops |= {name for name, cell in cells.items() if cell["ff"] and cell["ff"]["kind"] == "ff"}
        icgs.update({name: cell["test_pin"] for name, cell in cells.items() if cell["icg"]})
    return twins, scan_cells, flops, icgs


# NETLIST EDIT

def scan_enable_net(block):
    port = block.findBTerm(SCAN_ENABLE_PORT)
    if port is None:
        sys.exit("scan_swap: the netlist has no port " + SCAN_ENABLE_PORT)
    net = port.getNet()
    if net is None:
        net = odb.dbNet_create(block, SCAN_ENABLE_PORT)
        port.connect(net)
    return net


def drop_unloaded_tie(net):
    if net is None or net.getBTerms():
        return
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if loads:
        return
    for driver in drivers:
        odb.dbInst_destroy(driver.getInst())
    odb.dbNet_destroy(net)


def swap(block):
    db = block.getDb()
    twins, scan_cells, flops, icgs = load_pairing()
    enable = scan_enable_net(block)
    swapped = 0
    kept = 0
    gates = 0
    missing = {}
    for inst in list(block.getInsts()):
        master = inst.getMaster().getName()

        if master in icgs:
            test_pin = inst.findITerm(icgs[master])
            old_net = test_pin.getNet()
            if old_net is not None and old_net.getId() == enable.getId():
                gates += 1
                continue
            test_pin.disconnect()
            test_pin.connect(enable)
            drop_unloaded_tie(old_net)
            gates += 1
            continue

        if master in scan_cells:
            kept += 1
            continue
        if master not in flops:
            continue
        if master not in twins:
            missing[master] = missing.get(master, 0) + 1
            continue

        twin_name, (scan_enable, scan_in) = twins[master]
        twin = db.findMaster(twin_name)
        if twin is None:
            sys.exit("scan_swap: " + twin_name + " is in the Liberty but not in the LEF")
        name = inst.getName()
        status = inst.getPlacementStatus()
        location = inst.getLocation()
        orient = inst.getOrient()
        connections = [(iterm.getMTerm().getName(), iterm.getNet()) for iterm in inst.getITerms()
                       if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND")]
        output = [iterm.getMTerm().getName() for iterm in inst.getITerms() if iterm.isOutputSignal()][0]
        odb.dbInst_destroy(inst)

        replacement = odb.dbInst_create(block, twin, name)
        for pin, net in connections:
            replacement.findITerm(pin).connect(net)
        output_net = replacement.findITerm(output).getNet()
        if output_net is None:
            output_net = odb.dbNet_create(block, name + "_" + output)
            replacement.findITerm(output).connect(output_net)
        replacement.findITerm(scan_enable).connect(enable)

        # The scan input holds the flop's own output until chains are stitched after placement.
        replacement.findITerm(scan_in).connect(output_net)
        if status not in ("NONE", "UNPLACED"):
            replacement.setOrient(orient)
            replacement.setLocation(*location)
            replacement.setPlacementStatus(status)
        swapped += 1

    print(f"scan_swap: {swapped} flops swapped, {kept} already scan, {gates} clock gates on {SCAN_ENABLE_PORT}")
    if missing:
        listing = ", ".join(f"{name} ({count})" for name, count in sorted(missing.items()))
        sys.exit("scan_swap: flops without a scan twin: " + listing)
    return swapped


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python -exit flow/scan_swap.py IN.odb OUT.odb")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    swap(database.getChip().getBlock())
    odb.write_db(database, sys.argv[2])
