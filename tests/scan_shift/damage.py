import re
import sys

from scan_shift import MARGIN, polarity, read_chains

source, listing, target, expected = sys.argv[1:5]
chains = read_chains(listing)
clocks = {record["clock"] for record in chains.values()}
if len(chains) < 5 or len(clocks) < 2 or chains[0]["clock"] != chains[1]["clock"]:
    sys.exit("damage: needs five chains on two clocks, with chains 0 and 1 on one clock")
with open(source) as netlist:
    lines = netlist.read().split("\n")

instance_start = {}
for number, line in enumerate(lines):
    found = re.match(r"^\s*\w+\s+(\\\S+ |\w+)\s*\(", line)
    if found:
        instance_start[found.group(1)] = number


# The listing spells names as OpenDB does, with escaped brackets, and the netlist
# as escaped Verilog identifiers.
def pin_line(name, pin):
    plain = name.replace("\\", "")
    start = instance_start.get(plain if re.fullmatch(r"[A-Za-z_]\w*", plain) else "\\" + plain + " ")
    if start is None:
        sys.exit(f"damage: {name} is not in {source}")
    for number in range(start, len(lines)):
        if re.search(rf"\.{pin}\([^()]*\)", lines[number]):
            return number
        if lines[number].rstrip().endswith(");"):
            break
    sys.exit(f"damage: {name} has no {pin} connection")


def pin_net(number, pin):
    return re.search(rf"\.{pin}\(([^()]*)\)", lines[number]).group(1)


def connect(number, pin, net):
    lines[number] = re.sub(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({net})", lines[number])


def report_line(chain, problem):
    record = chains[chain]
    return f"chain {chain} {record['clock']} length {record['length']} {polarity(record['inverting'])} FAIL: {problem}"


def unknown_line(chain):
    after = max(record["length"] for record in chains.values()) + MARGIN - chains[chain]["length"]
    return report_line(chain, f"scan_out[{chain}] is X in cycle {chains[chain]['length']} and later, "
                              f"{after} of {after} cycles after the listed length")


misses = []

# SCAN INPUTS SWAPPED
first = [pin_line(chains[chain]["flops"][0], "SI") for chain in (0, 1)]
nets = [pin_net(number, "SI") for number in first]
connect(first[0], "SI", nets[1])
connect(first[1], "SI", nets[0])
for chain, other in ((0, 1), (1, 0)):
    misses.append(report_line(chain, f"scan_out[{chain}] returns scan_in[{other}] after {chains[chain]['length']} "
                                     f"cycles, {polarity(chains[chain]['inverting'])}"))

# ONE FLOP BYPASSED
# The middle flop of chain 2 takes its predecessor's input, so the chain is one flop
# shorter and its inversion flips.
flops = chains[2]["flops"]
middle = len(flops) // 2
connect(pin_line(flops[middle], "SI"), "SI", pin_net(pin_line(flops[middle - 1], "SI"), "SI"))
misses.append(report_line(2, f"observed length {chains[2]['length'] - 1}, {polarity(not chains[2]['inverting'])}"))

# LAST FLOP ON THE OTHER CLOCK
# The last flop of chain 3 never loads in its own clock's block and moves scan_out in
# the other clock's block.
other_clock = sorted(clocks - {chains[3]["clock"]})[0]
connect(pin_line(chains[3]["flops"][-1], "CLK"), "CLK", other_clock)
misses.append(report_line(3, f"scan_out[3] moves while only {other_clock} pulses"))
misses.append(unknown_line(3))

# ONE LINK OPEN
last_chain = len(chains) - 1
flops = chains[last_chain]["flops"]
connect(pin_line(flops[len(flops) // 2], "SI"), "SI", "")
misses.append(unknown_line(last_chain))

damaged_chains = {0, 1, 2, 3, last_chain}
misses.append(f"scan_shift: {len(chains) - len(damaged_chains)} passed, {len(damaged_chains)} failed")

with open(target, "w") as damaged:
    damaged.write("\n".join(lines))
with open(expected, "w") as reasons:
    reasons.write("\n".join(misses) + "\n")
print(f"damage: scan inputs of chains 0 and 1 swapped, one flop of chain 2 bypassed, "
      f"last flop of chain 3 on {other_clock}, one link of chain {last_chain} open")
