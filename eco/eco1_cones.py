#!/usr/bin/env python3
"""Writes the database edits that bring new and changed registers' input logic from a netlist into a layout.

eco1_cones.py NETLIST START_DEF OUT_TCL LIBERTY.. --changed PATTERN.. [--prefix eco1_]
"""
import argparse
import fnmatch
import hashlib
import re
import sys

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl]|s?lgcp|slgcp)")
MACRO = re.compile(r"^RM_IHPSG13_")


def liberty_directions(paths, functions=None):
    directions = {}
    last_pin = None
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell and functions is not None and last_pin:
                functions.setdefault(cell, {})[last_pin] = match.group(1)
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                last_pin = None
                directions.setdefault(cell, {})
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]$]+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(1)
                last_pin = pin
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
                pin = None
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path, allow_assign=False):
    """Instances as name -> (cell, {pin: net}), and the top's input and output port bits."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    inputs, outputs = set(), set()
    for kind, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = net_name(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (inputs if kind == "input" else outputs).update(bits)
    if not allow_assign and re.search(r"^\s*assign\b", text, flags=re.M):
        sys.exit("the netlist has assign statements, which this script does not follow")
    instances = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, body in pattern.findall(text):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            if net.strip():
                pins[pin] = net_name(net)
        instances[net_name(name)] = (cell, pins)
    return instances, inputs, outputs


def def_components(path):
    names = set()
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                names.add(match.group(1).replace("\\", ""))
    return names


def tcl_quote(text):
    return "{" + text + "}"


def plain(text):
    return re.sub(r"[^A-Za-z0-9_.$]", "_", text)


def family(cell):
    return re.sub(r"_\d+$", "", cell)


BUFFER = re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$")


class Netlist:
    def __init__(self, path, directions, allow_assign=False):
        self.instances, self.inputs, self.outputs = read_netlist(path, allow_assign)
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            if cell not in directions:
                sys.exit(f"no Liberty for {cell}")
            for pin, net in pins.items():
                direction = directions[cell].get(pin)
                if direction is None:
                    sys.exit(f"{cell} has no pin {pin}")
                if direction == "output":
                    if net in self.driver:
                        sys.exit(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def root(self, net):
        """The net behind buffers and delay cells."""
        seen = 0
        while net in self.driver:
            name, _ = self.driver[net]
            cell, pins = self.instances[name]
            if not BUFFER.match(cell):
                break
            net = pins["A"]
            seen += 1
            if seen > 1000:
                sys.exit(f"buffer loop at {net}")
        return net


WIDTH = 4096
MASK = (1 << WIDTH) - 1


def python_function(text):
    """A Liberty function as a Python expression on integers used as bit vectors."""
    text = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b0\b", "0", text)
    text = re.sub(r"\b1\b", "MASK", text)
    return compile(text.strip(), "<function>", "eval")


class Simulator:
    """Random patterns through a netlist's gates, from values given at registers, macros and ports."""

    def __init__(self, netlist, functions, boundary_value):
        self.netlist = netlist
        self.functions = functions
        self.boundary_value = boundary_value
        self.values = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = self.boundary_value(("port", current)) if current in self.netlist.inputs else 0
                stack.pop()
                continue
            name, pin = driver
            cell, pins = self.netlist.instances[name]
            function = self.functions.get(cell, {}).get(pin)
            if function is None or SEQUENTIAL.match(cell) or MACRO.match(cell):
                self.values[current] = self.boundary_value(("pin", name, pin))
                stack.pop()
                continue
            missing = [in_net for in_pin, in_net in pins.items()
                       if in_pin != pin and in_net not in self.values and in_pin in function[1]]
            if missing:
                stack.extend(missing)
                continue
            arguments = {in_pin: self.values[in_net] for in_pin, in_net in pins.items() if in_pin in function[1]}
            arguments["MASK"] = MASK
            self.values[current] = eval(function[0], {}, arguments) & MASK
            stack.pop()
        return self.values[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("start_netlist")
    parser.add_argument("out_tcl")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--changed", nargs="+", default=[])
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--report")
    args = parser.parse_args()

    raw_functions = {}
    directions = liberty_directions(args.liberty, raw_functions)
    functions = {}
    for cell, pins in raw_functions.items():
        for pin, text in pins.items():
            if directions[cell].get(pin) != "output" or "IQ" in text:
                continue
            inputs = set(re.findall(r"[A-Za-z_]\w*", text))
            functions.setdefault(cell, {})[pin] = (python_function(text), inputs)
    new = Netlist(args.netlist, directions)
    old = Netlist(args.start_netlist, directions, allow_assign=True)
    start = set(old.instances)

    # Random patterns at the registers, macros and ports, equal in both netlists by name
    def boundary_value(key):
        return int.from_bytes(hashlib.shake_256(repr(key).encode()).digest(WIDTH // 8), "little")

    new_simulation = Simulator(new, functions, boundary_value)
    old_simulation = Simulator(old, functions, boundary_value)
    by_value = {}
    for net in sorted(old.driver):
        value = old_simulation.value(net)
        by_value.setdefault(value, old.root(net))

    def telling(value):
        # A net that is nearly constant under random patterns may still differ somewhere, so it is never matched
        ones = bin(value).count("1")
        return WIDTH // 16 < ones < WIDTH - WIDTH // 16

    def is_sequential(cell):
        return bool(SEQUENTIAL.match(cell))

    registers = {name for name, (cell, _) in new.instances.items() if is_sequential(cell)}
    new_registers = sorted(name for name in registers if name not in start)
    changed = sorted(name for name in registers if name in start
                     and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.changed))
    for pattern in args.changed:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in changed):
            sys.exit(f"no register of the start layout matches {pattern}")
    for name in registers:
        if name in start and not is_sequential(old.instances[name][0]):
            sys.exit(f"{name} is a register in the new netlist but not in the start layout")

    # Gates of the start layout by function and input signals
    index = {}
    for name, (cell, pins) in old.instances.items():
        if is_sequential(cell) or MACRO.match(cell) or BUFFER.match(cell):
            continue
        inputs = tuple(sorted((pin, old.root(net)) for pin, net in pins.items()
                              if directions[cell][pin] != "output"))
        for pin, net in pins.items():
            if directions[cell][pin] == "output":
                index.setdefault((family(cell), pin, inputs), net)

    # Signals of the new netlist in the start layout: a start net, or a net that the edit creates
    mapped = {}
    copied = {}
    reused = set()
    matched = set()
    prefix = args.prefix

    for name in new_registers:
        cell, pins = new.instances[name]
        for pin, net in pins.items():
            if directions[cell][pin] == "output":
                mapped[new.root(net)] = ("new", prefix + plain(net))

    # A signal that reads a new register cannot be in the start layout, however its patterns look
    new_support = {}

    def depends_on_new(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in new_support:
                stack.pop()
                continue
            driver = new.driver.get(current)
            if driver is None:
                new_support[current] = False
                stack.pop()
                continue
            name, _ = driver
            cell, pins = new.instances[name]
            if SEQUENTIAL.match(cell) or MACRO.match(cell):
                new_support[current] = name in new_registers
                stack.pop()
                continue
            inputs = [in_net for in_pin, in_net in pins.items() if directions[cell][in_pin] != "output"]
            missing = [in_net for in_net in inputs if in_net not in new_support]
            if missing:
                stack.extend(missing)
                continue
            new_support[current] = any(new_support[in_net] for in_net in inputs)
            stack.pop()
        return new_support[net]

    def resolve(net):
        signal = new.root(net)
        if signal in mapped:
            return mapped[signal]
        if signal in new.inputs:
            mapped[signal] = ("start", old.root(signal))
            return mapped[signal]
        if signal not in new.driver:
            sys.exit(f"net {signal} has no driver")
        name, pin = new.driver[signal]
        cell, pins = new.instances[name]
        if is_sequential(cell) or MACRO.match(cell):
            if name not in start:
                sys.exit(f"cone reaches {name}, which is neither in the start layout nor new")
            start_pins = old.instances[name][1]
            if pin not in start_pins:
                sys.exit(f"{name} has no {pin} in the start layout")
            mapped[signal] = ("start", old.root(start_pins[pin]))
            return mapped[signal]
        value = new_simulation.value(signal)
        if telling(value) and value in by_value and not depends_on_new(signal):
            matched.add(name)
            mapped[signal] = ("start", by_value[value])
            return mapped[signal]
        inputs = []
        for in_pin, in_net in sorted(pins.items()):
            if directions[cell][in_pin] != "output":
                inputs.append((in_pin, resolve(in_net)))
        if all(kind == "start" for _, (kind, _) in inputs):
            key = (family(cell), pin, tuple(sorted((p, n) for p, (_, n) in inputs)))
            if key in index:
                reused.add(name)
                mapped[signal] = ("start", old.root(index[key]))
                return mapped[signal]
        copied[name] = (cell, pin, dict(inputs))
        mapped[signal] = ("new", prefix + plain(signal))
        return mapped[signal]

    targets = new_registers + changed
    reset_groups = {}
    hooks = []
    for name in targets:
        cell, pins = new.instances[name]
        for pin, net in sorted(pins.items()):
            if directions[cell][pin] == "output":
                continue
            if pin == "CLK":
                if net != "pix_clk":
                    sys.exit(f"{name} is clocked by {net}, not the ungated pix_clk")
                continue
            if pin == "RESET_B":
                if name in start:
                    continue
                peers = [load for load, load_pin in new.loads.get(net, []) if load_pin == "RESET_B" and load in start]
                if not peers:
                    sys.exit(f"no start register shares the reset of {name}")
                reset_groups.setdefault(net, (peers, []))[1].append(name)
                continue
            hooks.append((name, pin, resolve(net)))

    # Every load of a new register is a copied cell or a target
    copied_names = set(copied)
    for name in new_registers:
        cell, pins = new.instances[name]
        for pin, net in pins.items():
            if directions[cell][pin] != "output":
                continue
            for load, _ in new.loads.get(net, []):
                load_cell = new.instances[load][0]
                if load in copied_names or load in targets or BUFFER.match(load_cell):
                    continue
                sys.exit(f"{name} drives {load}, whose input logic is not brought in")

    def db_net(signal):
        kind, net = signal
        return f"[start_net {tcl_quote(net)}]" if kind == "start" else f"[eco_net {tcl_quote(net)}]"

    lines = ["# Generated by eco1_cones.py; the edits that bring the new netlist's logic into the start layout", ""]
    lines.append(f"set eco_counts {{new_registers {len(new_registers)} changed_registers {len(changed)} "
                 f"copied_cells {len(copied)} reused_cells {len(reused)} matched_signals {len(matched)}}}")
    lines.append("")
    lines.append("# New registers")
    for name in new_registers:
        lines.append(f"new_flop {tcl_quote(name)} {new.instances[name][0]}")
    lines.append("")
    lines.append("# Gates that the start layout lacks")
    for name in sorted(copied):
        cell, pin, inputs = copied[name]
        lines.append(f"new_cell {tcl_quote(prefix + plain(name))} {cell}")
        for in_pin, signal in sorted(inputs.items()):
            lines.append(f"hook {tcl_quote(prefix + plain(name))} {in_pin} {db_net(signal)}")
        out_net = mapped[new.root(new.instances[name][1][pin])]
        lines.append(f"hook {tcl_quote(prefix + plain(name))} {pin} {db_net(out_net)}")
    lines.append("")
    lines.append("# Inputs and outputs of the new registers")
    for name in new_registers:
        cell, pins = new.instances[name]
        for pin, net in sorted(pins.items()):
            if directions[cell][pin] == "output":
                lines.append(f"hook {tcl_quote(name)} {pin} {db_net(mapped[new.root(net)])}")
    for name, pin, signal in hooks:
        if name in new_registers:
            lines.append(f"hook {tcl_quote(name)} {pin} {db_net(signal)}")
    lines.append("")
    lines.append("# Changed registers take their new input logic")
    for name, pin, signal in hooks:
        if name in changed:
            lines.append(f"rehook {tcl_quote(name)} {pin} {db_net(signal)}")
    lines.append("")
    lines.append("# Resets of the new flops, from start registers on the same reset")
    for net, (peers, members) in sorted(reset_groups.items()):
        lines.append("reset_group {" + " ".join(tcl_quote(m) for m in members) + "} {"
                     + " ".join(tcl_quote(p) for p in sorted(peers)) + "}")
    open(args.out_tcl, "w").write("\n".join(lines) + "\n")
    summary = (f"new registers {len(new_registers)}, changed registers {len(changed)}, "
               f"gates copied {len(copied)}, gates of the start layout reused {len(reused)}, "
               f"signals found in the start layout by simulation {len(matched)}")
    print(summary)
    if args.report:
        with open(args.report, "w") as report:
            report.write(summary + "\n")
            for name in sorted(copied):
                report.write(f"copied {name} {copied[name][0]}\n")


if __name__ == "__main__":
    main()
