#!/usr/bin/env python3
"""Spare-cell groups of a layout DEF: members, tied inputs, open outputs, reach, area and instance count.

After a metal-only change the spares that it used are listed apart (--used) and judged by their own rules."""

import argparse
import math
import re
import sys

REACH = 150.0
TIE_FANOUT = 8
AREA_SHARE = 0.04
LISTED = 8
GROUP_WIDTH = 60.0
GROUP_HEIGHT = 40.0
CELLS_PER_POINT = 20
FEEDERS_PER_POINT = 2

# Group mix: name in the group and master
MEMBERS = {
    "flop0": "sg13g2_sdfrbpq_1",
    "flop1": "sg13g2_sdfrbpq_1",
    "nand0": "sg13g2_nand2_2",
    "nand1": "sg13g2_nand2_2",
    "nor0": "sg13g2_nor2_2",
    "nor1": "sg13g2_nor2_2",
    "inv0": "sg13g2_inv_2",
    "inv1": "sg13g2_inv_2",
    "mux": "sg13g2_mux2_2",
    "xor": "sg13g2_xor2_1",
    "xnor": "sg13g2_xnor2_1",
    "aoi": "sg13g2_a21oi_2",
    "oai": "sg13g2_o21ai_1",
    "buf": "sg13g2_buf_4",
    "reset_tap": "sg13g2_buf_2",
}
HIGH_PINS = {"RESET_B"}
TAPS = {"reset_tap": "reset"}
TIES = {"low": ("sg13g2_tielo", "L_LO"), "high": ("sg13g2_tiehi", "L_HI")}

SPARE_NAME = re.compile(r"spare_(\d\d)_(\w+)")
TIE_MEMBER = re.compile(r"tie(low|high)(\d+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


class ParseError(Exception):
    pass


def read_lef(path):
    with open(path) as source:
        text = source.read()
    masters = {}
    for block in text.split("\nMACRO ")[1:]:
        name = block.split(None, 1)[0]
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", block, re.M)
        if not size:
            raise ParseError(f"{path}: {name} has no SIZE")
        pins = {}
        for pin, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", block, re.S | re.M):
            direction = re.search(r"DIRECTION\s+(\w+)", body)
            use = re.search(r"USE\s+(\w+)", body)
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            if not direction:
                raise ParseError(f"{path}: pin {pin} of {name} has no DIRECTION")
            pins[pin] = direction.group(1)
        masters[name] = (float(size.group(1)), float(size.group(2)), pins)
    if not masters:
        raise ParseError(f"{path}: no MACRO read")
    return masters


def def_section(text, name):
    """Statements of a DEF section, checked against the count in its header."""
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}\s*$", text, re.S | re.M)
    if not match:
        raise ParseError(f"no {name} section")
    statements = [statement.strip() for statement in match.group(2).split(";")]
    statements = [statement for statement in statements if statement]
    if len(statements) != int(match.group(1)):
        raise ParseError(f"{name} holds {len(statements)} statements, its header says {match.group(1)}")
    for statement in statements:
        if not statement.startswith("-"):
            raise ParseError(f"{name}: cannot read '{statement[:60]}'")
    return statements


def read_def(path):
    with open(path) as source:
        text = source.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ParseError("no UNITS DISTANCE MICRONS")
    dbu = float(units.group(1))
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not die:
        raise ParseError("no rectangular DIEAREA")
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    die_size = ((x1 - x0) / dbu, (y1 - y0) / dbu)

    components = {}
    for statement in def_section(text, "COMPONENTS"):
        fields = statement.split()
        if len(fields) < 3:
            raise ParseError(f"COMPONENTS: cannot read '{statement[:60]}'")
        placement = PLACEMENT.search(statement)
        if placement:
            location = (int(placement.group(2)) / dbu, int(placement.group(3)) / dbu, placement.group(4))
        else:
            location = None
        components[fields[1]] = (fields[2], location)

    port_directions = {}
    for statement in def_section(text, "PINS"):
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        port_directions[statement.split()[1]] = direction.group(1) if direction else "INPUT"

    nets = {}
    routes = {}
    for statement in def_section(text, "NETS"):
        parts = re.split(r"\s\+\s", statement + " ", maxsplit=1)
        head = parts[0]
        name = head.split()[1]
        rest = CONNECTION.sub(" ", head[head.index(name) + len(name):])
        if rest.strip():
            raise ParseError(f"NETS: cannot read the connections of {name}")
        nets[name] = CONNECTION.findall(head)
        routes[name] = parts[1] if len(parts) > 1 else ""
    return components, port_directions, nets, routes, dbu, die_size


def wire_segments(text, dbu):
    """Routed segments of a net, as boxes in microns; vias and patches count as points."""
    segments = []
    for wiring in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\b", text)[1:]:
        wiring = re.split(r"\+\s*(?:USE|SHAPE|WEIGHT|SOURCE|PROPERTY)\b", wiring)[0]
        wiring = re.sub(r"RECT\s*\([^)]*\)", " ", wiring)
        previous = None
        for x, y in re.findall(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)", wiring):
            if previous is None and "*" in (x, y):
                raise ParseError("a route starts with a point that repeats a coordinate")
            point = (previous[0] if x == "*" else int(x) / dbu, previous[1] if y == "*" else int(y) / dbu)
            if previous is None:
                segments.append((point[0], point[1], point[0], point[1]))
            else:
                segments.append((min(previous[0], point[0]), min(previous[1], point[1]),
                                 max(previous[0], point[0]), max(previous[1], point[1])))
            previous = point
    return segments


def box_distance(box, point):
    x0, y0, x1, y1 = box
    x, y = point
    return max(x0 - x, 0.0, x - x1) + max(y0 - y, 0.0, y - y1)


def boxes_distance(box, other):
    x0, y0, x1, y1 = box
    u0, v0, u1, v1 = other
    return max(x0 - u1, 0.0, u0 - x1) + max(y0 - v1, 0.0, v0 - y1)


def nearest(boxes, centres):
    """Each group's least distance to a set of centres."""
    return {group: min((box_distance(box, centre) for centre in centres), default=math.inf)
            for group, box in boxes.items()}


# The clock item runs as a check of its own, so that the others can pass while it is open
PART = {"name": "cells"}


def report(label, figures, problems, every_part=False):
    if not every_part and (label == "clock") != (PART["name"] == "clock"):
        return True
    print(f"{label}: {figures}: " + ("FAIL" if problems else "ok"))
    for problem in problems[:LISTED]:
        print(f"  {problem}")
    if len(problems) > LISTED:
        print(f"  and {len(problems) - LISTED} more")
    return not problems


def check(def_path, lef_path, groups_expected, ceiling, die_expected, used=(), used_pins=()):
    masters = read_lef(lef_path)
    components, port_directions, nets, routes, dbu, die = read_def(def_path)
    failed = []

    # The grid points and the ceiling are those of one outline, so the layout must have its die
    problems = []
    if any(abs(size - expected) > 0.0005 for size, expected in zip(die, die_expected)):
        problems.append(f"the die is not the {die_expected[0]:.2f} x {die_expected[1]:.2f} um that the grid "
                        f"points and the ceiling are given for")
    if not report("outline", f"die {die[0]:.2f} x {die[1]:.2f} um", problems, every_part=True):
        failed.append("outline")

    # Cell geometry
    unknown = sorted({master for master, _ in components.values()
                      if master not in masters and not master.startswith("RM_IHPSG13_")})
    if unknown:
        raise ParseError("masters missing from the cell LEF: " + " ".join(unknown[:LISTED]))

    def outline(name):
        master, location = components[name]
        width, height = masters[master][:2]
        x, y, orientation = location
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height

    def centre(name):
        x0, y0, x1, y1 = outline(name)
        return (x0 + x1) / 2, (y0 + y1) / 2

    pin_nets = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            pin_nets[(instance, pin)] = net

    def is_output(instance, pin):
        if instance == "PIN":
            return port_directions.get(pin) == "INPUT"
        master = components.get(instance, ("", None))[0]
        return masters.get(master, (0, 0, {}))[2].get(pin) == "OUTPUT"

    def loads(net):
        return [(instance, pin) for instance, pin in nets[net] if not is_output(instance, pin)]

    def drivers(net):
        return [(instance, pin) for instance, pin in nets[net] if is_output(instance, pin)]

    standard = [name for name, (master, _) in components.items()
                if master in masters and not re.match(r"sg13g2_(fill|decap)_", master)]
    spares = [name for name in standard if name.startswith("spare_")]
    design = [name for name in standard if not name.startswith("spare_")]

    # Groups and members
    problems = []
    groups = {}
    for name in [name for name in components if name.startswith("spare_")]:
        match = SPARE_NAME.fullmatch(name)
        if not match:
            problems.append(f"{name} is not named spare_NN_MEMBER")
            continue
        groups.setdefault(match.group(1), {})[match.group(2)] = name
    # A grid point whose reach holds no cell of the design gets no group, so the groups are numbered from 00
    # without gaps and are at most as many as the grid's points
    expected = {f"{group:02d}" for group in range(len(groups))}
    if len(groups) > groups_expected:
        problems.append(f"{len(groups)} groups, more than the grid's {groups_expected} points")
    for group in sorted(set(groups) - expected):
        problems.append(f"group {group} is not expected")
    for group in sorted(expected - set(groups)):
        problems.append(f"group {group} is missing")
    tie_count = 0
    for group, members in sorted(groups.items()):
        high_pins = 0
        low_pins = 0
        for member, master in MEMBERS.items():
            if member not in members:
                problems.append(f"spare_{group}_{member} is missing")
                continue
            if components[members[member]][0] != master:
                problems.append(f"{members[member]} is a {components[members[member]][0]}, not a {master}")
            inputs = [pin for pin, direction in masters[master][2].items() if direction == "INPUT"]
            if member in TAPS:
                continue
            high_pins += len([pin for pin in inputs if pin in HIGH_PINS])
            low_pins += len([pin for pin in inputs if pin not in HIGH_PINS])
        ties = {"low": 0, "high": 0}
        for member, name in members.items():
            if member in MEMBERS:
                continue
            tie = TIE_MEMBER.fullmatch(member)
            if not tie:
                problems.append(f"{name} is not a member of the group mix")
                continue
            if components[name][0] != TIES[tie.group(1)][0]:
                problems.append(f"{name} is a {components[name][0]}, not a {TIES[tie.group(1)][0]}")
            ties[tie.group(1)] += 1
        tie_count += ties["low"] + ties["high"]
        for value, pins in (("low", low_pins), ("high", high_pins)):
            if ties[value] < math.ceil(pins / TIE_FANOUT):
                problems.append(f"group {group} has {ties[value]} tie-{value} cells for {pins} pins")
    for name in spares:
        if components[name][1] is None:
            problems.append(f"{name} is not placed")
    if not report("groups", f"{len(groups)} on {groups_expected} grid points, cells {len(spares)}, ties {tie_count}",
                  problems):
        failed.append("groups")

    # Tied inputs and tie nets
    problems = []
    tied = 0
    used_taps = {"reset": {}}
    for group, members in sorted(groups.items()):
        for member, name in members.items():
            if member not in MEMBERS or components[name][0] not in masters:
                continue
            for pin, direction in masters[components[name][0]][2].items():
                if direction != "INPUT":
                    continue
                if name in used:
                    continue
                value = "high" if pin in HIGH_PINS else "low"
                net = pin_nets.get((name, pin))
                if net is None:
                    problems.append(f"{name} {pin} is unconnected")
                    continue
                sources = [instance for instance, _ in drivers(net)]
                tie = [instance for instance in sources if instance.startswith(f"spare_{group}_tie{value}")
                       and components[instance][0] == TIES[value][0]]
                # A tap's input is on the reset network, judged with the reset nets below
                if member in TAPS:
                    used_taps[TAPS[member]][group] = (name, net)
                    continue
                if len(sources) != 1 or not tie:
                    problems.append(f"{name} {pin} is on {net}, driven by {' '.join(sources) or 'nothing'}, "
                                    f"not by a tie-{value} cell of group {group}")
                    continue
                tied += 1
    tie_nets = {}
    for name in spares:
        for master, pin in TIES.values():
            net = pin_nets.get((name, pin))
            if components[name][0] == master and net is not None:
                tie_nets[net] = name
    most = 0
    for net, tie in sorted(tie_nets.items()):
        net_loads = loads(net)
        most = max(most, len(net_loads))
        if len(net_loads) > TIE_FANOUT:
            problems.append(f"{net} of {tie} has {len(net_loads)} loads")
        if len(drivers(net)) != 1:
            problems.append(f"{net} of {tie} has {len(drivers(net))} drivers")
        for instance, pin in nets[net]:
            if not instance.startswith("spare_") and (instance, pin) not in used_pins:
                problems.append(f"{net} of {tie} reaches {instance} {pin}, which is not a spare")
    if not report("ties", f"tie nets {len(tie_nets)}, inputs tied {tied}, most pins on a tie {most}", problems):
        failed.append("ties")

    # Open outputs
    problems = []
    outputs = 0
    for name in spares:
        member = SPARE_NAME.fullmatch(name)
        if not member or member.group(2) not in MEMBERS or name in used:
            continue
        for pin, direction in masters[components[name][0]][2].items():
            if direction != "OUTPUT":
                continue
            outputs += 1
            net = pin_nets.get((name, pin))
            if net is not None and len(nets[net]) > 1:
                others = [f"{instance} {other}" for instance, other in nets[net] if (instance, other) != (name, pin)]
                problems.append(f"{name} {pin} is on {net} with {', '.join(others[:3])}")
    if not report("open outputs", f"{outputs} spare outputs, {len(problems)} joined to a net", problems):
        failed.append("open outputs")

    # Spares that a metal-only change used: each drives a load and takes at least one input off its ties
    if used or used_pins:
        problems = []
        tie_drivers = {(tie, pin) for tie in tie_nets.values() for _, pin in TIES.values()}
        for name in sorted(used):
            member = SPARE_NAME.fullmatch(name)
            if name not in components or not member or member.group(2) not in MEMBERS or member.group(2) in TAPS:
                problems.append(f"{name} is not a spare logic cell of the layout")
                continue
            pins = masters[components[name][0]][2]
            outputs_used = [pin for pin, direction in pins.items() if direction == "OUTPUT"
                            and pin_nets.get((name, pin)) and len(loads(pin_nets[(name, pin)])) > 0]
            inputs_used = [pin for pin, direction in pins.items() if direction == "INPUT"
                           and (name, pin) in pin_nets and not set(drivers(pin_nets[(name, pin)])) & tie_drivers]
            if not outputs_used or not inputs_used:
                problems.append(f"{name} is listed as used but has {'no load' if not outputs_used else 'every input tied'}")
        for instance, pin in sorted(used_pins):
            net = pin_nets.get((instance, pin))
            if net not in tie_nets:
                problems.append(f"{instance} {pin} is listed as tied by the change but is on {net}")
        remaining = {}
        for group, members in groups.items():
            logic = [name for member, name in members.items() if member in MEMBERS and member not in TAPS]
            remaining[group] = (len([name for name in logic if name in used]), len([name for name in logic if name not in used]))
        touched = ", ".join(f"spare_{group} {count} used {left} left" for group, (count, left) in sorted(remaining.items()) if count)
        if not report("used spares", f"{len(used)} cells in {len([1 for count, _ in remaining.values() if count])} "
                      f"groups ({touched}), {len(used_pins)} design pins on spare ties", problems):
            failed.append("used spares")

    # Group boxes
    boxes = {}
    for group, members in groups.items():
        outlines = [outline(name) for name in members.values() if components[name][1] is not None]
        if outlines:
            boxes[group] = (min(box[0] for box in outlines), min(box[1] for box in outlines),
                            max(box[2] for box in outlines), max(box[3] for box in outlines))

    # Reach of the design's cells
    problems = []
    worst = ("none", 0.0)
    if not boxes:
        problems.append("no placed group")
    for name in design:
        if components[name][1] is None:
            problems.append(f"{name} is not placed")
            continue
        point = centre(name)
        distance = min((box_distance(box, point) for box in boxes.values()), default=math.inf)
        if distance > worst[1]:
            worst = (name, distance)
        if distance > REACH:
            problems.append(f"{name} lies {distance:.1f} um from the nearest group")
    if not report("reach", f"{len(design)} cells, worst {worst[0]} at {worst[1]:.1f} um of {REACH:.0f} um", problems):
        failed.append("reach")

    # Groups kept together, so that a fix finds the whole mix in one place
    problems = []
    widest = max((box[2] - box[0] for box in boxes.values()), default=0.0)
    tallest = max((box[3] - box[1] for box in boxes.values()), default=0.0)
    for group, box in sorted(boxes.items()):
        if box[2] - box[0] > GROUP_WIDTH or box[3] - box[1] > GROUP_HEIGHT:
            problems.append(f"spare_{group} spreads over {box[2] - box[0]:.1f} x {box[3] - box[1]:.1f} um")
    if not report("group outlines", f"widest {widest:.1f} um of {GROUP_WIDTH:.0f}, tallest {tallest:.1f} um "
                  f"of {GROUP_HEIGHT:.0f}", problems):
        failed.append("group outlines")

    # Reach of each kind in the mix, for the records: the target is the group's outline, and the outline limits
    # above keep the two within a group's size of each other
    kinds = {}
    for group, members in groups.items():
        for member, name in members.items():
            if member in MEMBERS and member not in TAPS and components[name][1] is not None:
                kinds.setdefault(MEMBERS[member], []).append(centre(name))
    kind_worst = ("none", "none", 0.0)
    beyond = 0
    for name in design:
        if components[name][1] is None:
            continue
        x, y = centre(name)
        distance, master = max((min(abs(x - u) + abs(y - v) for u, v in places), master)
                               for master, places in kinds.items())
        if distance > REACH:
            beyond += 1
        if distance > kind_worst[2]:
            kind_worst = (name, master, distance)
    if PART["name"] == "cells":
        print(f"reach of each cell kind: {len(kinds)} kinds, worst {kind_worst[0]} at {kind_worst[2]:.1f} um from a "
              f"spare {kind_worst[1]}, {beyond} cells beyond {REACH:.0f} um of some kind (not a target)")

    # Area
    problems = []

    def area(names):
        return sum(masters[components[name][0]][0] * masters[components[name][0]][1] for name in names)

    spare_area = area(spares)
    standard_area = area(standard)
    share = spare_area / standard_area if standard_area else math.inf
    if share > AREA_SHARE:
        problems.append(f"spares take {100 * share:.2f}% of the standard-cell area, over {100 * AREA_SHARE:.0f}%")
    if not report("area", f"spares {spare_area:.1f} um2 of {standard_area:.1f} um2 standard cells, "
                  f"{100 * share:.2f}% of at most {100 * AREA_SHARE:.0f}%", problems):
        failed.append("area")

    # Ungated pix_clk tree: a spare flop must not take a gated clock, so the search stops at the clock gates
    clock_ports = [net for net, connections in nets.items() if ("PIN", "pix_clk") in connections]
    if len(clock_ports) != 1:
        raise ParseError(f"{len(clock_ports)} nets on the pix_clk port")
    ring_ports = [net for net, connections in nets.items() if ("PIN", "ring_clk") in connections]
    if len(ring_ports) != 1:
        raise ParseError(f"{len(ring_ports)} nets on the ring_clk port")

    def clock_nets(root, through_gates):
        found = set()
        frontier = [root]
        while frontier:
            net = frontier.pop()
            if net in found:
                continue
            found.add(net)
            for instance, pin in nets[net]:
                master = components.get(instance, ("", None))[0]
                following = None
                if master.startswith("sg13g2_buf_") and pin == "A":
                    following = pin_nets.get((instance, "X"))
                elif through_gates and re.match(r"sg13g2_s?lgcp_", master) and pin == "CLK":
                    following = pin_nets.get((instance, "GCLK"))
                if following is not None:
                    frontier.append(following)
        return found

    tree = clock_nets(clock_ports[0], False)
    ring_tree = clock_nets(ring_ports[0], True)
    trunks = [net for net in tree
              if any(components.get(instance, ("", None))[0].startswith("sg13g2_buf_") and pin == "A"
                     for instance, pin in loads(net))]
    free_trunks = [net for net in trunks if len(loads(net)) < TIE_FANOUT]

    # Pixel reset nets: on design flops' RESET_B, driven by a cell other than a tie, with no ring_clk flop
    reset_nets = []
    for net, connections in nets.items():
        flops = [instance for instance, pin in connections
                 if pin == "RESET_B" and instance in components and not instance.startswith("spare_")]
        sources = [instance for instance, _ in drivers(net) if instance != "PIN"]
        if not flops or not sources or any(components[source][0] in ("sg13g2_tiehi", "sg13g2_tielo")
                                          for source in sources):
            continue
        if any(pin_nets.get((flop, "CLK")) in ring_tree or (flop, "CLK") not in pin_nets for flop in flops):
            continue
        reset_nets.append(net)
    free_resets = [net for net in reset_nets if len(loads(net)) < TIE_FANOUT]

    # The pixel reset network: back from the reset nets through buffers and inverters to their roots, then
    # forward from the roots, keeping each net's polarity
    roots = set()
    behind = set(reset_nets)
    frontier = list(reset_nets)
    while frontier:
        net = frontier.pop()
        passing = [instance for instance, _ in drivers(net)
                   if instance != "PIN" and re.match(r"sg13g2_(buf|inv)_", components[instance][0])]
        if not passing:
            roots.add(net)
        for instance in passing:
            ahead = pin_nets.get((instance, "A"))
            if ahead is not None and ahead not in behind:
                behind.add(ahead)
                frontier.append(ahead)
    polarity = {net: 0 for net in roots}
    frontier = list(roots)
    while frontier:
        net = frontier.pop()
        for instance, pin in loads(net):
            master = components.get(instance, ("", None))[0]
            if pin != "A" or not re.match(r"sg13g2_(buf|inv)_", master):
                continue
            following = pin_nets.get((instance, "X" if master.startswith("sg13g2_buf_") else "Y"))
            if following is not None and following not in polarity:
                polarity[following] = polarity[net] ^ master.startswith("sg13g2_inv_")
                frontier.append(following)
    reset_network = {net for net, inverted in polarity.items() if not inverted}

    # Buffers that the repair put in to feed the reset taps alone count with the spares
    feeders = set()
    changed = True
    while changed:
        changed = False
        for net in reset_network:
            for instance, _ in drivers(net):
                if instance == "PIN" or instance in feeders or instance.startswith("spare_"):
                    continue
                if not re.match(r"sg13g2_(buf|inv)_", components[instance][0]):
                    continue
                net_loads = loads(net)
                if net_loads and all(SPARE_NAME.fullmatch(load) and SPARE_NAME.fullmatch(load).group(2) in TAPS
                                     or load in feeders for load, _ in net_loads):
                    feeders.add(instance)
                    changed = True

    # Reset taps on the pixel reset network
    tap_groups = {}
    for label, allowed in (("reset", reset_network),):
        problems = []
        tap_groups[label] = set()
        for group, (tap, net) in sorted(used_taps[label].items()):
            if net not in allowed:
                problems.append(f"{tap} A is on {net}, not on a {label} net of its kind")
                continue
            if len(loads(net)) > TIE_FANOUT:
                problems.append(f"{tap} A is on {net}, which has {len(loads(net))} loads")
            tap_groups[label].add(group)
        for group in sorted(set(groups) - set(used_taps[label])):
            problems.append(f"spare_{group} has no {label} tap")
        if not report(f"{label} taps", f"{len(tap_groups[label])} of {len(groups)} on the network, fed through "
                      f"{len(feeders)} buffers of their own", problems):
            failed.append(f"{label} taps")

    for label, candidates, total in (("clock", free_trunks, f"{len(tree)} ungated pix_clk nets, "
                                                            f"{len(trunks)} trunk nets"),
                                     ("reset", free_resets, f"{len(reset_nets)} pixel reset nets")):
        # A metal-only change taps the net anywhere along its wiring or at a pin
        problems = []
        shapes = [(x, y, x, y) for net in candidates for instance, _ in nets[net]
                  if instance in components and components[instance][1] is not None
                  and components[instance][0] in masters
                  for x, y in [centre(instance)]]
        for net in candidates:
            net_segments = wire_segments(routes[net], dbu)
            if not net_segments:
                raise ParseError(f"{net} has no routed wiring")
            shapes.extend(net_segments)
        distances = {group: min((boxes_distance(box, shape) for shape in shapes), default=math.inf)
                     for group, box in boxes.items()}
        # A group's own tap is a driver with every pin free
        for group in tap_groups.get(label, ()):
            distances[group] = 0.0
        worst_group = max(distances, key=distances.get, default="none")
        worst_distance = distances.get(worst_group, math.inf)
        for group, distance in sorted(distances.items()):
            if distance > REACH:
                problems.append(f"spare_{group} has no {label} net with a free pin within {REACH:.0f} um "
                                f"(nearest at {distance:.1f} um)")
        if not distances:
            problems.append("no group to measure")
        if not report(label, f"{total}, {len(candidates)} with a free pin, {len(tap_groups.get(label, ()))} groups "
                      f"with a tap, worst group spare_{worst_group} at {worst_distance:.1f} um", problems):
            failed.append(label)

    # Placed instances
    problems = []
    ceiling_with_spares = ceiling + (CELLS_PER_POINT + FEEDERS_PER_POINT) * groups_expected
    without = len(design) - len(feeders)
    if without > ceiling:
        problems.append(f"{without} placed instances without the spares are over {ceiling}")
    if len(feeders) > FEEDERS_PER_POINT * groups_expected:
        problems.append(f"{len(feeders)} tap feeders, over {FEEDERS_PER_POINT} a grid point")
    if len(standard) > ceiling_with_spares:
        problems.append(f"{len(standard)} placed instances with the spares are over {ceiling_with_spares}")
    if not report("placed instances", f"{without} without the spares and tap feeders (ceiling {ceiling}), "
                  f"{len(standard)} with them (ceiling {ceiling_with_spares})", problems):
        failed.append("placed instances")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Spare-cell groups of a layout DEF")
    parser.add_argument("--grid-points", type=int, required=True)
    parser.add_argument("--placed-ceiling", type=int, required=True)
    parser.add_argument("--die-um", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="the die of the outline that the grid points and the ceiling belong to")
    parser.add_argument("--part", choices=["cells", "clock"], default="cells")
    parser.add_argument("--used", help="spares that a metal-only change used, one a line, and design pins that it "
                        "tied to a spare tie as INSTANCE PIN")
    parser.add_argument("def_file")
    parser.add_argument("lef_file")
    arguments = parser.parse_args()
    PART["name"] = arguments.part
    verdict = "spare-clock-check" if arguments.part == "clock" else "spare-check"
    used = set()
    used_pins = set()
    try:
        if arguments.used:
            for line in open(arguments.used):
                fields = line.split("#")[0].split()
                if len(fields) == 1:
                    used.add(fields[0])
                elif len(fields) == 2:
                    used_pins.add((fields[0], fields[1]))
                elif fields:
                    raise ParseError(f"{arguments.used}: unreadable line: {line.strip()}")
            if not used:
                raise ParseError(f"{arguments.used} lists no spare")
        failed = check(arguments.def_file, arguments.lef_file, arguments.grid_points, arguments.placed_ceiling,
                       arguments.die_um, used, used_pins)
    except Exception as error:
        print(f"{verdict} FAIL: {arguments.def_file}: {type(error).__name__}: {error}")
        sys.exit(1)
    if failed:
        print(f"{verdict} FAIL: {arguments.def_file}: {', '.join(failed)}")
        sys.exit(1)
    if arguments.part == "clock":
        print(f"{verdict} PASS: {arguments.def_file}: an ungated pix_clk trunk net with a free pin near every group")
    else:
        print(f"{verdict} PASS: {arguments.def_file}: outline, groups, ties, open outputs, reach, area, reset and "
              f"placed instances")
    sys.exit(0)


if __name__ == "__main__":
    main()
