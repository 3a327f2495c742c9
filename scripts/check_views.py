#!/usr/bin/env python3
"""Agreement of the hand-off views of one layout."""

import argparse
import re
import sys

SUPPLY_LAYER = "TopMetal1"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
DIRECTIONS = {"input": "input", "output": "output", "inout": "inout",
              "INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}

# Test controls as each mode holds them; shift leaves both free, so that a change of either is timed
MODE_CASES = {
    "func": {"scan_en": "0", "scan_mode": "0"},
    "func_175": {"scan_en": "0", "scan_mode": "0"},
    "shift": {"scan_en": None, "scan_mode": None},
}

# Ports that a mode may leave without clock, delay or case analysis, each with its reason; none so far
UNCONSTRAINED = {}

# SDC commands that constrain ports, and those that may name ports but leave them unconstrained
SDC_PORT_COMMANDS = {"create_clock", "set_input_delay", "set_output_delay", "set_case_analysis"}
SDC_OTHER = {
    "current_design", "set_units", "set_clock_uncertainty", "set_propagated_clock", "set_clock_latency",
    "set_clock_transition", "set_clock_groups", "set_clock_sense", "set_max_delay", "set_min_delay",
    "set_false_path", "set_multicycle_path", "set_disable_timing", "set_timing_derate", "set_max_fanout",
    "set_max_transition", "set_max_capacitance", "set_driving_cell", "set_input_transition", "set_load",
    "set_ideal_network", "set_operating_conditions", "group_path", "set_data_check",
}
SDC_VALUED_OPTIONS = {"-name", "-period", "-waveform", "-clock", "-reference_pin", "-source", "-lib_cell", "-pin",
                      "-from", "-to", "-through", "-comment", "-input_transition_rise", "-input_transition_fall",
                      "-pin_load"}
SDC_QUERIES = {"get_ports", "get_clocks", "get_pins", "get_cells", "get_nets", "get_lib_cells", "list",
               "all_inputs", "all_outputs", "all_clocks", "all_registers", "current_design"}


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
        shapes = []
        for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin, re.S | re.M):
            layer = None
            for line in port.splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and len(words) == 5:
                    shapes.append((layer, *(float(value) for value in words[1:])))
        pins[name] = {
            "direction": DIRECTIONS.get(direction.group(1), direction.group(1)) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
            "shapes": shapes,
        }
    return (float(size.group(1)), float(size.group(2))), pins


def read_pin_plan(path):
    """Port name to (edge, layer, position) from the pin plan's CSV lines."""
    plan = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#") or line.startswith("order,"):
            continue
        fields = line.split(",")
        try:
            _, port, edge, layer, position = fields
            plan[port] = (edge, layer, float(position))
        except ValueError:
            raise ViewError(f"{path}:{number} is not an order, port, edge, layer and position")
    if not plan:
        raise ViewError(f"{path} plans no pins")
    return plan


def pin_place(shapes, size):
    """Edge, layer and position along the edge of a pin that has one shape at the abstract's boundary."""
    if len(shapes) != 1:
        return None
    layer, x0, y0, x1, y1 = shapes[0]
    width, height = size
    if abs(x0) < 0.0005:
        return "west", layer, round((y0 + y1) / 2, 3)
    if abs(x1 - width) < 0.0005:
        return "east", layer, round((y0 + y1) / 2, 3)
    if abs(y1 - height) < 0.0005:
        return "north", layer, round((x0 + x1) / 2, 3)
    if abs(y0) < 0.0005:
        return "south", layer, round((x0 + x1) / 2, 3)
    return None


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


def tcl_words(text, where):
    """The words of one Tcl command; a bracketed word stays a ('[', words) pair."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] in "{[":
            opening, closing = text[index], "}" if text[index] == "{" else "]"
            depth = 0
            for end in range(index, len(text)):
                depth += {opening: 1, closing: -1}.get(text[end], 0)
                if depth == 0:
                    break
            else:
                raise ViewError(f"{where}: unbalanced {opening}")
            inner = text[index + 1:end]
            words.append(inner if opening == "{" else ("[", tcl_words(inner, where)))
            index = end + 1
        elif text[index] == '"':
            end = text.find('"', index + 1)
            if end < 0:
                raise ViewError(f"{where}: unbalanced quote")
            words.append(text[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
    return words


def sdc_commands(path):
    """(line number, words) of each command, with continued lines joined and comments left out."""
    commands = []
    pending, start = "", 0
    for number, line in enumerate(read(path).splitlines(), 1):
        if not pending:
            start = number
            if not line.strip() or line.lstrip().startswith("#"):
                continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        commands.append((start, tcl_words(pending + line, f"{path}:{start}")))
        pending = ""
    if pending:
        raise ViewError(f"{path}:{start}: the file ends inside a continued line")
    return commands


def port_pattern(pattern):
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern) + r"\Z")


class SdcFile:
    """Clocks, port delays and case analysis of one written SDC file."""

    def __init__(self, path, ports):
        self.path = path
        self.ports = ports
        self.clocks = {}
        self.delays = {"input": {"max": set(), "min": set()}, "output": {"max": set(), "min": set()}}
        self.cases = {}
        self.named_clocks = []
        for number, words in sdc_commands(path):
            self.where = f"{path}:{number}"
            self.command(words)
        for name in self.named_clocks:
            if name not in self.clocks:
                raise ViewError(f"{path} names clock {name}, which it does not create")

    def query(self, word):
        """Ports, clocks or other objects that a bracketed word names, as (kind, names)."""
        if not isinstance(word, tuple):
            return ("word", [word])
        command, *arguments = word[1]
        if command not in SDC_QUERIES:
            raise ViewError(f"{self.where}: unknown query [{command}]")
        names = [name for argument in arguments if not isinstance(argument, tuple)
                 and not argument.startswith("-") for name in argument.split()]
        if command == "get_ports":
            found = []
            for name in names:
                matched = [port for port in self.ports if port_pattern(name).match(port)]
                if not matched:
                    raise ViewError(f"{self.where}: get_ports {name} names no port of the LEF")
                found += matched
            return ("ports", found)
        if command == "all_inputs":
            return ("ports", [port for port, direction in self.ports.items() if direction != "output"])
        if command == "all_outputs":
            return ("ports", [port for port, direction in self.ports.items() if direction != "input"])
        if command == "get_clocks":
            self.named_clocks += names
            return ("clocks", names)
        if command == "list":
            kinds = [self.query(argument) for argument in arguments]
            return (kinds[0][0] if len({kind for kind, _ in kinds}) == 1 else "mixed",
                    [name for _, found in kinds for name in found])
        return ("other", names)

    def command(self, words):
        name, arguments = words[0], words[1:]
        if isinstance(name, tuple) or name not in SDC_PORT_COMMANDS | SDC_OTHER:
            raise ViewError(f"{self.where}: unparsed command {name if isinstance(name, str) else '[...]'}")
        options, objects, values = {}, [], []
        index = 0
        while index < len(arguments):
            word = arguments[index]
            if isinstance(word, str) and word.startswith("-") and not re.fullmatch(r"-[\d.]+(e-?\d+)?", word):
                takes_value = word in SDC_VALUED_OPTIONS
                if takes_value and index + 1 >= len(arguments):
                    raise ViewError(f"{self.where}: {word} without its value")
                options[word] = arguments[index + 1] if takes_value else True
                if takes_value and isinstance(options[word], tuple):
                    self.query(options[word])
                index += 2 if takes_value else 1
                continue
            kind, found = self.query(word)
            (objects if kind == "ports" else values).append((kind, found))
            index += 1
        ports = [port for _, found in objects for port in found]

        if name == "create_clock":
            clock = options.get("-name")
            if not isinstance(clock, str):
                raise ViewError(f"{self.where}: create_clock without -name")
            if clock in self.clocks:
                raise ViewError(f"{self.where}: clock {clock} is created twice")
            self.clocks[clock] = frozenset(ports)
        elif name in ("set_input_delay", "set_output_delay"):
            clock = options.get("-clock")
            if clock is None:
                raise ViewError(f"{self.where}: {name} without -clock")
            if isinstance(clock, str):
                self.named_clocks.append(clock)
            direction = "input" if name == "set_input_delay" else "output"
            sides = [side for side in ("max", "min") if f"-{side}" in options] or ["max", "min"]
            for side in sides:
                self.delays[direction][side].update(ports)
        elif name == "set_case_analysis":
            value = [found[0] for kind, found in values if kind == "word"]
            if len(value) != 1:
                raise ViewError(f"{self.where}: set_case_analysis without one value")
            for port in ports:
                self.cases[port] = value[0]

    def clock_ports(self):
        return {port for ports in self.clocks.values() for port in ports}

    def unconstrained(self, mode):
        """Ports with no clock, no case analysis and no delay of each side that their direction needs."""
        missing = {}
        held = self.clock_ports() | set(self.cases) | set(UNCONSTRAINED.get(mode, {}))
        for port, direction in self.ports.items():
            if port in held:
                continue
            lacking = []
            for kind in {"input": ["input"], "output": ["output"]}.get(direction, ["input", "output"]):
                sides = [side for side in ("max", "min") if port not in self.delays[kind][side]]
                if sides:
                    lacking.append(f"{kind} delay ({', '.join(sides)})")
            if lacking:
                missing[port] = lacking
        return missing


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
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE")
    parser.add_argument("--pin-plan", required=True)
    arguments = parser.parse_args()
    if not arguments.liberty:
        print("views-check FAIL: no Liberty file given")
        return 1
    if not arguments.sdc:
        print("views-check FAIL: no SDC file given")
        return 1

    problems = []
    size = pins = None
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

        # LEF pins against the pin plan
        plan = read_pin_plan(arguments.pin_plan)
        for name in sorted(set(signals) | set(plan)):
            if name not in plan:
                problems.append(f"{arguments.lef}: pin {name} is not in {arguments.pin_plan}")
                continue
            if name not in signals:
                problems.append(f"{arguments.pin_plan} plans {name}, which {arguments.lef} does not have")
                continue
            found = pin_place(pins[name]["shapes"], size)
            edge, layer, position = plan[name]
            if found is None:
                problems.append(f"{arguments.lef}: pin {name} is not one shape at the boundary")
            elif found[0] != edge or found[1] != layer or abs(found[2] - position) > 0.0005:
                problems.append(f"{arguments.lef}: pin {name} is on the {found[0]} edge on {found[1]} at "
                                f"{found[2]} um, planned on the {edge} edge on {layer} at {position} um")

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

    # Constraints of each mode against the LEF
    modes = {}
    for argument in arguments.sdc:
        mode, _, path = argument.partition("=")
        try:
            if not path:
                raise ViewError(f"--sdc {argument} is not MODE=FILE")
            if pins is None:
                raise ViewError(f"{path} is not checked, because the LEF could not be read")
            signals = {name: pin["direction"] for name, pin in pins.items()
                       if pin["use"] not in ("POWER", "GROUND")}
            sdc = modes[mode] = SdcFile(path, signals)
            missing = sdc.unconstrained(mode)
            if missing:
                port = sorted(missing)[0]
                problems.append(f"{path} leaves {len(missing)} port{'' if len(missing) == 1 else 's'} "
                                f"unconstrained, first {port} (no {' and no '.join(missing[port])})")
            if mode not in MODE_CASES:
                raise ViewError(f"{path}: no test control settings are known for mode {mode}")
            for port, value in MODE_CASES[mode].items():
                if sdc.cases.get(port) != value:
                    wanted = "free" if value is None else value
                    problems.append(f"{path} holds {port} at {sdc.cases.get(port, 'no value')}, "
                                    f"not {wanted} as mode {mode} needs")
        except ViewError as error:
            problems.append(str(error))

    # The same clocks on the same ports in every mode
    reference = next(iter(modes.values()), None)
    for sdc in modes.values():
        for name, clock_ports in sorted(set(sdc.clocks.items()) - set(reference.clocks.items())):
            problems.append(f"{sdc.path} creates clock {name} on {', '.join(sorted(clock_ports)) or 'no port'}, "
                            f"which {reference.path} does not")
        for name, clock_ports in sorted(set(reference.clocks.items()) - set(sdc.clocks.items())):
            problems.append(f"{sdc.path} lacks clock {name} on {', '.join(sorted(clock_ports)) or 'no port'} "
                            f"of {reference.path}")

    for problem in problems:
        print(f"views-check: {problem}")
    if problems:
        print(f"views-check FAIL: {len(problems)} disagreement{'' if len(problems) == 1 else 's'}")
        return 1
    clocks = ", ".join(f"{name} on {', '.join(sorted(clock_ports))}"
                       for name, clock_ports in sorted(reference.clocks.items()))
    print(f"views-check PASS: {len(ports)} ports in netlist, LEF, {len(arguments.liberty)} Liberty and "
          f"{len(arguments.spef)} SPEF files; LEF {size[0]} by {size[1]} um, as the die, with every pin where "
          f"{arguments.pin_plan} puts it; every port "
          f"constrained in {' and '.join(modes)} SDC, with the same clocks ({clocks})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
