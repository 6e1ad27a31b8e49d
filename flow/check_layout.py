import argparse
import fnmatch
import os
import sys

from openroad import Design, Tech, Timing

BUILD_DIR = os.environ.get("BUILD_DIR", "build/qmv")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
SDC = os.path.join(os.environ.get("SDC_DIR", "constraints"), "func.sdc")
CLOCKS = ("clk_core", "clk_ring")
MACROS = ("fakeregfile_128x64", "fakeram_256x64")
LIBRARY_GROUPS = ("AO_{}_SS_nldm_211120.lib.gz", "INVBUF_{}_SS_nldm_220122.lib.gz", "OA_{}_SS_nldm_211120.lib.gz",
                  "SIMPLE_{}_SS_nldm_211120.lib.gz", "SEQ_{}_SS_nldm_220123.lib")

# LIMITS
# The insertion delay is the estimate of piccolo-QMV plan, Clocking, and the commit
# register skew the allowance of its Commit-loop budget.
SLVT_SHARE_PCT = 25.0
INSERTION_PS = 300.0
COMMIT_SKEW_PS = 30.0

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--no-clock", action="store_true", help="the database has no clock tree yet")
parser.add_argument("--out")
options = parser.parse_args()
stage = os.path.splitext(os.path.basename(options.database))[0]
out = options.out or os.path.join(BUILD_DIR, f"check_layout_{stage}.txt")

rows = []
notes = []
misses = []


# LISTED BOUNDS
# A miss listed in signoff/pending passes only up to the bound that its row states,
# given here as OWN_BOUNDS, for example "clk_core_insertion_ps=375".
bounds = {}
for item in os.environ.get("OWN_BOUNDS", "").split():
    key, _, value = item.partition("=")
    try:
        bounds[key] = float(value)
    except ValueError:
        print(f"check_layout: FAIL, cannot read the bound '{item}'")
        sys.exit(1)
used_bounds = set()


def row(figure, value, limit=None, unit="", key=None):
    if limit is None:
        rows.append((figure, f"{value:.1f} {unit}", "-", "-"))
        return
    result = "PASS" if value <= limit else "MISS"
    if result == "MISS" and key in bounds:
        used_bounds.add(key)
        if value <= bounds[key]:
            result = f"MISS, within the listed bound {bounds[key]:.1f} {unit}"
            notes.append(f"{figure} is {value:.1f} {unit}, limit {limit:.1f} {unit}, within the listed bound")
        else:
            misses.append(f"{figure} is {value:.1f} {unit}, beyond the listed bound {bounds[key]:.1f} {unit}")
    elif result == "MISS":
        misses.append(f"{figure} is {value:.1f} {unit}, limit {limit:.1f} {unit}")
    rows.append((figure, f"{value:.1f} {unit}", f"{limit:.1f} {unit}", result))


def finish():
    for key in sorted(set(bounds) - used_bounds):
        notes.append(f"the listed bound {key} is not needed, since its figure meets the limit or is not measured")
    lines = [f"check_layout: {options.database}, stage {stage}"]
    lines += [f"check_layout: {note}" for note in notes]
    lines.append(f"{'figure':<50} {'value':>24} {'limit':>10}  result")
    lines += [f"{figure:<50} {value:>24} {limit:>10}  {result}" for figure, value, limit, result in rows]
    lines += [f"check_layout: MISS {text}" for text in misses]
    lines.append(f"check_layout: {len(misses)} misses")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    with open(out, "w") as report:
        report.write(text)
    sys.exit(1 if misses else 0)


# A failing command only returns its message to Python, so each one runs under catch.
def tcl(command):
    design.evalTclString(f"set ::check_status [catch {{{command}}} ::check_result]")
    result = design.evalTclString("set ::check_result")
    if design.evalTclString("set ::check_status") != "0":
        misses.append(f"'{command.strip().splitlines()[0]}' failed: {result}")
        finish()
    return result


# LIBRARIES AND DATABASE
libraries = [os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_" + group.format(vt))
             for vt in ("RVT", "LVT", "SLVT") for group in LIBRARY_GROUPS]
libraries += [os.path.join(PLATFORM, "lib", "NLDM", macro + ".lib") for macro in MACROS]
absent = [path for path in libraries + [options.database, SDC] if not os.path.exists(path)]
if absent:
    misses.append("missing " + ", ".join(absent))
    finish()

tech = Tech()
design = Design(tech)
tcl("suppress_message STA 1212")
for path in libraries:
    tech.readLiberty(path)
design.readDb(options.database)
block = design.getBlock()

# UTILISATION
# Cells, taps and macros over the core, as the floorplan sizes it.
core = block.getCoreArea()
core_area = core.dx() * core.dy()
insts = list(block.getInsts())
used_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts
                if not inst.getMaster().isFiller())
if core_area <= 0:
    misses.append("the database has no core area")
    finish()
row("utilisation, cells, taps and macros over the core", 100.0 * used_area / core_area, unit="%")

# SLVT SHARE
# Taps, endcaps and fillers are physical only and do not count as cells.
physical = ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_SPACER", "CORE_ANTENNACELL")
cells = [inst for inst in insts if not inst.getMaster().isBlock() and not inst.getMaster().isFiller()
         and inst.getMaster().getType() not in physical]
slvt = [inst for inst in cells if inst.getMaster().getName().endswith("_SL")]
if not cells:
    misses.append("the database has no standard cells")
    finish()
row(f"SLVT share, {len(slvt)} of {len(cells)} cells", 100.0 * len(slvt) / len(cells), SLVT_SHARE_PCT, "%")

# CLOCK TREE
# A clock port whose own net reaches a flop, clock gate or macro has no tree above them.
without_tree = {}
for clock in CLOCKS:
    port = block.findBTerm(clock)
    net = port.getNet() if port else None
    if net is None:
        misses.append(f"clock port {clock} is missing or unconnected")
        finish()
    direct = [iterm for iterm in net.getITerms() if design.isSequential(iterm.getInst().getMaster())]
    if direct:
        without_tree[clock] = len(direct)

if options.no_clock:
    built = [clock for clock in CLOCKS if clock not in without_tree]
    if built:
        misses.append(f"--no-clock given, but {' and '.join(built)} {'has' if len(built) == 1 else 'have'} "
                      "a clock tree to measure")
    notes.append("skew and insertion delay not measured (--no-clock)")
    finish()
for clock, count in without_tree.items():
    misses.append(f"{clock} has no clock tree ({count} sequential cells on the port net), "
                  "so its skew and insertion delay cannot be measured")
if misses:
    finish()

# TIMING SETUP
# The derates are removed after the SDC is read, because the loop budget counts them
# apart from skew.
tcl("set ::clock_tree_built 1")
tcl(f"read_sdc {SDC}")
tcl("unset_timing_derate")
measurement = "slow corner (SS), propagated clocks, late arrival of the active edge, derates removed"
routed = any(net.getWire() is not None for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND"))
if routed:
    spef = os.path.splitext(os.path.abspath(out))[0] + ".spef"
    tcl("define_process_corner -ext_model_index 0 X")
    tcl(f"extract_parasitics -ext_model_file {PLATFORM}/rcx_patterns.rules")
    tcl(f"write_spef {spef}")
    tcl(f"read_spef {spef}")
    notes.append(f"extracted parasitics (OpenRCX), {measurement}")
else:
    tcl(f"source {PLATFORM}/setRC.tcl")
    tcl("estimate_parasitics -placement")
    notes.append(f"placement parasitics, {measurement}")
timing = Timing(design)

# CLOCK ARRIVALS
# Each register clock pin is listed with its active edge, its OpenDB names and its
# instance's name in the timer, which the commit register patterns match.
listing = """
set lines {}
foreach edge {rise fall} {
  foreach pin [all_registers -${edge}_clock %s -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    lappend lines [join [list $edge [[$iterm getInst] getName] [[$iterm getMTerm] getName] \\
      [get_full_name [$pin instance]]] "\t"]
  }
}
join $lines "\n"
"""
registers_total = int(tcl("llength [all_registers -clock_pins]"))
commit_patterns = os.environ.get("COMMIT_REGISTERS", "").split()
if not commit_patterns:
    misses.append("COMMIT_REGISTERS is not set, so the commit registers cannot be found")

measured = 0
for clock in CLOCKS:
    arrivals = []
    commit_arrivals = []
    unclocked = []
    for line in tcl(listing % clock).splitlines():
        edge, inst_name, pin_name, timer_name = line.split("\t")
        measured += 1
        iterm = block.findInst(inst_name).findITerm(pin_name)
        value = timing.getPinArrival(iterm, Timing.Rise if edge == "rise" else Timing.Fall, Timing.Max)
        if timing.isTimeInf(value) or value <= 0.0:
            unclocked.append(timer_name)
            continue
        arrivals.append((value * 1e12, timer_name + "/" + pin_name))
        if clock == "clk_core" and any(fnmatch.fnmatchcase(timer_name, pattern) for pattern in commit_patterns):
            commit_arrivals.append(arrivals[-1])
    if unclocked:
        misses.append(f"{len(unclocked)} {clock} register clock pins have no arrival, first {unclocked[0]}")
    if not arrivals:
        misses.append(f"{clock} reaches no register clock pin")
        continue

    earliest, latest = min(arrivals), max(arrivals)
    mean = sum(value for value, _ in arrivals) / len(arrivals)
    notes.append(f"{clock} earliest at {earliest[1]}, latest at {latest[1]}")
    spread = f"{earliest[0]:.1f} / {mean:.1f} / {latest[0]:.1f} ps"
    rows.append((f"{clock} arrival min / mean / max", spread, "-", "-"))
    row(f"{clock} insertion delay, latest of {len(arrivals)} pins", latest[0], INSERTION_PS, "ps",
        f"{clock}_insertion_ps")
    row(f"{clock} skew, all register clock pins", latest[0] - earliest[0], unit="ps")
    if clock == "clk_core" and commit_patterns:
        if commit_arrivals:
            first, last = min(commit_arrivals), max(commit_arrivals)
            notes.append(f"commit registers earliest at {first[1]}, latest at {last[1]}")
            row(f"{clock} skew, {len(commit_arrivals)} commit registers", last[0] - first[0], COMMIT_SKEW_PS, "ps",
                "commit_skew_ps")
        else:
            misses.append(f"no register matches the commit register patterns {' '.join(commit_patterns)}")

if measured != registers_total:
    misses.append(f"{registers_total - measured} of {registers_total} register clock pins are on neither clock")
finish()
