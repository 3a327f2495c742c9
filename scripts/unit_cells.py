#!/usr/bin/env python3
"""Cells and cell area of each unit of kasungu_ate, from a netlist that keeps the hierarchy, as a table."""

import argparse
import re
import sys
from collections import Counter, defaultdict

# Rows: label and the instance paths below the top that they take, the first that fits counting
UNITS = [
    ('front end', ['u_pixel_front_end']),
    ('accumulate lane 0', ['u_lane0_accumulate', 'u_lane0_bank_mux', 'u_lane0_count_bank*', 'u_lane0_sum_bank*']),
    ('accumulate lane 1', ['u_lane1_accumulate', 'u_lane1_bank_mux', 'u_lane1_count_bank*', 'u_lane1_sum_bank*']),
    ('fit engine, multipliers', ['u_fit_engine/u_multiplier']),
    ('fit engine, divider', ['u_fit_engine/u_divider']),
    ('fit engine, accumulators', ['u_fit_engine/u_accumulator']),
    ('fit engine, rest', ['u_fit_engine']),
    ('coefficient store', ['u_coefficient_store']),
    ('threshold lane 0', ['u_lane0_threshold']),
    ('threshold lane 1', ['u_lane1_threshold']),
    ('ring slice', ['u_ring_slice', 'u_config_receiver', 'u_readback_responder', 'u_reset_control']),
    ('flag counter', ['u_flag_counter']),
    ('memory self-test', ['u_memory_test', 'u_lane0_memory_test_*', 'u_lane1_memory_test_*']),
]
# Units that a release may lack: the flag counter comes with ECO 1 (release 1.3), the self-test with release 1.9
LATER_UNITS = {'flag counter', 'memory self-test'}
TOP_ROW = 'top level'
MACRO_ROW = 'SRAM macros'

KEYWORDS = {'input', 'output', 'inout', 'wire', 'reg', 'assign', 'supply0', 'supply1', 'tri', 'wand', 'wor',
            'parameter', 'localparam', 'defparam', 'specify', 'function', 'task', 'generate', 'genvar', 'initial',
            'always'}
IDENTIFIER = r'(\\\S+|[A-Za-z_][\w$]*)'
INSTANCE = re.compile(r'\s*' + IDENTIFIER + r'\s+(?:#\s*\(.*?\)\s*)?' + IDENTIFIER + r'\s*\(', re.S)


class Failure(Exception):
    pass


def read_liberty(paths):
    """Area of every cell, and whether it is a flip-flop or a memory."""
    cells = {}
    for path in paths:
        current = None
        with open(path) as liberty:
            for line in liberty:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                if match:
                    current = cells.setdefault(match.group(1), {'area': None, 'register': False, 'macro': False})
                    continue
                if current is None:
                    continue
                if current['area'] is None and (match := re.match(r'area\s*:\s*([\d.eE+-]+)', text)):
                    current['area'] = float(match.group(1))
                elif re.match(r'ff\s*\(', text):
                    current['register'] = True
                elif re.match(r'memory\s*\(', text):
                    current['macro'] = True
    return cells


def read_netlist(path):
    """Modules of a structural Verilog netlist, each with its instances as (type, name)."""
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        raise Failure(f'cannot read {path}: {error.strerror}')
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    modules = {}
    for body in text.split('endmodule'):
        match = re.search(r'\bmodule\s+' + IDENTIFIER, body)
        if not match:
            continue
        instances = []
        for statement in body[match.end():].split(';')[1:]:
            found = INSTANCE.match(statement)
            if found and found.group(1) not in KEYWORDS:
                instances.append((found.group(1), found.group(2).lstrip('\\')))
        modules[match.group(1)] = instances
    if not modules:
        raise Failure(f'no module in {path}')
    return modules


def top_of(modules):
    used = {kind for instances in modules.values() for kind, _ in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise Failure(f'expected one top module, found {len(tops)}: {" ".join(tops)}')
    return tops[0]


def leaves(modules, module, path=()):
    """Every library cell below a module, with the instance path of the module that holds it."""
    for kind, name in modules[module]:
        if kind in modules:
            yield from leaves(modules, kind, path + (name,))
        else:
            yield path, kind


def row_of(path):
    for label, patterns in UNITS:
        for pattern in patterns:
            parts = pattern.split('/')
            if len(path) >= len(parts) and all(re.fullmatch(part.replace('*', r'\w*'), step)
                                               for part, step in zip(parts, path)):
                return label
    return TOP_ROW if not path else None


def count(modules, cells):
    rows = defaultdict(Counter)
    unknown = Counter()
    stray = Counter()
    for path, kind in leaves(modules, top_of(modules)):
        cell = cells.get(kind)
        if cell is None or cell['area'] is None:
            unknown[kind] += 1
            continue
        label = MACRO_ROW if cell['macro'] else row_of(path)
        if label is None:
            stray[path[0]] += 1
            continue
        rows[label]['cells'] += 1
        rows[label]['area'] += cell['area']
        rows[label]['registers'] += cell['register']
    return rows, unknown, stray


def table(header, lines):
    widths = [max(len(str(line[column])) for line in [header] + lines) for column in range(len(header))]
    rule = ' '.join('=' * width for width in widths)

    def row(line):
        return ' '.join(str(value).ljust(width) if column == 0 else str(value).rjust(width)
                        for column, (value, width) in enumerate(zip(line, widths))).rstrip()

    return '\n'.join([rule, row(header), rule] + [row(line) for line in lines] + [rule])


def report(rows, flat_rows, netlists):
    logic_area = sum(values['area'] for label, values in rows.items() if label != MACRO_ROW)
    lines = []
    for label in [label for label, _ in UNITS] + [TOP_ROW, MACRO_ROW]:
        values = rows.get(label, Counter())
        share = f'{100 * values["area"] / logic_area:.1f}' if label != MACRO_ROW else ''
        lines.append([label, f'{values["cells"]:,}', f'{values["registers"]:,}', f'{values["area"]:,.0f}', share])
    for name, counted in (('total', rows), ('flat run', flat_rows)):
        lines.append([name, f'{sum(values["cells"] for values in counted.values()):,}',
                      f'{sum(values["registers"] for values in counted.values()):,}',
                      f'{sum(values["area"] for values in counted.values()):,.0f}', ''])
    text = [
        'Cells per unit',
        '==============',
        '',
        f'Cells of each unit in ``{netlists[0]}``, from a synthesis that keeps every module but still optimises '
        f'across their borders, against the flat netlist ``{netlists[1]}``. The SRAM wrappers\' read registers '
        'count with their accumulate lane, and the share is of the standard cells\' area.',
        '',
        table(['unit', 'cells', 'registers', 'area (µm²)', 'share (%)'], lines),
        '',
    ]
    return '\n'.join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--hierarchical', required=True, help='netlist of the synthesis that keeps the modules')
    parser.add_argument('--flat', required=True, help='netlist of the flat synthesis')
    parser.add_argument('--output', required=True, help='reStructuredText file')
    parser.add_argument('liberty', nargs='+')
    arguments = parser.parse_args()

    failures = []
    try:
        cells = read_liberty(arguments.liberty)
        rows, unknown, stray = count(read_netlist(arguments.hierarchical), cells)
        flat_rows, flat_unknown, _ = count(read_netlist(arguments.flat), cells)
    except (Failure, OSError) as error:
        print(f'FAIL: {error}')
        sys.exit(1)
    for label, _ in UNITS:
        if rows[label]['cells'] == 0 and label not in LATER_UNITS:
            failures.append(f'no cells of {label} in {arguments.hierarchical}')
    for kind, number in sorted((unknown + flat_unknown).items()):
        failures.append(f'{number} instances of {kind}, which no Liberty file gives an area')
    for name, number in sorted(stray.items()):
        failures.append(f'{number} cells below {name}, which no unit takes')
    if failures:
        for failure in failures:
            print(f'FAIL: {failure}')
        sys.exit(1)

    text = report(rows, flat_rows, (arguments.hierarchical, arguments.flat))
    with open(arguments.output, 'w') as output:
        output.write(text)
    print(text)


if __name__ == '__main__':
    main()
