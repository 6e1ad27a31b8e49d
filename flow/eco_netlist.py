import concurrent.futures
import glob
import gzip
import hashlib
import os
import re
import subprocess

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Ports held in functional mode, as sign-off compares the scan netlist.
HELD_PORTS = {"scan_en": 0, "scan_mode": 0}


# LIBERTY FUNCTIONS

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None
        self.next_state = None
        self.clocked_on = None
        self.clock_gate = False
        self.enable_pins = []
        self.clock_pin = None
        self.compiled = {}
        self.problem = None
        self.data_pin = None

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def tokens_of(expression):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", expression)


def to_python(expression, variables):
    """Translate a Liberty function into a Python expression over bit vectors."""
    tokens = tokens_of(expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            text = either()
            if take() != ")":
                raise ValueError(f"unbalanced function {expression!r}")
        elif token == "!":
            text = f"(MASK ^ {primary()})"
        elif token == "0":
            text = "0"
        elif token == "1":
            text = "MASK"
        else:
            text = variables(token)
        while peek() == "'":
            take()
            text = f"(MASK ^ {text})"
        return text

    def product():
        terms = [primary()]
        while peek() not in (None, ")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    text = either()
    if peek() is not None:
        raise ValueError(f"cannot read function {expression!r}")
    return text


def liberty_files(platform=PLATFORM):
    paths = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        for flavour in ("RVT", "LVT", "SLVT"):
            found = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*")))
            if not found:
                raise FileNotFoundError(f"no {group} {flavour} SS Liberty in {platform}")
            paths.append(found[-1])
    for macro in ("fakeregfile_128x64", "fakeram_256x64"):
        paths.append(os.path.join(platform, "lib", "NLDM", f"{macro}.lib"))
    return paths


def read_liberty(paths):
    cells = {}
    group_open = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        cell = None
        pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                if "{" in line:
                    opened = group_open.match(line)
                    if opened:
                        kind, name = opened.group(1), opened.group(2).strip().strip('"')
                        stack.append(kind)
                        if kind == "cell" and len(stack) == 2:
                            cell = cells.setdefault(name, Cell(name))
                        elif kind in ("pin", "bus") and len(stack) == 3:
                            pin = name
                        elif kind == "ff" and len(stack) == 3:
                            cell.state = [part.strip() for part in name.split(",")]
                        if "}" in line[opened.end():]:
                            stack.pop()
                        continue
                if "}" in line:
                    for _ in range(line.count("}")):
                        if stack:
                            closed = stack.pop()
                            if closed in ("pin", "bus") and len(stack) == 2:
                                pin = None
                    continue
                if cell is None or ":" not in line:
                    continue
                found = attribute.match(line)
                if not found:
                    continue
                key, value = found.group(1), found.group(2).strip()
                depth = len(stack)
                if depth == 2 and key == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif depth == 3 and pin is not None and stack[-1] in ("pin", "bus"):
                    if key == "direction":
                        cell.directions[pin] = value
                    elif key == "function":
                        cell.functions[pin] = value
                    elif key in ("clock_gate_enable_pin", "clock_gate_test_pin") and value == "true":
                        cell.enable_pins.append(pin)
                    elif key == "clock_gate_clock_pin" and value == "true":
                        cell.clock_pin = pin
                    elif key == "clock" and value == "true":
                        cell.clock_pin = pin
                elif depth == 3 and stack[-1] == "ff":
                    if key == "next_state":
                        cell.next_state = value
                    elif key == "clocked_on":
                        cell.clocked_on = value
    for cell in cells.values():
        compile_cell(cell)
    return cells


def compile_cell(cell):
    try:
        compile_functions(cell)
    except (ValueError, SyntaxError) as error:
        cell.problem = str(error)
        cell.compiled = {}


def compile_functions(cell):
    inputs = cell.inputs()
    cell.problem = None
    if cell.state:
        # A flop's output is written in terms of the register's value, which is the data
        # pin's value at the clock with the scan enable low. next_state gives the polarity
        # of the first state variable against that value.
        if "D" not in inputs or cell.next_state is None:
            raise ValueError(f"{cell.name}: no data pin D or no next_state")
        cell.data_pin = "D"
        held = {pin: "0" for pin in inputs if pin != "D"}
        expression = eval_text(cell.next_state, held)
        low = eval(to_python(expression, lambda name: "0"), {"MASK": 1})
        high = eval(to_python(expression, lambda name: "MASK"), {"MASK": 1})
        if (low, high) not in ((0, 1), (1, 0)):
            raise ValueError(f"{cell.name}: next_state {cell.next_state!r} does not follow D")
        inverted = low == 1
        variables = {cell.state[0]: "(MASK ^ R)" if inverted else "R",
                     cell.state[1]: "R" if inverted else "(MASK ^ R)"}
        for pin, function in cell.functions.items():
            cell.compiled[pin] = eval(f"lambda R, MASK: {to_python(function, variables.__getitem__)}")
        return
    for pin, function in cell.functions.items():
        if cell.directions.get(pin) != "output":
            continue
        for name in tokens_of(function):
            if re.match(r"[A-Za-z_]", name) and name not in inputs:
                raise ValueError(f"{cell.name}: function of {pin} reads {name}, which is no input")
        text = to_python(function, lambda name: f"V[{inputs.index(name)}]")
        cell.compiled[pin] = eval(f"lambda V, MASK: {text}")


def eval_text(expression, held):
    for name, value in held.items():
        expression = re.sub(rf"\b{name}\b", value, expression)
    return expression


# VERILOG NETLIST

class Netlist:
    def __init__(self):
        self.ports = {}      # port bit name: (direction, net)
        self.insts = {}      # instance name: (master, {pin: net})


def read_verilog(path, cells):
    """Read a flat Yosys netlist of one module into a Netlist."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    token_pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{}.,;:=]")
    tokens = token_pattern.findall(text)
    netlist = Netlist()
    ranges = {}
    directions = {}
    position = 0

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def bits_of(name):
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            parts = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                parts.extend(expression())
            position += 1
            return parts
        if "'" in token:
            position += 1
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0]]
            number = int(value[1:].replace("_", "").replace("x", "0").replace("z", "0"), base)
            return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(width)))]
        name = name_of(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            index = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
                step = -1 if index >= low else 1
                return [f"{name}[{bit}]" for bit in range(index, low + step, step)]
            position += 3
            return [f"{name}[{index}]"]
        return bits_of(name)

    while position < len(tokens):
        token = tokens[position]
        if token in ("module", "endmodule"):
            position += 1
            if token == "module":
                while tokens[position] != ";":
                    position += 1
                position += 1
            continue
        if token in ("input", "output", "wire", "inout"):
            position += 1
            declared = None
            if tokens[position] == "[":
                declared = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            names = []
            while tokens[position] != ";":
                if tokens[position] != ",":
                    names.append(name_of(tokens[position]))
                position += 1
            position += 1
            for name in names:
                if declared:
                    ranges[name] = declared
                if token != "wire":
                    directions[name] = token
            continue
        if token == "assign":
            position += 1
            left = expression()
            position += 1
            right = expression()
            position += 1
            for target, source in zip(left, right):
                netlist.insts[f"assign {target}"] = ("assign", {"A": source, "Y": target})
            continue
        master = token
        instance = name_of(tokens[position + 1])
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == ")":
                position += 1
                continue
            nets = expression()
            position += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
        position += 2
        netlist.insts[instance] = (master, pins)
    for name, direction in directions.items():
        for bit in bits_of(name):
            netlist.ports[bit] = (direction, bit)
    return netlist


def netlist_from_block(block):
    netlist = Netlist()
    for bterm in block.getBTerms():
        net = bterm.getNet()
        netlist.ports[bterm.getName().replace("\\", "")] = (bterm.getIoType().lower(), net.getName() if net else None)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_ANTENNACELL"):
            continue
        pins = {}
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is not None:
                pins[iterm.getMTerm().getName()] = net.getName()
        netlist.insts[inst.getName().replace("\\", "")] = (master.getName(), pins)
    return netlist


# SIGNATURES

# Each 64-bit word of a leaf is the AND (positive count) or OR (negative count) of that
# many random words. Uniform words alone leave a wide compare false in every pattern, so
# compare outputs would all look like constant 0 and match one another. The words marked
# "bit" depend only on the leaf's bit index and those marked "all" are the same for every
# leaf, so that compares of two buses also come out true.
WORD_BIAS = (1, 1, 1, 1, 2, 3, 4, 6, 8, 10, -2, -4, -8, "bit", "bit", "all")


def leaf_value(name, seed):
    index = re.search(r"\[(\d+)\]$", name)
    value = 0
    for word, count in enumerate(WORD_BIAS):
        if count == "all":
            key, count = "all", 1
        elif count == "bit":
            key, count = "bit " + (index.group(1) if index else name), 1
        else:
            key = name
        digest = hashlib.shake_256(f"{seed}/{word}/{key}".encode()).digest(8 * abs(count))
        parts = [int.from_bytes(digest[8 * part:8 * part + 8], "little") for part in range(abs(count))]
        bits = parts[0]
        for part in parts[1:]:
            bits = bits & part if count > 0 else bits | part
        value |= bits << (64 * word)
    return value


class Signatures:
    """Bit-parallel random simulation of one netlist. Registers, input ports and macro
    outputs are leaves, named so that two netlists of one design get the same values."""

    def __init__(self, netlist, cells, seed=1):
        self.netlist = netlist
        self.cells = cells
        self.width = 64 * len(WORD_BIAS)
        self.mask = (1 << self.width) - 1
        self.seed = seed
        self.values = {}
        self.drivers = {}
        self.loads = {}
        self.unknown = set()
        for name, (master, pins) in netlist.insts.items():
            cell = cells.get(master)
            if master == "assign":
                self.drivers[pins["Y"]] = (name, "Y")
                self.loads.setdefault(pins["A"], []).append((name, "A"))
                continue
            if cell is None:
                self.unknown.add(master)
                continue
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if cell.directions.get(base) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, (direction, net) in netlist.ports.items():
            if net is None:
                continue
            if direction == "input":
                self.drivers.setdefault(net, ("port", port))
            else:
                self.loads.setdefault(net, []).append(("port", port))

    def leaf(self, name):
        return leaf_value(name, self.seed)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [(net, False)]
        open_nets = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.values:
                continue
            missing = self.evaluate(current)
            if not missing:
                open_nets.discard(current)
                continue
            if expanded:
                raise ValueError(f"combinational loop through {current}")
            open_nets.add(current)
            stack.append((current, True))
            for item in missing:
                if item in open_nets:
                    raise ValueError(f"combinational loop through {item}")
                stack.append((item, False))
        return self.values[net]

    def evaluate(self, net):
        """Set the value of net, or return the nets it still needs."""
        if net.startswith("1'b"):
            self.values[net] = self.mask if net == "1'b1" else 0
            return None
        driver = self.drivers.get(net)
        if driver is None:
            self.values[net] = 0
            return None
        name, pin = driver
        if name == "port":
            held = HELD_PORTS.get(pin)
            self.values[net] = (self.mask if held else 0) if held is not None else self.leaf(f"port/{pin}")
            return None
        master, pins = self.netlist.insts[name]
        if master == "assign":
            source = pins["A"]
            if source not in self.values:
                return [source]
            self.values[net] = self.values[source]
            return None
        cell = self.cells[master]
        if cell.problem:
            raise ValueError(f"{name}: {cell.problem}")
        if cell.state:
            self.values[net] = cell.compiled[pin](self.leaf(f"register/{name}"), self.mask)
            return None
        if cell.clock_gate or pin not in cell.compiled:
            self.values[net] = self.leaf(f"output/{name}/{pin}")
            return None
        inputs = [pins.get(input_pin) for input_pin in cell.inputs()]
        missing = [item for item in inputs if item is not None and item not in self.values]
        if missing:
            return missing
        vector = [self.values[item] if item is not None else 0 for item in inputs]
        self.values[net] = cell.compiled[pin](vector, self.mask)
        return None

    def clock_gates(self, instance):
        """The clock gates on a register's clock path, each as its instance and the nets
        of its enables. The register loads when every gate has one of its enables high."""
        master, pins = self.netlist.insts[instance]
        cell = self.cells[master]
        gates = []
        net = pins.get(cell.clocked_on.strip("!() "))
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "port":
                break
            driver_master, driver_pins = self.netlist.insts[driver[0]]
            driver_cell = self.cells.get(driver_master)
            if driver_cell is None:
                break
            if driver_cell.clock_gate:
                gates.append((driver[0], [driver_pins[pin] for pin in driver_cell.enable_pins if pin in driver_pins]))
                net = driver_pins.get(driver_cell.clock_pin)
                continue
            inputs = [driver_pins.get(pin) for pin in driver_cell.inputs()]
            if len(inputs) != 1:
                break
            net = inputs[0]
        return gates

    def enable(self, instance):
        enable = self.mask
        for _, gate in self.clock_gates(instance):
            value = 0
            for net in gate:
                value |= self.value(net)
            enable &= value
        return enable

    def registers(self):
        return [name for name, (master, _) in self.netlist.insts.items()
                if master in self.cells and self.cells[master].state]

    def next_state(self, instance):
        master, pins = self.netlist.insts[instance]
        cell = self.cells[master]
        data = self.value(pins[cell.data_pin]) if cell.data_pin in pins else 0
        enable = self.enable(instance)
        hold = self.leaf(f"register/{instance}")
        return (data & enable) | (hold & ~enable & self.mask)

    def canonical(self, value):
        inverse = value ^ self.mask
        return (value, False) if value <= inverse else (inverse, True)


# FORMAL CHECK
# Signatures only propose matches. Each proposal is proved by ABC on a miter of the two
# cones, whose leaves are the same registers, ports and macro outputs on both sides.

def is_buffer(cell):
    outputs = [pin for pin in cell.outputs() if pin in cell.compiled]
    return (not cell.state and len(cell.inputs()) == 1 and len(outputs) == 1
            and on_set(cell, outputs[0])[1] == ["1"])


def on_set(cell, pin):
    inputs = cell.inputs()
    rows = []
    for pattern in range(1 << len(inputs)):
        vector = [(pattern >> index) & 1 for index in range(len(inputs))]
        if cell.compiled[pin](vector, 1):
            rows.append("".join(str(bit) for bit in vector))
    return inputs, rows


class Miter:
    def __init__(self):
        self.lines = []
        self.names = {}
        self.leaves = {}
        self.outputs = []
        self.rows = {}
        self.count = 0

    def fresh(self):
        self.count += 1
        return f"n{self.count}"

    def constant(self, value):
        key = ("constant", value)
        if key not in self.names:
            name = self.fresh()
            self.names[key] = name
            self.lines.append(f".names {name}\n" + ("1\n" if value else ""))
        return self.names[key]

    def leaf(self, label):
        if label not in self.leaves:
            self.leaves[label] = f"l{len(self.leaves)}"
        return self.leaves[label]

    def gate(self, inputs, rows):
        name = self.fresh()
        self.names[("gate", name)] = name
        self.lines.append(f".names {' '.join(inputs)} {name}\n" + "".join(f"{row} 1\n" for row in rows))
        return name

    def net(self, side, net):
        """The node of a net of one side, with its cone written first."""
        stack = [net]
        while stack:
            current = stack[-1]
            key = (id(side), current)
            if key in self.names:
                stack.pop()
                continue
            missing = self.emit(side, current)
            if missing:
                stack.extend(missing)
            else:
                stack.pop()
        return self.names[(id(side), net)]

    def emit(self, side, net):
        key = (id(side), net)
        if net.startswith("1'b"):
            self.names[key] = self.constant(net == "1'b1")
            return None
        driver = side.drivers.get(net)
        if driver is None:
            self.names[key] = self.constant(False)
            return None
        name, pin = driver
        if name == "port":
            held = HELD_PORTS.get(pin)
            self.names[key] = self.constant(held) if held is not None else self.leaf(f"port/{pin}")
            return None
        master, pins = side.netlist.insts[name]
        if master == "assign":
            source = pins["A"]
            if (id(side), source) not in self.names:
                return [source]
            self.names[key] = self.names[(id(side), source)]
            return None
        cell = side.cells[master]
        if cell.state:
            leaf = self.leaf(f"register/{name}")
            inverted = cell.compiled[pin](1, 1) == 0
            self.names[key] = self.gate([leaf], ["0" if inverted else "1"])
            return None
        if cell.clock_gate or pin not in cell.compiled:
            self.names[key] = self.leaf(f"output/{name}/{pin}")
            return None
        inputs = [pins.get(input_pin) for input_pin in cell.inputs()]
        missing = [item for item in inputs if item is not None and (id(side), item) not in self.names]
        if missing:
            return missing
        nodes = [self.names[(id(side), item)] if item is not None else self.constant(False) for item in inputs]
        rows_key = (master, pin)
        if rows_key not in self.rows:
            self.rows[rows_key] = on_set(cell, pin)[1]
        self.names[key] = self.gate(nodes, self.rows[rows_key])
        return None

    def enable(self, side, instance):
        enable = None
        for _, gate in side.clock_gates(instance):
            nodes = [self.net(side, net) for net in gate]
            either = self.gate(nodes, ["".join("1" if index == chosen else "-" for index in range(len(nodes)))
                                       for chosen in range(len(nodes))]) if nodes else self.constant(False)
            enable = either if enable is None else self.gate([enable, either], ["11"])
        return enable if enable is not None else self.constant(True)

    def next_state(self, side, instance):
        master, pins = side.netlist.insts[instance]
        cell = side.cells[master]
        data = self.net(side, pins[cell.data_pin]) if cell.data_pin in pins else self.constant(False)
        if not side.clock_gates(instance):
            return data
        enable = self.enable(side, instance)
        hold = self.leaf(f"register/{instance}")
        return self.gate([enable, data, hold], ["11-", "0-1"])

    def compare(self, left, right, inverted=False):
        output = f"o{len(self.outputs)}"
        self.outputs.append(output)
        self.lines.append(f".names {left} {right} {output}\n" + ("00 1\n11 1\n" if inverted else "01 1\n10 1\n"))

    def write(self, path):
        with open(path, "w") as handle:
            handle.write(".model miter\n")
            handle.write(".inputs " + " ".join(self.leaves.values()) + "\n")
            handle.write(".outputs " + " ".join(self.outputs) + "\n")
            handle.writelines(self.lines)
            handle.write(".end\n")


def run_abc(script, folder, log_name):
    script_path = os.path.join(folder, log_name.replace(".log", ".script"))
    with open(script_path, "w") as handle:
        handle.write(script.replace("; ", "\n") + "\n")
    completed = subprocess.run([os.environ.get("ABC", "yosys-abc"), "-F", script_path],
                               capture_output=True, text=True)
    with open(os.path.join(folder, log_name), "w") as log:
        log.write(completed.stdout + completed.stderr)
    if completed.returncode != 0:
        raise RuntimeError(f"ABC failed, see {os.path.join(folder, log_name)}")
    return completed.stdout


def constant_outputs(path):
    """Names of the outputs that a BLIF file written by ABC drives with constant 0."""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    found = set()
    for block in re.split(r"\n(?=\.)", text):
        lines = block.strip().split("\n")
        fields = lines[0].split()
        if fields[0] == ".names" and len(fields) == 2 and all(line.strip() in ("", "0") for line in lines[1:]):
            found.add(fields[1])
    return found


def prove(miter, folder, conflicts=20000, bdd_nodes=2000000, bdd_seconds=120):
    """Return, for each compare of the miter, True where ABC proves the two sides equal.
    SAT sweeping settles most compares. Then each open compare is solved alone, and one
    that SAT leaves undecided is collapsed into BDDs, which settles the XOR trees of the
    hash and CRC logic that SAT solving cannot."""
    if not miter.outputs:
        return []
    os.makedirs(folder, exist_ok=True)
    source = os.path.join(folder, "miter.blif")
    result = os.path.join(folder, "proved.blif")
    miter.write(source)
    for stale in glob.glob(os.path.join(folder, "*proved*.blif")):
        os.remove(stale)
    run_abc(f"read_blif {source}; strash; fraig -C 1000; &get -n; &sat -a -z -C {conflicts}; &put; write_blif {result}",
            folder, "abc.log")
    proved = constant_outputs(result)
    open_outputs = [(position, output) for position, output in enumerate(miter.outputs) if output not in proved]
    if not open_outputs:
        return [output in proved for output in miter.outputs]

    commands = [f"read_blif {result}; strash"]
    for position, output in open_outputs:
        commands.append(f"&get -n; &cone -O {position}; &sat -C {conflicts} -v")
    text = run_abc("; ".join(commands), folder, "abc_single.log")
    undecided = []
    for (position, output), block in zip(open_outputs, text.split("SAT solver statistics:")[1:]):
        if int(re.search(r"Unsat calls\s+(\d+)", block).group(1)):
            proved.add(output)
        elif int(re.search(r"Undef calls\s+(\d+)", block).group(1)):
            undecided.append((position, output))

    def collapse(item):
        position, output = item
        path = os.path.join(folder, f"bdd_proved_{position}.blif")
        script = (f"read_blif {result}; strash; &get -n; &cone -O {position}; &put; "
                  f"collapse -B {bdd_nodes}; strash; write_blif {path}")
        try:
            subprocess.run([os.environ.get("ABC", "yosys-abc"), "-c", script], capture_output=True, text=True,
                           timeout=bdd_seconds)
        except subprocess.TimeoutExpired:
            return False
        if not os.path.exists(path):
            return False
        with open(path) as handle:
            outputs = re.search(r"^\.outputs (.*)$", handle.read(), re.M).group(1).split()
        # The cone keeps its one output but not the output's name.
        return len(outputs) == 1 and outputs[0] in constant_outputs(path)

    # A cone too large for the BDD limit stops its own ABC run only, so each runs apart.
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        for (position, output), equal in zip(undecided, pool.map(collapse, undecided)):
            if equal:
                proved.add(output)
    return [output in proved for output in miter.outputs]


class Sinks:
    """The points at which two netlists of a revision are compared: every register's data
    pin and clock-gate enable, every macro input and every output port but scan."""

    def __init__(self, patched, cells, registers):
        self.items = []
        for register in sorted(registers):
            self.items.append(("data", register))
            self.items.append(("enable", register))
        for name, (master, pins) in patched.insts.items():
            cell = cells.get(master)
            if cell is not None and not cell.state and not cell.compiled and not cell.clock_gate:
                for pin in pins:
                    if cell.directions.get(pin.split("[")[0]) == "input" and pin.split("[")[0] != cell.clock_pin:
                        self.items.append(("macro", (name, pin)))
        for port, (direction, net) in patched.ports.items():
            if direction == "output" and not port.startswith("scan_out"):
                self.items.append(("port", port))

    def add_registers(self, registers):
        self.items.extend(item for register in registers for item in (("data", register), ("enable", register)))

    @staticmethod
    def net(side, sink):
        kind, item = sink
        netlist = side.netlist
        if kind == "data":
            master, pins = netlist.insts[item]
            return pins.get(side.cells[master].data_pin)
        if kind == "macro":
            return netlist.insts[item[0]][1].get(item[1])
        return netlist.ports[item][1]

    def value(self, side, sink):
        if sink[0] == "enable":
            return side.enable(sink[1])
        net = self.net(side, sink)
        return side.value(net) if net is not None else 0

    def node(self, miter, side, sink):
        if sink[0] == "enable":
            return miter.enable(side, sink[1])
        net = self.net(side, sink)
        return miter.net(side, net) if net is not None else miter.constant(False)

    def changed(self, old, new, folder):
        """Sinks whose function differs: those that random patterns tell apart, then those
        that ABC does not prove equal. Return them and the count of the first kind."""
        differing = [sink for sink in self.items if self.value(old, sink) != self.value(new, sink)]
        shown = set(differing)
        alike = [sink for sink in self.items if sink not in shown]
        miter = Miter()
        for sink in alike:
            miter.compare(self.node(miter, old, sink), self.node(miter, new, sink))
        proved = prove(miter, folder)
        return differing + [sink for sink, equal in zip(alike, proved) if not equal], len(differing)


def sink_label(sink):
    kind, item = sink
    return f"{kind} {'/'.join(item) if kind == 'macro' else item}"


def read_delta_lines(source, delta):
    """The bind, drive and take lines of a delta's source, each line with {i} expanded
    over the bits of its port in the mapped delta. Raise ValueError on a line that
    cannot be read or a port that the delta lacks."""
    delta_bits = {}
    for bit in delta.ports:
        index = re.search(r"\[(\d+)\]$", bit)
        delta_bits.setdefault(bit.split("[")[0], []).append(int(index.group(1)) if index else None)

    def expand(fields):
        port = fields[0].split("[")[0]
        if "{" not in " ".join(fields):
            return [fields]
        if port not in delta_bits:
            raise ValueError(f"delta line for {fields[0]}: no such port in the delta netlist")
        return [[re.sub(r"\{([^}]*)\}", lambda match: str(eval(match.group(1), {"i": bit})), field)
                 for field in fields] for bit in sorted(delta_bits[port])]

    bindings, drives, takes = {}, {}, {}
    with open(source) as handle:
        for line in handle:
            match = re.match(r"// (bind|drive|take) (.*)", line)
            if not match:
                continue
            shape = {"bind": ("net", "d", "qn"), "drive": ("d",), "take": ("from",)}[match.group(1)]
            if len(match.group(2).split()) < 3 or match.group(2).split()[1] not in shape:
                raise ValueError(f"{source}: cannot read the line '{line.strip()}'")
            for fields in expand(match.group(2).split()):
                if match.group(1) == "bind":
                    bindings[fields[0]] = (fields[1], fields[2])
                elif match.group(1) == "drive":
                    drives[fields[0]] = [fields[index] for index in range(2, len(fields), 2)]
                else:
                    takes[fields[0]] = (fields[3], fields[5:])
    for bit, (direction, _) in delta.ports.items():
        if direction == "input" and bit not in bindings:
            raise ValueError(f"delta input {bit} has no bind line")
        if direction == "output" and bit not in drives and bit not in takes:
            raise ValueError(f"delta output {bit} has no drive or take line")
    return bindings, drives, takes
