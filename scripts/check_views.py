#!/usr/bin/env python3
"""Agreement of the hand-off views of one layout."""

import argparse
import re
import sys

SUPPLY_LAYER = "TopMetal1"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
DIRECTIONS = {"input": "input", "output": "output", "inout": "inout",
              "INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}


class ViewError(Exception):
    pass


def read(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as file:
            return file.read()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def netlist_ports(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read(path), flags=re.S)
    module = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise ViewError(f"{path} has no module {top}")
    ports = {}
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:wire\s+)?(?:\[(\d+):(\d+)\])?\s*([^;]*);")
    for direction, msb, lsb, names in declaration.findall(module.group(1)):
        for name in names.split(","):
            name = name.strip().lstrip("\\").strip()
            if not name:
                continue
            bits = (None, None) if msb == "" else (int(msb), int(lsb))
            for bit in expand(name, *bits):
                ports[bit] = direction
    if not ports:
        raise ViewError(f"{path}: module {top} declares no ports")
    return ports


def lef_macro(path, top):
    text = read(path)
    macro = re.search(rf"^MACRO\s+{top}\s*$(.*?)^END\s+{top}\s*$", text, re.S | re.M)
    if not macro:
        raise ViewError(f"{path} has no MACRO {top}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ViewError(f"{path}: MACRO {top} has no SIZE")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"\bUSE\s+(\w+)", pin)
        layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", pin, re.M))
        pins[name] = {
            "direction": DIRECTIONS.get(direction.group(1), direction.group(1)) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
        }
    return (float(size.group(1)), float(size.group(2))), pins


def def_die(path):
    text = read(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise ViewError(f"{path} has no UNITS or no rectangular DIEAREA")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    return (x1 - x0) / scale, (y1 - y0) / scale


def liberty_groups(text):
    """The group tree of a Liberty file: (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    token = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{|(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;|(\})")
    root = ("", "", {}, [])
    stack = [root]
    for match in token.finditer(text):
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1][2][match.group(3)] = match.group(4).strip()
        elif len(stack) > 1:
            stack.pop()
    return root


def liberty_pins(path, top):
    root = liberty_groups(read(path))
    libraries = [group for group in root[3] if group[0] == "library"]
    if not libraries:
        raise ViewError(f"{path} has no library group")
    library = libraries[0]
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == top]
    if not cells:
        raise ViewError(f"{path} has no cell {top}")
    types = {}
    for group in library[3] + cells[0][3]:
        if group[0] == "type" and "bit_from" in group[2] and "bit_to" in group[2]:
            types[group[1]] = (int(group[2]["bit_from"]), int(group[2]["bit_to"]))
    pins = {}
    for group in cells[0][3]:
        if group[0] == "pin":
            pins[group[1]] = DIRECTIONS.get(group[2].get("direction"), group[2].get("direction"))
        elif group[0] == "bus":
            kind = group[2].get("bus_type")
            if kind not in types:
                raise ViewError(f"{path}: bus {group[1]} has no known bus_type")
            direction = DIRECTIONS.get(group[2].get("direction"), group[2].get("direction"))
            for bit in expand(group[1], *types[kind]):
                pins[bit] = direction
            for pin in group[3]:
                if pin[0] == "pin" and "direction" in pin[2]:
                    bit = pin[1] if "[" in pin[1] else f"{group[1]}[{pin[1]}]"
                    pins[bit] = DIRECTIONS.get(pin[2]["direction"], pin[2]["direction"])
    if not pins:
        raise ViewError(f"{path}: cell {top} has no pins")
    return pins


def spef_ports(path):
    text = read(path)
    section = re.search(r"^\*PORTS\s*$(.*?)^\*(?!PORTS)", text, re.S | re.M)
    if not section:
        raise ViewError(f"{path} has no *PORTS section")
    names = {}
    for line in section.group(1).splitlines():
        fields = line.split()
        if len(fields) >= 2:
            names[fields[0]] = fields[0]
    mapped = dict(re.findall(r"^(\*\d+)\s+(\S+)\s*$", text.split("*PORTS", 1)[0], re.M))
    return {mapped.get(name, name) for name in names}


def compare(what, expected, found, problems):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    if missing:
        problems.append(f"{what} lacks {len(missing)} netlist ports, first {missing[:3]}")
    if extra:
        problems.append(f"{what} has {len(extra)} ports that the netlist lacks, first {extra[:3]}")
    turned = sorted(name for name in set(expected) & set(found)
                    if found[name] is not None and found[name] != expected[name])
    if turned:
        name = turned[0]
        problems.append(f"{what} turns {len(turned)} port directions, first {name} "
                        f"({found[name]} against {expected[name]})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="kasungu_ate")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--spef", action="append", default=[])
    arguments = parser.parse_args()
    if not arguments.liberty:
        print("views-check FAIL: no Liberty file given")
        return 1

    problems = []
    try:
        ports = netlist_ports(arguments.netlist, arguments.top)
        size, pins = lef_macro(arguments.lef, arguments.top)
        die = def_die(arguments.layout)

        # LEF against netlist
        signals = {name: pin["direction"] for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
        compare(arguments.lef, ports, signals, problems)
        for name, use in SUPPLIES.items():
            if name not in pins or pins[name]["use"] != use:
                problems.append(f"{arguments.lef} has no {use.lower()} pin {name}")
            elif pins[name]["layers"] != {SUPPLY_LAYER}:
                problems.append(f"{arguments.lef}: {name} lies on {sorted(pins[name]['layers'])}, not {SUPPLY_LAYER}")

        # LEF against die
        if any(abs(a - b) > 0.0005 for a, b in zip(size, die)):
            problems.append(f"{arguments.lef} is {size[0]} by {size[1]} um, the die of {arguments.layout} "
                            f"{die[0]} by {die[1]} um")

        # Liberty against netlist
        for path in arguments.liberty:
            found = liberty_pins(path, arguments.top)
            found = {name: direction for name, direction in found.items() if name not in SUPPLIES}
            compare(path, ports, found, problems)

        # SPEF against netlist
        for path in arguments.spef:
            found = spef_ports(path)
            compare(path, ports, {name: None for name in found}, problems)
    except ViewError as error:
        problems.append(str(error))

    for problem in problems:
        print(f"views-check: {problem}")
    if problems:
        print(f"views-check FAIL: {len(problems)} disagreement{'' if len(problems) == 1 else 's'}")
        return 1
    print(f"views-check PASS: {len(ports)} ports in netlist, LEF, {len(arguments.liberty)} Liberty and "
          f"{len(arguments.spef)} SPEF files; LEF {size[0]} by {size[1]} um, as the die")
    return 0


if __name__ == "__main__":
    sys.exit(main())
