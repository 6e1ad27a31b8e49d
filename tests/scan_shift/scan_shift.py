import argparse
import random
import re
import sys

# Every chain compares at least this many bits beyond its own length, which also
# bounds the chance of a false match at another delay to 2^-256.
MARGIN = 256

HEADER = re.compile(r"^chain (\d+) clock (\w+) length (\d+) (inverting|non-inverting) "
                    r"scan_in\[(\d+)\] to scan_out\[(\d+)\]$")
ENTRY = re.compile(r"^(\d+) (\d+) (\S+)$")
SCAN_IN = re.compile(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;")


# A check that cannot run exits with 2, so it is never taken for a chain miss.
def fail(message):
    print("scan_shift: " + message, file=sys.stderr)
    sys.exit(2)


# CHAIN LISTING

def read_chains(path):
    chains = {}
    try:
        listing = open(path)
    except OSError as error:
        fail(f"cannot read the chain listing: {error}")
    with listing:
        for number, line in enumerate(listing, 1):
            line = line.rstrip("\n")
            header = HEADER.match(line)
            entry = ENTRY.match(line)
            if header:
                chain = int(header.group(1))
                if int(header.group(5)) != chain or int(header.group(6)) != chain:
                    fail(f"{path}:{number}: chain {chain} does not run from its own scan_in to its own scan_out")
                if chain in chains:
                    fail(f"{path}:{number}: chain {chain} is listed twice")
                chains[chain] = {"clock": header.group(2), "length": int(header.group(3)),
                                 "inverting": header.group(4) == "inverting", "flops": []}
            elif entry:
                chain, position = int(entry.group(1)), int(entry.group(2))
                if chain not in chains or position != len(chains[chain]["flops"]):
                    fail(f"{path}:{number}: flop out of order: {line}")
                chains[chain]["flops"].append(entry.group(3))
            else:
                fail(f"{path}:{number}: unparsed line: {line}")
    if not chains:
        fail(f"{path} lists no chain")
    for chain, record in sorted(chains.items()):
        if len(record["flops"]) != record["length"]:
            fail(f"chain {chain} is listed with length {record['length']} but {len(record['flops'])} flops")
    return chains


def scan_width(netlist):
    try:
        with open(netlist) as text:
            for line in text:
                found = SCAN_IN.match(line)
                if found:
                    return int(found.group(1)) + 1
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    fail(f"{netlist} has no scan_in port")


def read_inputs(arguments):
    chains = read_chains(arguments.chains)
    width = scan_width(arguments.netlist)
    if sorted(chains) != list(range(width)):
        fail(f"the netlist has {width} scan inputs, the listing has chains {sorted(chains)}")
    return chains, width


# STIMULUS
# One block of cycles per clock, in which only that clock pulses. Every scan input
# gets its own random bits in every cycle, so a chain that is fed by another
# chain's input, or that moves on another clock, shows up.

def write_stimulus(arguments):
    chains, width = read_inputs(arguments)
    generator = random.Random(arguments.seed)
    clocks = sorted({record["clock"] for record in chains.values()})
    longest = max(record["length"] for record in chains.values())
    with open(arguments.stimulus, "w") as stimulus:
        for clock in clocks:
            for _ in range(longest + MARGIN):
                bits = "".join(str(generator.getrandbits(1)) for _ in range(width))
                stimulus.write(f"{clock} {bits}\n")
    print(f"scan_shift: {width} chains, stimulus for {', '.join(clocks)}, seed {arguments.seed}")


# RESPONSE CHECK

def read_cycles(path, width, with_clock):
    cycles = []
    closing = None
    try:
        text = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if not with_clock and len(fields) == 2 and fields[0] == "cycles" and fields[1].isdigit():
                closing = int(fields[1])
                continue
            if closing is not None:
                fail(f"{path}:{number}: line after the closing count")
            bits = fields[-1] if fields else ""
            if len(fields) != (2 if with_clock else 1) or len(bits) != width or set(bits) - set("01xzXZ"):
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
            cycles.append((fields[0] if with_clock else None, bits.lower()))
    if not with_clock and closing != len(cycles):
        fail(f"{path} is cut short: {len(cycles)} cycles written, closing count {closing}")
    return cycles


def as_words(bits):
    value = 0
    known = 0
    for position, bit in enumerate(bits):
        if bit in "01":
            known |= 1 << position
            value |= int(bit) << position
    return value, known


# The first delay and polarity at which the output repeats the input up to the end
# of the block, with at least MARGIN bits compared.
def find_delay(pattern, output, known, count):
    for delay in range(count - MARGIN + 1):
        window = ((1 << count) - 1) & ~((1 << delay) - 1)
        if known & window != window:
            continue
        shifted = pattern << delay
        for inverted in (False, True):
            expected = shifted ^ (window if inverted else 0)
            if (expected ^ output) & window == 0:
                return delay, inverted
    return None


def polarity(inverted):
    return "inverting" if inverted else "non-inverting"


def check(arguments):
    chains, width = read_inputs(arguments)
    stimulus = read_cycles(arguments.stimulus, width, True)
    response = read_cycles(arguments.response, width, False)
    if len(stimulus) != len(response):
        fail(f"{len(stimulus)} stimulus cycles but {len(response)} responses")

    blocks = {}
    for cycle, (clock, _) in enumerate(stimulus):
        blocks.setdefault(clock, []).append(cycle)

    results = {}
    for chain, record in sorted(chains.items()):
        column = width - 1 - chain
        problems = []

        # Other clocks: the chain holds still.
        for clock, cycles in sorted(blocks.items()):
            if clock == record["clock"]:
                continue
            seen = {response[cycle][1][column] for cycle in cycles}
            if len(seen) > 1:
                problems.append(f"scan_out[{chain}] moves while only {clock} pulses")

        # Own clock: the input comes back after the listed length.
        cycles = blocks.get(record["clock"])
        observed = None
        if cycles is None:
            problems.append(f"no cycles on {record['clock']}")
        else:
            count = len(cycles)
            output, known = as_words(response[cycle][1][column] for cycle in cycles)
            patterns = {source: as_words(stimulus[cycle][1][width - 1 - source] for cycle in cycles)[0]
                        for source in range(width)}
            observed = find_delay(patterns[chain], output, known, count)
            if observed is None:
                unknown = [index for index in range(record["length"], count) if not known >> index & 1]
                others = [(source, find_delay(patterns[source], output, known, count))
                          for source in range(width) if source != chain]
                others = [(source, found) for source, found in others if found is not None]
                if others:
                    source, (delay, inverted) = others[0]
                    problems.append(f"scan_out[{chain}] returns scan_in[{source}] after {delay} cycles, "
                                    f"{polarity(inverted)}")
                elif unknown:
                    problems.append(f"scan_out[{chain}] is X in cycle {unknown[0]} and later, "
                                    f"{len(unknown)} of {count - record['length']} cycles after the listed length")
                else:
                    problems.append(f"scan_out[{chain}] does not return scan_in[{chain}] at any delay")
            elif observed != (record["length"], record["inverting"]):
                problems.append(f"observed length {observed[0]}, {polarity(observed[1])}")
        results[chain] = (record, observed, problems)

    # REPORT
    lines = [f"{'chain':<7}{'clock':<10}{'listed':<22}{'observed':<22}result"]
    for chain, (record, observed, problems) in sorted(results.items()):
        listed = f"{record['length']} {polarity(record['inverting'])}"
        shown = f"{observed[0]} {polarity(observed[1])}" if observed else "-"
        lines.append(f"{chain:<7}{record['clock']:<10}{listed:<22}{shown:<22}{'FAIL' if problems else 'PASS'}")
    for chain, (record, observed, problems) in sorted(results.items()):
        for problem in problems:
            lines.append(f"chain {chain} {record['clock']} length {record['length']} "
                         f"{polarity(record['inverting'])} FAIL: {problem}")
    passed = sum(1 for _, _, problems in results.values() if not problems)
    lines.append(f"scan_shift: {passed} passed, {len(results) - passed} failed")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed == len(results) else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    stimulus = commands.add_parser("stimulus")
    stimulus.add_argument("--seed", type=int, default=1)
    checking = commands.add_parser("check")
    for command in (stimulus, checking):
        command.add_argument("chains")
        command.add_argument("netlist")
        command.add_argument("stimulus")
    checking.add_argument("response")
    checking.add_argument("report")
    arguments = parser.parse_args()
    if arguments.command == "stimulus":
        write_stimulus(arguments)
        return 0
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
