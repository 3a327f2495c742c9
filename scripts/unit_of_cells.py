#!/usr/bin/env python3
"""Unit of every placed cell of kasungu_ate, from a DEF and the LEF of its cells."""

import argparse
import re
from collections import deque
from dataclasses import dataclass, field

# Units in drawing order: key, legend label, colour, pattern of the first level of the instance name
UNITS = [
    ('front_end', 'front end', (0, 170, 190), r'u_pixel_front_end'),
    ('accumulate0', 'accumulate lane 0', (31, 100, 190), r'u_lane0_(accumulate|bank_mux|\w+_bank\d+)'),
    ('accumulate1', 'accumulate lane 1', (120, 165, 230), r'u_lane1_(accumulate|bank_mux|\w+_bank\d+)'),
    ('fit_engine', 'fit engine', (245, 130, 20), r'u_fit_engine'),
    ('coefficient_store', 'coefficient store', (150, 90, 200), r'u_coefficient_store'),
    ('threshold0', 'threshold lane 0', (30, 150, 40), r'u_lane0_threshold'),
    ('threshold1', 'threshold lane 1', (140, 210, 100), r'u_lane1_threshold'),
    ('ring_slice', 'ring slice', (150, 95, 70), r'u_(ring_slice|config_receiver|readback_responder|reset_control)'),
    ('memory_test', 'memory self-test', (230, 40, 210), r'u_(memory_test|lane\d_memory_test_\w+)'),
    ('clock_tree', 'clock tree', (220, 20, 60), None),
    ('other', 'ties, antennas, rest', (185, 185, 185), None),
]
UNIT_KEYS = [unit[0] for unit in UNITS]
UNIT_LABELS = {unit[0]: unit[1] for unit in UNITS}
UNIT_COLOURS = {unit[0]: unit[2] for unit in UNITS}
UNIT_PATTERNS = [(unit[0], re.compile(unit[3] + r'$')) for unit in UNITS if unit[3]]

CLOCK_TREE_NAME = re.compile(r'(clkbuf|clkinv|clkload|sram_clock_buffer)')
OTHER_MASTER = re.compile(r'sg13g2_(tiehi|tielo|antennanp|fill_\d+|decap_\d+|sighold)$')


@dataclass
class Macro:
    width: int
    height: int
    kind: str
    pins: dict = field(default_factory=dict)


@dataclass
class Component:
    master: str
    x: int
    y: int
    orient: str


@dataclass
class Port:
    net: str
    direction: str
    x: int
    y: int
    box: tuple


@dataclass
class Design:
    name: str = ''
    dbu: int = 1000
    die: tuple = (0, 0, 0, 0)
    components: dict = field(default_factory=dict)
    ports: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    clock_nets: set = field(default_factory=set)
    blockages: list = field(default_factory=list)
    macros: dict = field(default_factory=dict)

    def box(self, name):
        component = self.components[name]
        macro = self.macros[component.master]
        width, height = macro.width, macro.height
        if component.orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        return component.x, component.y, component.x + width, component.y + height


def read_lefs(paths, dbu=1000):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = Macro(0, 0, '')
                    macros[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == 'CLASS' and pin is None:
                    macro.kind = words[1].rstrip(';')
                elif words[0] == 'SIZE':
                    macro.width = round(float(words[1]) * dbu)
                    macro.height = round(float(words[3]) * dbu)
                elif words[0] == 'PIN':
                    pin = words[1]
                elif words[0] == 'DIRECTION' and pin is not None:
                    macro.pins[pin] = words[1].rstrip(';')
                elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def statements(lines):
    """Yields the words of each statement of a DEF section, up to its END line."""
    words = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith('END ') and not words:
            return
        words.extend(stripped.split())
        if words and words[-1] == ';':
            yield words[:-1]
            words = []
        elif stripped.endswith(';'):
            words[-1] = words[-1][:-1]
            yield words
            words = []


def points(words):
    """Numbers of the ( x y ) pairs among the words."""
    values = []
    for index, word in enumerate(words):
        if word == '(' and index + 2 < len(words):
            values.append((words[index + 1], words[index + 2]))
    return values


def read_def(path, macros):
    design = Design(macros=macros)
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == 'DESIGN':
                design.name = words[1]
            elif keyword == 'UNITS':
                design.dbu = int(words[3])
            elif keyword == 'DIEAREA':
                corners = [(int(x), int(y)) for x, y in points(words)]
                xs = [x for x, _ in corners]
                ys = [y for _, y in corners]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif keyword == 'COMPONENTS':
                read_components(statements(lines), design)
            elif keyword == 'PINS':
                read_pins(statements(lines), design)
            elif keyword == 'BLOCKAGES':
                read_blockages(statements(lines), design)
            elif keyword == 'NETS':
                read_nets(statements(lines), design)
    return design


def read_components(entries, design):
    for words in entries:
        if words[0] != '-':
            continue
        for index, word in enumerate(words):
            if word in ('PLACED', 'FIXED', 'COVER'):
                design.components[words[1]] = Component(words[2], int(words[index + 2]), int(words[index + 3]),
                                                        words[index + 5])
                break


def read_pins(entries, design):
    for words in entries:
        if words[0] != '-' or 'SPECIAL' in words:
            continue
        net = words[words.index('NET') + 1]
        direction = words[words.index('DIRECTION') + 1] if 'DIRECTION' in words else 'INPUT'
        if 'PLACED' not in words and 'FIXED' not in words:
            continue
        shape = [(0, 0), (0, 0)]
        if 'LAYER' in words:
            shape = [(int(x), int(y)) for x, y in points(words[words.index('LAYER'):])]
        place = words.index('PLACED') if 'PLACED' in words else words.index('FIXED')
        x, y = int(words[place + 2]), int(words[place + 3])
        box = (x + shape[0][0], y + shape[0][1], x + shape[1][0], y + shape[1][1])
        design.ports[words[1]] = Port(net, direction, x, y, box)


def read_blockages(entries, design):
    for words in entries:
        if words[0] != '-' or words[1] != 'PLACEMENT':
            continue
        kind = 'soft' if 'SOFT' in words else 'partial' if 'PARTIAL' in words else 'hard'
        corners = [(int(x), int(y)) for x, y in points(words)]
        for first, second in zip(corners[::2], corners[1::2]):
            design.blockages.append((kind, (*first, *second)))


def read_nets(entries, design):
    for words in entries:
        if words[0] != '-':
            continue
        name = words[1]
        pins = []
        index = 2
        while index + 3 < len(words) and words[index] == '(':
            pins.append((words[index + 1], words[index + 2]))
            index += 4
        design.nets[name] = pins
        if 'USE' in words and words[words.index('USE') + 1] == 'CLOCK':
            design.clock_nets.add(name)


def unit_of_name(name):
    top = name.split('.', 1)[0]
    for key, pattern in UNIT_PATTERNS:
        if pattern.match(top):
            return key
    return None


def attribute(design):
    """Returns {instance: (unit, how)} for every component of the design."""
    units = {}
    for name, component in design.components.items():
        macro = design.macros[component.master]
        if OTHER_MASTER.match(component.master) or macro.kind not in ('CORE', 'BLOCK'):
            units[name] = ('other', 'master')
        elif CLOCK_TREE_NAME.match(name):
            units[name] = ('clock_tree', 'name')
        elif (unit := unit_of_name(name)) is not None:
            units[name] = (unit, 'name')

    driver = {}
    loads = {}
    pins_of = {}
    for net, pins in design.nets.items():
        for instance, pin in pins:
            if instance == 'PIN':
                port = design.ports.get(pin)
                if port is not None and port.direction == 'INPUT':
                    driver[net] = None
                continue
            direction = design.macros[design.components[instance].master].pins.get(pin, 'INPUT')
            pins_of.setdefault(instance, []).append((direction, net))
            if direction == 'OUTPUT':
                driver[net] = instance
            else:
                loads.setdefault(net, []).append(instance)

    # Unnamed cells take the unit of the nearest register, clock gate or SRAM they feed, else of one feeding them
    fixed = set(units)

    def spread(forward, how):
        def nets_onwards(instance):
            return [net for direction, net in pins_of.get(instance, [])
                    if (direction == 'OUTPUT') == forward and net not in design.clock_nets]

        queue = deque()
        for name in sorted(fixed):
            unit, origin = units[name]
            if origin == 'name' and unit != 'clock_tree':
                queue.extend((net, unit) for net in nets_onwards(name))
        passed = set()
        while queue:
            net, unit = queue.popleft()
            for instance in loads.get(net, []) if forward else [driver.get(net)]:
                if instance is None or instance in fixed or instance in passed:
                    continue
                passed.add(instance)
                units.setdefault(instance, (unit, how))
                queue.extend((next_net, unit) for next_net in nets_onwards(instance))

    spread(False, 'feeds')
    spread(True, 'fed by')
    for name in design.components:
        units.setdefault(name, ('other', 'unreached'))
    return units


def write_table(design, units, path):
    with open(path, 'w') as table:
        table.write('instance\tmaster\tunit\thow\n')
        for name in sorted(units):
            unit, how = units[name]
            table.write(f'{name}\t{design.components[name].master}\t{unit}\t{how}\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('lefs', nargs='+')
    parser.add_argument('--output', default='/dev/stdout', help='table of instance, master, unit and how it was found')
    arguments = parser.parse_args()
    design = read_def(arguments.def_file, read_lefs(arguments.lefs))
    write_table(design, attribute(design), arguments.output)


if __name__ == '__main__':
    main()
