"""Compare the chip-facing part of two hand-off abstracts: the macro's class, origin,
size and every pin (direction, use and each shape), supply pins included. Obstructions
are left out, since they follow the routing inside.

    python3 flow/lef_compare.py BASE.lef OTHER.lef

Prints one line for each difference, then 'lef_compare: PASS' or 'lef_compare: FAIL'.
"""

import re
import sys


def read_macro(path):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, flags=re.MULTILINE | re.DOTALL)
    if not macro:
        raise ValueError(f"{path} has no MACRO section")
    body = macro.group(2)
    header = {}
    for key in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY"):
        found = re.search(rf"^\s*{key}\s+(.*?)\s*;", body, flags=re.MULTILINE)
        header[key] = " ".join(found.group(1).split()) if found else None
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, flags=re.MULTILINE | re.DOTALL):
        lines = [" ".join(line.split()) for line in pin.group(2).splitlines() if line.strip()]
        pins[pin.group(1)] = lines
    if not pins:
        raise ValueError(f"{path} has no PIN in macro {macro.group(1)}")
    return macro.group(1), header, pins


def main():
    if len(sys.argv) != 3:
        print("usage: python3 flow/lef_compare.py BASE.lef OTHER.lef")
        return 2
    try:
        base_name, base_header, base_pins = read_macro(sys.argv[1])
        other_name, other_header, other_pins = read_macro(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"lef_compare: FAIL, {error}")
        return 1
    differences = []
    if base_name != other_name:
        differences.append(f"macro {other_name}, not {base_name}")
    for key, value in base_header.items():
        if other_header[key] != value:
            differences.append(f"{key} {other_header[key]}, not {value}")
    for name in sorted(set(base_pins) - set(other_pins)):
        differences.append(f"pin {name} is missing")
    for name in sorted(set(other_pins) - set(base_pins)):
        differences.append(f"pin {name} is new")
    for name in sorted(set(base_pins) & set(other_pins)):
        if base_pins[name] != other_pins[name]:
            differences.append(f"pin {name} differs")
    for line in differences:
        print(f"lef_compare: {line}")
    shapes = sum(sum(line.startswith("RECT") for line in lines) for lines in base_pins.values())
    if differences:
        print(f"lef_compare: FAIL, {len(differences)} differences from {sys.argv[1]}")
        return 1
    print(f"lef_compare: PASS, macro {base_name}, size {base_header['SIZE']}, {len(base_pins)} pins with "
          f"{shapes} shapes as in {sys.argv[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
