#!/usr/bin/env python3
"""Power at the workload by unit and class, from a sign-off run and its layout."""

import argparse
import json
import os
import re
import sys
import time
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_of_cells  # noqa: E402

# Rows: label and the pattern of the first level of the instance name; unit_of_cells.py's, with its ring group split
BASE = {key: pattern for key, _, _, pattern in unit_of_cells.UNITS if pattern}
UNITS = [
    ('front end', BASE['front_end']),
    ('accumulate lane 0', BASE['accumulate0']),
    ('accumulate lane 1', BASE['accumulate1']),
    ('threshold lane 0', BASE['threshold0']),
    ('threshold lane 1', BASE['threshold1']),
    ('fit engine', BASE['fit_engine']),
    ('coefficient store', BASE['coefficient_store']),
    ('flag counter', r'u_flag_counter'),
    ('read-back responder', r'u_readback_responder'),
    ('configuration receiver', r'u_config_receiver'),
    ('ring slice', r'u_ring_slice'),
    ('reset control', r'u_reset_control'),
]
UNIT_PATTERNS = [(label, re.compile(pattern + r'$')) for label, pattern in UNITS]
TRUNK = 'clock trunk'
OTHER = 'other'
ROWS = [label for label, _ in UNITS] + [TRUNK, OTHER]
CLASSES = ['clock cells', 'leaf nets', 'gated flops', 'ungated flops', 'SRAMs', 'logic']

CLOCKS = ['pix_clk', 'ring_clk']
REGISTER = re.compile(r'sg13g2_(sdf|dfr|dl[hl])')  # flops and latches; sg13g2_dlygate* is a delay buffer
GATE = re.compile(r'sg13g2_s?lgcp_')
MACRO = re.compile(r'RM_IHPSG13_')
SINK_PINS = {'CLK', 'GATE', 'GATE_N', 'A_CLK', 'B_CLK'}  # a latch's clock pin is GATE or GATE_N
OUTPUT = re.compile(r'(X|Y|Z|Q|Q_N|GCLK|L_HI|L_LO|[AB]_DOUT\[\d+\])$')  # the outputs of SG13G2 cells and SRAMs
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
POWER_HEADER = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
FIGURES = ['power_mw', 'clock_power_mw', 'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw']
SELDOM = 0.01
# Classes that the sign-off's groups of instances should equal
COMPARED = [('clock cells and leaf nets', CLASSES[:2], 'clock_power_mw'),
            ('flops', CLASSES[2:4], 'sequential_power_mw'), ('SRAMs', ['SRAMs'], 'macro_power_mw'),
            ('logic', ['logic'], 'combinational_power_mw')]


class Failure(Exception):
    pass


def plain(name):
    """A name without the escapes of DEF and Tcl, as instances.tsv writes it."""
    return re.sub(r'\\(.)', r'\1', name)


def readable(path, what):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise Failure(f'{what} {path} is missing or unreadable')
    return path


def read_power(folder):
    """{instance: (cell, internal, switching, leakage, total)} in W."""
    path = readable(os.path.join(folder, 'instances.tsv'), 'power table')
    power = {}
    with open(path) as lines:
        if next(lines, '').rstrip('\n').split('\t') != POWER_HEADER:
            raise Failure(f'{path}: the first line is not the header {" ".join(POWER_HEADER)}')
        for number, line in enumerate(lines, 2):
            fields = line.rstrip('\n').split('\t')
            try:
                if len(fields) != 6:
                    raise ValueError
                power[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
            except ValueError:
                raise Failure(f'{path} line {number} does not parse as six tab-separated fields: {line.strip()[:80]!r}')
    if not power:
        raise Failure(f'{path} has no instances')
    return power


def read_activity(path):
    """{instance: {pin: (toggles a second, duty)}}; an entry without a pin is a port's."""
    activity = defaultdict(dict)
    with open(readable(path, 'activity file')) as lines:
        for line in lines:
            if match := ACTIVITY.match(line.strip()):
                instance, _, pin = plain(match[1]).rpartition('.')
                activity[instance][pin] = (float(match[2]), float(match[3]))
    if not activity:
        raise Failure(f'{path} sets no activity')
    return activity


def read_figures(path):
    with open(readable(path, 'report')) as report:
        try:
            figures = json.load(report).get('figures', {})
        except ValueError as error:
            raise Failure(f'{path} is not JSON: {error}')
    if missing := [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]:
        raise Failure(f'{path} has no figure {", ".join(missing)}')
    return figures


def read_layout(path):
    """Masters, the loads of each net, the nets that each instance drives, and each clock port's net."""
    design = unit_of_cells.read_def(readable(path, 'DEF'), {})
    for section, found in (('COMPONENTS', design.components), ('NETS', design.nets)):
        if not found:
            raise Failure(f'{path} has no {section} section, or an empty one')
    masters = {plain(name): component.master for name, component in design.components.items()}
    loads, drives, ports = defaultdict(list), defaultdict(list), {}
    for net, pins in design.nets.items():
        for instance, pin in pins:
            if instance == 'PIN':
                ports[pin] = net
            elif OUTPUT.match(plain(pin)):
                drives[plain(instance)].append(net)
            else:
                loads[net].append((plain(instance), pin))
    if missing := [clock for clock in CLOCKS if clock not in ports]:
        raise Failure(f'{path}: no net connects the clock port {", ".join(missing)}')
    return masters, loads, drives, {clock: ports[clock] for clock in CLOCKS}


def trace(net, clock, masters, loads, drives, parent, clock_of):
    """Walks one clock from its port net to the register and SRAM clock pins, through any cell and the clock gates'
    CLK pins; fills parent with {cell: clock cell that drives its input, None at the port} and returns the sinks as
    (instance, pin, driving cell). A cell that two clocks reach counts with the first."""
    sinks = []
    stack = [(net, None)]
    while stack:
        net, above = stack.pop()
        for instance, pin in loads.get(net, []):
            master = masters[instance]
            if REGISTER.match(master) or MACRO.match(master):
                if pin in SINK_PINS:
                    sinks.append((instance, pin, above))
            elif instance not in parent and (pin == 'CLK' or not GATE.match(master)):
                parent[instance], clock_of[instance] = above, clock
                stack.extend((onward, instance) for onward in drives.get(instance, []))
    return sinks


def chain(cell, parent):
    """The clock cells from cell up to the port."""
    cells = []
    while cell is not None:
        cells.append(cell)
        cell = parent[cell]
    return cells


def unit_of_name(name):
    top = name.split('.', 1)[0]
    return next((label for label, pattern in UNIT_PATTERNS if pattern.match(top)), None)


def attribute(masters, loads, drives, clock_cells, below):
    """{instance: unit}. Registers, SRAMs and named logic by their name; clock cells by the units of the sinks below
    them; a logic cell without a unit in its name takes the one unit of the cells that its outputs drive, found
    depth first (ports and cells still open in a loop do not count), else 'other'."""
    units = {}
    for name, master in masters.items():
        if name in clock_cells:
            found = {unit_of_name(sink) or OTHER for sink, _ in below[name]}
            units[name] = found.pop() if len(found) == 1 else TRUNK
        elif (unit := unit_of_name(name)) is not None:
            units[name] = unit
        elif REGISTER.match(master) or MACRO.match(master):
            units[name] = OTHER
    fanout = {name: [load for net in drives.get(name, []) for load, _ in loads.get(net, [])] for name in masters}
    entered = set()
    for start in masters:
        stack = [start]
        while stack:
            name = stack[-1]
            if name in units:
                stack.pop()
                continue
            if name not in entered:
                entered.add(name)
                waiting = [load for load in fanout[name] if load not in units and load not in entered]
                if waiting:
                    stack.extend(waiting)
                    continue
            found = {units[load] for load in fanout[name] if load in units}
            units[name] = found.pop() if len(found) == 1 else OTHER
            stack.pop()
    return units


def seldom_loading(name, activity):
    """True when the Q output toggles in under 1% of the register's clock cycles (two clock toggles a cycle), None
    without activity."""
    pins = activity.get(name, {})
    clock = next((pins[pin] for pin in ('CLK', 'GATE', 'GATE_N') if pin in pins), None)
    output = pins.get('Q') or pins.get('Q_N')
    if clock is None or output is None:
        return None
    return output[0] < SELDOM * clock[0] / 2


def table(header, lines):
    widths = [max(len(str(line[column])) for line in [header] + lines) for column in range(len(header))]
    rule = ' '.join('=' * width for width in widths)

    def row(line):
        return ' '.join(str(value).ljust(width) if column == 0 else str(value).rjust(width)
                        for column, (value, width) in enumerate(zip(line, widths))).rstrip()

    return '\n'.join([rule, row(header), rule] + [row(line) for line in lines] + [rule])


def mw(watts):
    return f'{watts * 1e3:.3f}'


def build(power, activity, layout):
    masters, loads, drives, port_nets = layout
    for missing, there, where in ((masters.keys() - power.keys(), 'instances.tsv', 'the DEF'),
                                  (power.keys() - masters.keys(), 'the DEF', 'instances.tsv')):
        if missing:
            raise Failure(f'{there} lacks {len(missing)} instances of {where}, such as '
                          f'{", ".join(sorted(missing)[:3])}: not the same layout, or a cut file')
    parent, clock_of, sinks = {}, {}, {}
    for clock in CLOCKS:
        sinks[clock] = trace(port_nets[clock], clock, masters, loads, drives, parent, clock_of)
    below = defaultdict(list)  # clock cell: sink pins below it
    gated, levels = {}, {clock: [] for clock in CLOCKS}
    for clock in CLOCKS:
        for instance, pin, above in sinks[clock]:
            cells = chain(above, parent)
            levels[clock].append(len(cells))
            for cell in cells:
                below[cell].append((instance, pin))
            if REGISTER.match(masters[instance]):
                gated[instance] = any(GATE.match(masters[cell]) for cell in cells)
    clock_cells = set(below)
    leaves = {above for clock in CLOCKS for _, _, above in sinks[clock] if above is not None}
    units = attribute(masters, loads, drives, clock_cells, below)

    classes = defaultdict(float)  # (unit, class): watts
    for name, (cell, internal, switching, leakage, total) in power.items():
        unit = units[name]
        if name in clock_cells:
            classes[unit, 'clock cells'] += internal + leakage + (0 if name in leaves else switching)
            classes[unit, 'leaf nets'] += switching if name in leaves else 0
        elif REGISTER.match(cell):
            classes[unit, 'gated flops' if gated.get(name) else 'ungated flops'] += total
        elif MACRO.match(cell):
            classes[unit, 'SRAMs'] += total
        else:
            classes[unit, 'logic'] += total

    registers = defaultdict(Counter)
    for name, master in masters.items():
        if REGISTER.match(master):
            counts = registers[units[name]]
            seldom = seldom_loading(name, activity)
            counts['registers'] += 1
            counts['gated'] += bool(gated.get(name))
            counts['no activity'] += seldom is None
            counts['seldom'] += bool(seldom)
            counts['seldom ungated'] += bool(seldom) and not gated.get(name)
            counts['seldom ungated W'] += power[name][4] if seldom and not gated.get(name) else 0

    gates = []
    for name in sorted(cell for cell in clock_cells if GATE.match(masters[cell])):
        pins = activity.get(name, {})
        if missing := [pin for pin in ('CLK', 'GATE', 'GCLK') if pin not in pins]:
            raise Failure(f'the clock gate {name} has no activity at {", ".join(missing)}')
        tree = [cell for cell in clock_cells if cell != name and name in chain(cell, parent)]
        flops = [sink for sink, pin in below[name] if REGISTER.match(masters[sink])]
        watts = [power[name][4], sum(power[cell][4] for cell in tree), sum(power[flop][4] for flop in flops)]
        gates.append([name, units[name], f'{len(flops):,}', f'{len(below[name]) - len(flops):,}',
                      f'{pins["GATE"][1]:.3f}', f'{pins["GCLK"][0] / pins["CLK"][0]:.3f}' if pins['CLK'][0] else '-',
                      *(mw(value) for value in watts), mw(sum(watts))])

    tree_rows = []
    for clock in CLOCKS:
        cells = [cell for cell in clock_cells if clock_of[cell] == clock]
        kinds = Counter(kind_of(masters[cell]) for cell in cells)
        registers_below = sum(1 for instance, _, _ in sinks[clock] if REGISTER.match(masters[instance]))
        depth = f'{min(levels[clock], default=0)} to {max(levels[clock], default=0)}'
        tree_rows.append([clock, kinds['buffer'], kinds['inverter'], kinds['gate'], kinds['other'],
                          len(leaves & set(cells)), depth, f'{registers_below:,}', len(sinks[clock]) - registers_below])
    return classes, registers, gates, tree_rows, len(clock_cells), len(leaves)


def kind_of(master):
    if GATE.match(master):
        return 'gate'
    if master.startswith('sg13g2_buf_'):
        return 'buffer'
    return 'inverter' if master.startswith('sg13g2_inv_') else 'other'


def report(classes, registers, gates, tree_rows, figures, counted, paths):
    total = sum(classes.values())
    lines = []
    for unit in ROWS + ['total']:
        values = [sum(classes[row, name] for row in (ROWS if unit == 'total' else [unit])) for name in CLASSES]
        lines.append([unit] + [mw(value) for value in values] + [mw(sum(values)), f'{100 * sum(values) / total:.1f}'])
    comparison = []
    for text, names, figure in COMPARED:
        value = sum(classes[unit, name] for unit in ROWS for name in names) * 1e3
        comparison.append(f'* {text} {value:.3f} mW against the sign-off\'s ``{figure}`` {figures[figure]:.3f} mW: '
                          f'{round(value - figures[figure], 3) + 0:+.3f} mW')
    register_lines = []
    for unit in ROWS + ['total']:
        counts = sum(registers.values(), Counter()) if unit == 'total' else registers.get(unit, Counter())
        register_lines.append([unit, f'{counts["registers"]:,}', f'{counts["gated"]:,}', f'{counts["seldom"]:,}',
                               f'{counts["seldom ungated"]:,}', mw(counts['seldom ungated W']),
                               f'{counts["no activity"]:,}'])
    text = [
        'Power by unit and class',
        '=======================',
        '',
        f'Power at the workload in mW, from ``{paths.power}`` and ``{paths.activity}``, with the clock network traced '
        f'in ``{paths.def_file}`` ({counted[0]} clock cells, {counted[1]} of them leaf cells). Clock cells are the '
        'cells from pix_clk and ring_clk to the register and SRAM clock pins, with their internal power, leakage and '
        'the switching of the nets they drive but the leaf nets; leaf nets are the nets that reach clock pins; gated '
        'flops are the registers behind a clock gate. Clock cells count with the unit of all the sinks below them, '
        'else with the clock trunk.',
        '',
        table(['unit'] + CLASSES + ['total', 'share (%)'], lines),
        '',
        f'Total {total * 1e3:.3f} mW against the sign-off\'s ``power_mw`` {figures["power_mw"]:.3f} mW; by class:',
        '',
        *comparison,
        '',
        'Registers that seldom load',
        '==========================',
        '',
        f'Registers of each unit, those behind a clock gate, and those whose Q output toggles in under '
        f'{100 * SELDOM:.0f}% of the cycles of their clock pin (clock toggles over two), all and on ungated branches, '
        'with the power of the ungated ones in mW. Registers without activity at the clock or Q pin are counted apart.',
        '',
        table(['unit', 'registers', 'gated', 'seldom', 'seldom, ungated', 'their mW', 'no activity'], register_lines),
        '',
        'Clock gates',
        '===========',
        '',
        'Each clock gate with the registers and SRAM clock pins behind it, its enable duty (the GATE pin\'s duty and '
        'the GCLK toggles over the CLK toggles), and the power of its branch in mW: the gate, the clock cells and leaf '
        'nets below it, and its registers.',
        '',
        table(['clock gate', 'unit', 'registers', 'SRAM pins', 'GATE duty', 'GCLK/CLK', 'gate mW', 'tree mW',
               'registers mW', 'branch mW'], gates) if gates else 'The layout has no clock gate.',
        '',
        'Clock tree',
        '==========',
        '',
        'Clock cells of each clock by kind, its leaf cells, the clock cells on a path from the port to a sink (fewest '
        'to most), and its sinks.',
        '',
        table(['clock', 'buffers', 'inverters', 'gates', 'other cells', 'leaf cells', 'levels', 'register pins',
               'SRAM pins'], tree_rows),
        '',
    ]
    return '\n'.join(text), total * 1e3


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--power', required=True, help="sign-off output folder's power/ subfolder")
    parser.add_argument('--activity', required=True, help="sign-off output folder's activity/activity.tcl")
    parser.add_argument('--def', dest='def_file', required=True, help='final DEF of the same layout')
    parser.add_argument('--report', required=True, help="the sign-off run's report.json")
    parser.add_argument('--out', required=True, help='reStructuredText file')
    arguments = parser.parse_args()

    start = time.monotonic()
    try:
        power = read_power(arguments.power)
        activity = read_activity(arguments.activity)
        figures = read_figures(arguments.report)
        classes, registers, gates, tree_rows, *counted = build(power, activity, read_layout(arguments.def_file))
        text, total = report(classes, registers, gates, tree_rows, figures, counted, arguments)
    except (Failure, OSError) as error:
        print(f'FAIL: {error}')
        sys.exit(1)
    print(text)
    silent = sum(counts['no activity'] for counts in registers.values())
    print(f'{silent} registers without activity at the clock or Q pin; {time.monotonic() - start:.1f} s')
    if abs(total - figures['power_mw']) > 1e-3 * figures['power_mw']:
        print(f'FAIL: the table\'s total {total:.4f} mW differs from the sign-off\'s power_mw '
              f'{figures["power_mw"]:.4f} mW by more than 0.1%, so {arguments.out} is not written')
        sys.exit(1)
    with open(arguments.out, 'w') as output:
        output.write(text)


if __name__ == '__main__':
    main()
