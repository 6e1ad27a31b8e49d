import os
import re
import subprocess
import sys
import time

TCL_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "eco_merge.tcl")


class Session:
    """Report, Tcl steps and separate timing sessions of an ECO script. The Tcl steps
    are those of eco_merge.tcl, and the timing sessions write their results under
    merge_LABEL in the build folder."""

    def __init__(self, name, build_dir, threads, prefix, keep_fill=False):
        self.name = name
        self.build_dir = build_dir
        self.threads = threads
        self.prefix = prefix
        self.keep_fill = keep_fill
        self.design = None
        self.lines = []
        self.children = []

    def log(self, message):
        line = f"{self.name}: {message}"
        print(line, flush=True)
        self.lines.append(line)

    def write_report(self):
        with open(os.path.join(self.build_dir, f"{self.name}_report.txt"), "w") as handle:
            handle.write("\n".join(self.lines) + "\n")

    def fail(self, message):
        for child in self.children:
            if child.poll() is None:
                child.kill()
        self.log(f"FAIL, {message}")
        self.write_report()
        sys.exit(1)

    def tcl(self, command):
        if self.design.evalTclString(f"catch {{{command}}} tcl_message") != "0":
            self.fail(self.design.evalTclString("set tcl_message"))

    def step(self, name):
        begun = time.time()
        self.tcl(f"set merge_keep_fill {int(self.keep_fill)}; set merge_step {name}; source {TCL_SCRIPT}")
        self.log(f"step {name} took {time.time() - begun:.0f} s")

    def measure(self, label, database, steps=("read", "timing", "antennas")):
        """Start a timing session on a written database. It extracts, times and counts
        antennas apart from the ECO session, whose wires extraction would rewrite."""
        script = os.path.join(self.build_dir, f"{self.prefix}_{label}.tcl")
        with open(script, "w") as handle:
            handle.write(f"read_db {database}\n")
            for name in steps:
                handle.write(f"set merge_label {label}\nset merge_step {name}\nsource {TCL_SCRIPT}\n")
        with open(os.path.join(self.build_dir, f"{self.prefix}_{label}.log"), "w") as log_file:
            child = subprocess.Popen([os.environ.get("OPENROAD", "openroad"), "-exit", "-no_init", "-threads",
                                      str(self.threads), script], stdout=log_file, stderr=subprocess.STDOUT)
        self.children.append(child)
        return child

    def measured(self, label, child):
        """The timing line, its slacks in ps and the antenna count of a timing session."""
        if child.wait() != 0:
            self.fail(f"the timing session {label} failed, see "
                      f"{os.path.join(self.build_dir, f'{self.prefix}_{label}.log')}")
        with open(os.path.join(self.build_dir, f"merge_{label}.timing")) as handle:
            line = handle.read().strip()
        with open(os.path.join(self.build_dir, f"merge_{label}.antennas")) as handle:
            antennas = int(handle.read())
        self.log(line)
        return line, [float(value) for value in re.findall(r"(-?\d+\.\d+) ps", line)], antennas

    def slacks(self, label):
        """Each net's setup and hold slack from a timing session that ran the slacks step."""
        found = {}
        with open(os.path.join(self.build_dir, f"merge_{label}_slacks.txt")) as handle:
            for row in handle:
                name, setup, hold = row.split()
                found[name] = (float(setup), float(hold))
        return found


def bound_net(block_nets, block_insts, kind, name):
    """The net that a delta's bind line names: a net by name, or the net on a register's
    data (d) or QN (qn) pin. Raise ValueError when there is none."""
    if kind == "net":
        net = block_nets.get(name)
        if net is None:
            raise ValueError(f"bind: no net {name}")
        return net
    inst = block_insts.get(name)
    if inst is None:
        raise ValueError(f"bind: no register {name}")
    net = inst.findITerm("D" if kind == "d" else "QN").getNet()
    if net is None:
        raise ValueError(f"bind: register {name} has no net on {kind}")
    return net
