import json
import os
import re
import sys

# The worst setup and hold path of each mode and corner, cut from sign-off's timing
# reports, with the clock lines folded to the arrival at the register. The reports are
# in ns, the summary lines in ps.

if len(sys.argv) != 6:
    sys.exit("usage: path_excerpts.py SIGNOFF_DIR REVISION RUN COMMIT TARGET")
signoff_dir, revision, run_name, commit, target = sys.argv[1:]

CHECKS = {"setup": "max", "hold": "min"}
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")
NUMBER = re.compile(r"-?\d+(\.\d+)?")
PORT_DELAYS = ("input external delay", "output external delay")


class Unparsed(Exception):
    pass


def fields(line):
    tokens = line.split()
    numbers = []
    while tokens and NUMBER.fullmatch(tokens[0]):
        numbers.append(float(tokens.pop(0)))
    edge = tokens.pop(0) if tokens and tokens[0] in ("^", "v") else None
    return numbers, edge, " ".join(tokens)


def is_pin(line):
    numbers, edge, text = fields(line)
    return edge is not None and text not in PORT_DELAYS and len(numbers) >= 2


def find(lines, text, start=0):
    for index in range(start, len(lines)):
        if fields(lines[index])[2] == text:
            return index
    return None


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        if block.startswith("Startpoint: "):
            yield block


def parse(block, path_type):
    lines = block.splitlines()
    header = {}
    for line in lines:
        match = re.match(r"(Startpoint|Endpoint|Path Group|Path Type): (.*)", line)
        if match:
            header[match.group(1)] = match.group(2).strip()
    start_text = header.get("Startpoint", "")
    startpoint = start_text.split()[0] if start_text else "?"
    for key in ("Endpoint", "Path Group", "Path Type"):
        if key not in header:
            raise Unparsed(f"path from {startpoint} has no {key} line")
    if header["Path Type"] != path_type:
        raise Unparsed(f"path from {startpoint} is of type {header['Path Type']}, not {path_type}")

    # SECTIONS
    rule = next((index for index, line in enumerate(lines) if line.startswith("-----")), None)
    slack_index = next((index for index, line in enumerate(lines) if SLACK.match(line)), None)
    if rule is None:
        raise Unparsed(f"path from {startpoint} has no table")
    if slack_index is None:
        raise Unparsed(f"path from {startpoint} ends before its slack line, the report may be cut short")
    arrival = find(lines, "data arrival time", rule)
    required = find(lines, "data required time", arrival or rule)
    if arrival is None or required is None or not rule < arrival < required < slack_index:
        raise Unparsed(f"path from {startpoint} lacks its data arrival or required time")
    slack = float(SLACK.match(lines[slack_index]).group(1))

    # LAUNCH
    launch = list(range(rule + 1, arrival))
    launch_edge = next((fields(lines[index])[0][-1] for index in launch
                        if fields(lines[index])[2].startswith("clock ") and "edge)" in lines[index]), None)
    external = find(lines, "input external delay", rule + 1)
    if external is not None and external < arrival:
        data_start = external
        pins_before = [index for index in launch if index < external and is_pin(lines[index])]
        launch_point = pins_before[-1] if pins_before else None
        budget = f"input delay {fields(lines[external])[0][-2] * 1000:.1f} ps"
        start_time = fields(lines[external])[0][-1]
    else:
        launch_point = next((index for index in launch if is_pin(lines[index])
                             and fields(lines[index])[2].split()[0].rsplit("/", 1)[0] == startpoint), None)
        if launch_point is None:
            raise Unparsed(f"path from {startpoint} has no launch pin on {startpoint}")
        data_start = launch_point
        budget = None
        start_time = fields(lines[launch_point])[0][-1]
    stages = [index for index in launch if index > data_start and is_pin(lines[index])]
    if not stages:
        raise Unparsed(f"path from {startpoint} has no data stage")
    endpoint = fields(lines[stages[-1]])[2].split()[0]
    arrival_time = fields(lines[arrival])[0][-1]

    # CAPTURE
    capture = list(range(arrival + 1, required))
    capture_edge = None
    for index in capture:
        numbers, edge, text = fields(lines[index])
        if text.startswith("clock ") and "edge)" in text:
            capture_edge = numbers[-1]
        elif text in ("max_delay", "min_delay"):
            budget = f"{text} {numbers[-2] * 1000:.1f} ps"
        elif text == "output external delay":
            budget = f"output delay {abs(numbers[-2]) * 1000:.1f} ps"
    capture_pins = [index for index in capture if is_pin(lines[index])]
    capture_point = capture_pins[-1] if capture_pins else None
    pessimism = find(lines, "clock reconvergence pessimism", arrival)

    # SUMMARY
    parts = [budget] if budget else []
    if None not in (launch_edge, capture_edge, launch_point, capture_point):
        launch_latency = (fields(lines[launch_point])[0][-1] - launch_edge) * 1000
        capture_latency = (fields(lines[capture_point])[0][-1] - capture_edge) * 1000
        launch_reference = " at the input delay's reference" if external is not None else ""
        capture_reference = " at the output delay's reference" if budget and budget.startswith("output") else ""
        clock = (f"clock skew {capture_latency - launch_latency:+.1f} ps (launch {launch_latency:.1f} ps{launch_reference}, "
                 f"capture {capture_latency:.1f} ps{capture_reference})")
        if pessimism is not None and fields(lines[pessimism])[0][-2] != 0:
            clock += f", CRPR {abs(fields(lines[pessimism])[0][-2]) * 1000:.1f} ps"
        parts.append(clock)
    largest = max(stages, key=lambda index: fields(lines[index])[0][-2])
    numbers, edge, text = fields(lines[largest])
    stage = text if len(numbers) == 5 else f"net to {text.split()[0]}"
    parts.append(f"data {(arrival_time - start_time) * 1000:.1f} ps, largest stage {stage} {numbers[-2] * 1000:.1f} ps")
    if "input port" in start_text:
        startpoint += " (input port)"
    if "output port" in header["Endpoint"]:
        endpoint += " (output port)"

    # EXCERPT
    # Clock tree lines up to the launch and capture clock pins are dropped.
    dropped = {index for index in launch if index < data_start and is_pin(lines[index]) and index != launch_point}
    dropped |= {index for index in capture_pins if index != capture_point}
    kept = [line.rstrip() for index, line in enumerate(lines[:slack_index + 1]) if index not in dropped]
    return {"slack": slack, "startpoint": startpoint, "endpoint": endpoint,
            "limits": "; ".join(parts), "excerpt": "\n".join(kept)}


# MODES AND CORNERS
# Sign-off's slack check names each timed mode and corner.
problems = []
report_json = os.path.join(signoff_dir, "report.json")
if not os.path.isfile(report_json):
    sys.exit(f"path_excerpts: {report_json} is missing")
report = json.load(open(report_json))
if report.get("name") != revision:
    sys.exit(f"path_excerpts: {signoff_dir} holds sign-off of {report.get('name')}, not {revision}")
items = report.get("checks", {}).get("slack", {}).get("items", [])
views = []
for item in items:
    words = item.get("name", "").split("/")
    if len(words) == 3 and words[0] == "setup" and tuple(words[1:]) not in views:
        views.append(tuple(words[1:]))
if not views:
    sys.exit(f"path_excerpts: {report_json} names no timed mode and corner")
timing_dir = os.path.join(signoff_dir, "timing")
if not os.path.isdir(timing_dir):
    sys.exit(f"path_excerpts: {timing_dir} is missing")
for mode in sorted(os.listdir(timing_dir)):
    for corner in sorted(os.listdir(os.path.join(timing_dir, mode))):
        if os.path.isdir(os.path.join(timing_dir, mode, corner)) and (mode, corner) not in views:
            problems.append(f"timing/{mode}/{corner} is not named in report.json")

# WORST PATHS
summary = []
excerpts = []
for mode, corner in views:
    for check, path_type in CHECKS.items():
        report_file = os.path.join(signoff_dir, "timing", mode, corner, f"{check}.rpt")
        if not os.path.isfile(report_file):
            problems.append(f"{report_file} is missing")
            continue
        try:
            found = [parse(block, path_type) for block in paths(open(report_file).read())]
        except (Unparsed, IndexError, ValueError) as error:
            problems.append(f"{report_file}: {error or 'a path line is not understood'}")
            continue
        if not found:
            problems.append(f"{report_file} holds no path")
            continue
        worst = min(found, key=lambda path: path["slack"])
        summary.append(f"{mode} {corner} {check} {worst['slack'] * 1000:+.1f} ps, {worst['startpoint']} to "
                       f"{worst['endpoint']}: {worst['limits']}")
        excerpts.append(f"==== {check}, {mode}, {corner}: slack {worst['slack'] * 1000:.1f} ps ====")
        excerpts.append(worst["excerpt"])
        excerpts.append("")
if problems:
    sys.exit("path_excerpts: " + "\npath_excerpts: ".join(problems))

# OUTPUT
out = [f"Generated by flow/path_excerpts.py from sign-off run {run_name} of {revision} at commit {commit}.",
       "Worst setup and hold path of each mode and corner that sign-off timed, one summary line each, "
       "then the paths with the clock tree stages left out.", ""]
out += summary + [""] + excerpts
with open(target + ".new", "w") as handle:
    handle.write("\n".join(out).rstrip() + "\n")
os.replace(target + ".new", target)
print("\n".join(summary))
print(f"path_excerpts: {target} written")
