#!/usr/bin/env python3
"""Picture of the clock trees of kasungu_ate, from a DEF and the LEF of its cells."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict, deque
from dataclasses import dataclass

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_of_cells  # noqa: E402
from unit_picture import CORE, INK, STAGES, Canvas, DiePlacement, draw_srams, edge_of  # noqa: E402

CLOCK_PORTS = ('pix_clk', 'ring_clk')
GATE_MASTER = re.compile(r'sg13g2_s?lgcp_\d+$')
REGISTER_CLOCK_PINS = ('CLK', 'GATE', 'GATE_N')

# Trunk levels from dark near the port to light, and the other markers
RAMP = [(8, 29, 88), (37, 52, 148), (34, 94, 168), (29, 145, 192), (65, 182, 196), (127, 205, 187)]
GATE = (215, 25, 28)
LEAF = {False: (26, 152, 80), True: (245, 120, 40)}
SINK = {False: (140, 205, 140), True: (250, 180, 130)}
RING = (130, 50, 165)
RING_SINK = (215, 190, 232)


@dataclass
class ClockCell:
    name: str
    driver: str
    level: int
    gated: bool
    kind: str = 'trunk'


@dataclass
class Sink:
    instance: str
    pin: str
    driver: str
    level: int
    gated: bool


def fail(message):
    sys.exit(f'FAIL: {message}')


def read_block_pins(paths):
    """Centre of the first shape of every pin of the LEF's BLOCK macros, in microns from the macro's origin."""
    centres = {}
    for path in paths:
        macro = pin = None
        block = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro, pin, block = words[1], None, False
                elif words[0] == 'CLASS' and pin is None:
                    block = words[1].rstrip(';') == 'BLOCK'
                elif words[0] == 'PIN':
                    pin = words[1]
                elif words[0] == 'RECT' and block and pin and (macro, pin) not in centres:
                    x0, y0, x1, y1 = (float(word) for word in words[1:5])
                    centres[macro, pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return centres


def read_rows(path):
    """Boxes of the DEF's standard cell rows, one row high."""
    rows = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words and words[0] == 'COMPONENTS':
                break
            if words and words[0] == 'ROW':
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append([x, y, x + count * step, y])
    heights = sorted({row[1] for row in rows})
    height = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0)
    for row in rows:
        row[3] += height
    return rows


def trace(design, pins_of, port):
    """Cells and sinks that a clock port reaches, with their level as the number of cells from the port."""
    cells = {}
    sinks = []
    queue = deque([(design.ports[port].net, port, 0, False)])
    while queue:
        net, driver, level, gated = queue.popleft()
        for instance, pin in design.nets.get(net, []):
            if instance in ('PIN', driver) or instance in cells:
                continue
            if instance not in design.components:
                fail(f'{instance} on clock net {net} is not placed')
            master = design.components[instance].master
            macro = design.macros[master]
            is_gate = bool(GATE_MASTER.match(master))
            if macro.pins.get(pin) == 'OUTPUT' or (is_gate and pin != 'CLK'):
                continue
            if macro.kind == 'BLOCK' or (pin in REGISTER_CLOCK_PINS and not is_gate):
                if macro.kind != 'BLOCK' or pin.endswith('CLK'):
                    sinks.append(Sink(instance, pin, driver, level, gated))
                continue
            cells[instance] = ClockCell(instance, driver, level + 1, gated, 'gate' if is_gate else 'trunk')
            queue.extend((next_net, instance, level + 1, gated or is_gate)
                         for next_pin, next_net in pins_of[instance] if macro.pins.get(next_pin) == 'OUTPUT')

    # Cells that lead to no clock pin are dropped. The queue put every parent before its children, so one pass back
    # from the sinks finds the rest.
    reaching = {sink.driver for sink in sinks}
    for cell in reversed(list(cells.values())):
        if cell.name in reaching:
            reaching.add(cell.driver)
    cells = {name: cell for name, cell in cells.items() if name in reaching}
    leaves = {sink.driver for sink in sinks}
    for cell in cells.values():
        if cell.kind == 'trunk' and cell.name in leaves:
            cell.kind = 'leaf'
    return cells, sinks


def summary(cells, sinks):
    kinds = Counter(cell.kind for cell in cells.values())
    levels = [sink.level for sink in sinks]
    gated = sum(sink.gated for sink in sinks)
    return (f"{kinds['trunk']} trunk cells, {kinds['gate']} gates, {kinds['leaf']} leaf cells, "
            f"{len(sinks):,} sinks ({gated:,} gated), levels {min(levels)} to {max(levels)}")


def ramp(level, deepest):
    position = (level - 1) / max(1, deepest - 1) * (len(RAMP) - 1)
    low = min(int(position), len(RAMP) - 2)
    part = position - low
    return tuple(a + (b - a) * part for a, b in zip(RAMP[low], RAMP[low + 1]))


def point(x, y):
    return kdb.Point(round(x * 64), round(y * 64))


def diamond(x, y, size):
    half = size / 2
    return kdb.Polygon([point(x, y - half), point(x + half, y), point(x, y + half), point(x - half, y)])


def square(canvas, x, y, size, colour):
    canvas.box(x - size / 2, y - size / 2, x + size / 2, y + size / 2, colour)


def draw_cells(canvas, cells, position, colour_of, text_height):
    lines = defaultdict(kdb.Region)
    width = round(max(1.0, text_height / 9) * 64)
    for cell in cells.values():
        if cell.kind != 'leaf':
            lines[colour_of(cell)].insert(kdb.Path([point(*position(cell.driver)), point(*position(cell.name))], width))
    for colour, region in lines.items():
        canvas.region(region, colour, 0.75)

    # Shallow levels last, so that the trunk near the port stays on top
    sizes = {'leaf': 0.32, 'trunk': 0.55}
    for cell in sorted(cells.values(), key=lambda cell: (cell.kind != 'leaf', -cell.level)):
        if cell.kind in sizes:
            square(canvas, *position(cell.name), text_height * sizes[cell.kind], colour_of(cell))
    gates = kdb.Region([diamond(*position(cell.name), text_height) for cell in cells.values() if cell.kind == 'gate'])
    canvas.region(gates.sized(round(text_height * 8)), INK)
    canvas.region(gates, GATE)


def draw_port(canvas, design, name, position, colour, text_height):
    """A tick outwards from the die edge with the name at its end, or inside the die on the left and right."""
    x, y = position(name)
    across, down = {'top': (0, -1), 'bottom': (0, 1), 'left': (-1, 0), 'right': (1, 0)}[
        edge_of(design, design.ports[name])]
    reach = text_height * 0.9
    size = text_height * 0.8
    tick = kdb.Path([point(x, y), point(x + across * reach, y + down * reach)], round(text_height * 16))
    canvas.region(kdb.Region(tick), colour)
    if down:
        canvas.label(x, y - reach - size * 0.5 if down < 0 else y + reach + size * 1.5, [name.upper()], size, colour,
                     'centre')
    else:
        canvas.label(x - across * reach, y + size / 2, [name.upper()], size, colour, 'left' if across < 0 else 'right')


def draw_legend(canvas, left, top, width, text_height, deepest, trees):
    """Markers wrapped into rows, then the counts of each tree; returns the foot of the last line."""
    size = text_height * 0.85
    step = text_height * 1.2
    for level in range(1, deepest + 1):
        square(canvas, left + step * (level - 0.5), top + step / 2, text_height * 0.8, ramp(level, deepest))
    entries = [(f'TRUNK CELLS BY LEVEL, 1 TO {deepest}', None, None), ('CLOCK GATE', 'gate', GATE),
               ('LEAF CELL, UNGATED', 0.32, LEAF[False]), ('LEAF CELL, GATED', 0.32, LEAF[True]),
               ('SINK, UNGATED', 0.3, SINK[False]), ('SINK, GATED', 0.3, SINK[True]),
               ('RING_CLK TREE', 0.55, RING), ('RING_CLK SINK', 0.3, RING_SINK)]
    x, y = left + step * (deepest - 1), top
    for text, marker, colour in entries:
        entry = step + text_height * 0.6 + canvas.text_size(text, size)[0]
        if x + entry > left + width:
            x, y = left, y + text_height * 2.2
        middle = (x + step / 2, y + step / 2)
        if marker == 'gate':
            canvas.region(kdb.Region(diamond(*middle, step)), colour)
        elif marker:
            square(canvas, *middle, text_height * marker, colour)
        canvas.text(x + step + text_height * 0.6, y + (step + size) / 2, text, size)
        x += entry + text_height * 2

    y += text_height * 3.6
    for port, (cells, sinks) in trees.items():
        canvas.text(left, y, f'{port}: {summary(cells, sinks)}'.upper(), size)
        y += text_height * 1.7
    canvas.text(left, y, 'LEVELS ARE THE FEWEST TO THE MOST CELLS, GATES INCLUDED, FROM THE PORT TO A SINK',
                text_height * 0.7)
    return y


def picture(design, trees, rows, pins, width, title):
    text_height = max(9.0, width / 110)
    margin = round(text_height * 2.2)
    top = round(text_height * 4.6)
    placement = DiePlacement(design.die, margin, top, width - 2 * margin)
    legend_top = top + placement.height + margin

    def position(name):
        x0, y0, x1, y1 = design.ports[name].box if name in design.ports else design.box(name)
        return placement.x((x0 + x1) / 2), placement.y((y0 + y1) / 2)

    # SRAM clock pins where the LEF puts them, registers at the middle of the cell
    def sink_position(sink):
        component = design.components[sink.instance]
        centre = pins.get((component.master, sink.pin))
        if centre is None or component.orient not in ('N', 'S', 'FN', 'FS'):
            return position(sink.instance)
        x0, y0, x1, y1 = design.box(sink.instance)
        x, y = (round(value * design.dbu) for value in centre)
        x = x1 - x if component.orient in ('S', 'FN') else x0 + x
        y = y1 - y if component.orient in ('S', 'FS') else y0 + y
        return placement.x(x), placement.y(y)

    # Drawn on a tall canvas and cut below the legend
    canvas = Canvas(width, int(legend_top + text_height * 20))
    canvas.text(margin, text_height * 1.8, title, text_height)
    for row in rows:
        canvas.box(*placement.rect(row), CORE)
    draw_srams(canvas, design, placement, text_height * 0.8)
    canvas.frame(placement.left - 1, placement.top - 1, placement.left + placement.width + 1,
                 placement.top + placement.height + 1, INK)

    cells, sinks = trees['pix_clk']
    ring_cells, ring_sinks = trees['ring_clk']
    deepest = max((cell.level for cell in cells.values() if cell.kind == 'trunk'), default=1)
    dot = max(1.5, text_height * 0.15)
    for sink in sinks:
        square(canvas, *sink_position(sink), dot, SINK[sink.gated])
    for sink in ring_sinks:
        square(canvas, *sink_position(sink), dot, RING_SINK)
    draw_cells(canvas, cells, position, lambda cell: GATE if cell.kind == 'gate' else LEAF[cell.gated]
               if cell.kind == 'leaf' else ramp(cell.level, deepest), text_height)
    draw_cells(canvas, ring_cells, position, lambda cell: RING, text_height)
    draw_port(canvas, design, 'pix_clk', position, INK, text_height)
    draw_port(canvas, design, 'ring_clk', position, RING, text_height)

    foot = draw_legend(canvas, margin, legend_top, placement.width, text_height, deepest, trees)
    canvas.pixels = canvas.pixels[:int(foot + text_height * 1.2)]
    return canvas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('lefs', nargs='+')
    parser.add_argument('--output', required=True, help='PNG file; a half-size copy goes beside it as NAME_small.png')
    parser.add_argument('--width', type=int, default=2000)
    arguments = parser.parse_args()

    for path in [arguments.def_file] + arguments.lefs:
        if not os.path.isfile(path):
            fail(f'{path} not found')
    macros = unit_of_cells.read_lefs(arguments.lefs)
    design = unit_of_cells.read_def(arguments.def_file, macros)
    if not design.components or not design.nets:
        fail(f'{arguments.def_file} has no COMPONENTS or no NETS')
    missing = sorted({component.master for component in design.components.values()} - set(macros))
    if missing:
        fail(f'no LEF macro for {", ".join(missing[:5])}')

    for port in CLOCK_PORTS:
        if port not in design.ports:
            fail(f'clock port {port} not found in {arguments.def_file}')

    pins_of = defaultdict(list)
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance != 'PIN':
                pins_of[instance].append((pin, net))
    trees = {}
    for port in CLOCK_PORTS:
        trees[port] = trace(design, pins_of, port)
        if not trees[port][1]:
            fail(f'clock port {port} reaches no register or SRAM clock pin')
        print(f'{port:9} {summary(*trees[port])}')

    stage = os.path.splitext(os.path.basename(arguments.def_file))[0]
    title = f'{design.name} {STAGES.get(stage, stage)}, clock trees'.upper()
    rows = read_rows(arguments.def_file)
    pins = read_block_pins(arguments.lefs)
    root, extension = os.path.splitext(arguments.output)
    picture(design, trees, rows, pins, arguments.width, title).write_png(arguments.output)
    picture(design, trees, rows, pins, arguments.width // 2, title).write_png(f'{root}_small{extension}')


if __name__ == '__main__':
    main()
