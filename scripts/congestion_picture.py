#!/usr/bin/env python3
"""Map of the global route's usage per gcell, from the table of tools/congestion.tcl and the DEF of the same stage."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_of_cells  # noqa: E402
from unit_picture import INK, Canvas, DiePlacement  # noqa: E402

# Colour scale from empty to full, and the colours above it and of gcells without a free track
SCALE = [(0.0, (255, 255, 217)), (0.25, (254, 217, 118)), (0.5, (253, 141, 60)), (0.75, (227, 26, 28)),
         (1.0, (128, 0, 38))]
OVERFLOW = (20, 20, 20)
BLOCKED = (170, 170, 170)
TICKS = (0.0, 0.25, 0.5, 0.75, 1.0)


def read_table(path):
    grid = {}
    cells = {}
    with open(path) as table:
        for line in table:
            if line.startswith('# gcell columns'):
                grid['x'] = [int(value) for value in line.split(':', 1)[1].split()]
            elif line.startswith('# gcell rows'):
                grid['y'] = [int(value) for value in line.split(':', 1)[1].split()]
            elif not line.startswith(('#', 'layer\t')) and line.strip():
                layer, column, row, capacity, usage, blocked = line.split('\t')
                cells.setdefault(layer, []).append((int(column), int(row), float(capacity), float(usage),
                                                    float(blocked)))
    if 'x' not in grid or 'y' not in grid or not cells:
        sys.exit(f'FAIL: no gcell grid or no gcells in {path}')
    layers = {}
    for layer, entries in cells.items():
        capacity, usage, blocked = np.zeros((3, len(grid['y']), len(grid['x'])))
        for column, row, tracks, used, taken in entries:
            capacity[row, column], usage[row, column], blocked[row, column] = tracks, used, taken
        layers[layer] = {'wires': np.maximum(usage - blocked, 0.0), 'free': np.maximum(capacity - blocked, 0.0)}
    return grid, layers


def ratio(layers, names):
    """Wire tracks over free tracks per gcell, on the fullest of the named layers; NaN where none is free."""
    stack = []
    for name in names:
        free = layers[name]['free']
        with np.errstate(divide='ignore', invalid='ignore'):
            stack.append(np.where(free > 0, layers[name]['wires'] / free, np.nan))
    stack = np.array(stack)
    fullest = np.full(stack.shape[1:], np.nan)
    open_anywhere = ~np.all(np.isnan(stack), axis=0)
    fullest[open_anywhere] = np.nanmax(stack[:, open_anywhere], axis=0)
    return fullest


def colours(values):
    result = np.empty(values.shape + (3,), np.float32)
    clipped = np.clip(np.nan_to_num(values), 0.0, 1.0)
    positions = [stop for stop, _ in SCALE]
    for channel in range(3):
        result[..., channel] = np.interp(clipped, positions, [colour[channel] for _, colour in SCALE])
    result[values > 1.0] = OVERFLOW
    result[np.isnan(values)] = BLOCKED
    return result


def draw_map(canvas, design, grid, values, placement):
    """Paints every pixel of the die in the colour of the gcell under its centre."""
    width, height = int(round(placement.width)), int(round(placement.height))
    xs = design.die[0] + (np.arange(width) + 0.5) / placement.scale
    ys = design.die[3] - (np.arange(height) + 0.5) / placement.scale
    columns = np.clip(np.searchsorted(grid['x'], xs, side='right') - 1, 0, len(grid['x']) - 1)
    rows = np.clip(np.searchsorted(grid['y'], ys, side='right') - 1, 0, len(grid['y']) - 1)
    canvas.paste(colours(values)[rows][:, columns], int(round(placement.left)), int(round(placement.top)))


def dashed_frame(canvas, x0, y0, x1, y1, colour, dash, width=1):
    for start in np.arange(x0, x1, 2 * dash):
        canvas.box(start, y0, min(start + dash, x1), y0 + width, colour)
        canvas.box(start, y1 - width, min(start + dash, x1), y1, colour)
    for start in np.arange(y0, y1, 2 * dash):
        canvas.box(x0, start, x0 + width, min(start + dash, y1), colour)
        canvas.box(x1 - width, start, x1, min(start + dash, y1), colour)


def draw_srams(canvas, design, placement, text_height, names=True):
    line = max(1, round(text_height / 6))
    for kind, box in design.blockages:
        if kind == 'hard':
            x0, y0, x1, y1 = placement.rect(box)
            dashed_frame(canvas, x0, y0, x1, y1, INK, max(2, text_height / 3), line)
    for name, component in sorted(design.components.items()):
        if design.macros[component.master].kind != 'BLOCK':
            continue
        x0, y0, x1, y1 = placement.rect(design.box(name))
        canvas.frame(x0, y0, x1, y1, INK, line + 1)
        if names:
            canvas.label((x0 + x1) / 2, (y0 + y1 + text_height) / 2, [name.split('.')[0].upper()], text_height,
                         anchor='centre')


def draw_scale(canvas, left, top, length, text_height, title):
    """Colour bar from 0 to 100%, with boxes for overflow and for gcells without free tracks."""
    bar = text_height * 1.2
    steps = np.linspace(0.0, 1.0, int(length))
    strip = np.repeat(colours(steps)[None, :, :], int(bar), axis=0)
    canvas.paste(strip, int(left), int(top))
    canvas.frame(int(left) - 1, int(top) - 1, int(left) + int(length) + 1, int(top) + int(bar) + 1, INK)
    for tick in TICKS:
        x = left + tick * (length - 1)
        canvas.box(x - 0.5, top + bar, x + 0.5, top + bar + text_height * 0.4, INK)
        canvas.text(x, top + bar + text_height * 1.6, f'{tick:.0%}', text_height * 0.8, anchor='centre')
    x = left + length + text_height * 2
    for colour, name in ((OVERFLOW, 'over 100%'), (BLOCKED, 'no free track')):
        canvas.box(x, top, x + bar, top + bar, colour)
        canvas.text(x + bar + text_height * 0.5, top + bar - (bar - text_height * 0.8) / 2, name.upper(),
                    text_height * 0.8)
        x += bar + canvas.text_size(name.upper(), text_height * 0.8)[0] + text_height * 2
    canvas.text(x + text_height, top + bar - (bar - text_height * 0.8) / 2, title.upper(), text_height * 0.8)


def summary(design, grid, layers, names):
    values = ratio(layers, names)
    worst = np.nanmax(values)
    row, column = np.unravel_index(np.nanargmax(values), values.shape)
    x = grid['x'][column] / design.dbu
    y = grid['y'][row] / design.dbu
    usage = {name: layers[name]['wires'].sum() / layers[name]['free'].sum() for name in names}
    return {'worst': worst, 'at': (x, y), 'full90': int(np.sum(values >= 0.9)), 'over': int(np.sum(values > 1.0)),
            'gcells': int(np.sum(~np.isnan(values))), 'usage': usage}


def map_picture(design, grid, layers, width, title, caption):
    text_height = max(9.0, width / 110)
    margin = round(text_height * 1.5)
    top = round(text_height * 3.2)
    placement = DiePlacement(design.die, margin, top, width - 2 * margin)
    scale_top = top + placement.height + text_height * 1.6
    caption_lines = Canvas.wrap(caption, text_height * 0.7, placement.width)
    height = int(scale_top + text_height * (5.6 + 1.2 * len(caption_lines)))
    canvas = Canvas(width, height)

    canvas.text(margin, text_height * 1.8, title, text_height)
    draw_map(canvas, design, grid, ratio(layers, list(layers)), placement)
    draw_srams(canvas, design, placement, text_height * 0.8)
    canvas.frame(placement.left - 1, placement.top - 1, placement.left + placement.width + 1,
                 placement.top + placement.height + 1, INK)
    draw_scale(canvas, margin, scale_top, min(placement.width * 0.35, 40 * text_height), text_height,
               'fullest layer per gcell, SRAM halos dashed')
    for number, line in enumerate(caption_lines):
        canvas.text(margin, scale_top + text_height * (5.0 + 1.2 * number), line, text_height * 0.7)
    return canvas


def layer_picture(design, grid, layers, width, title):
    """One panel for each layer, two to a row."""
    text_height = max(9.0, width / 110)
    margin = round(text_height * 1.5)
    panel = (width - 3 * margin) / 2
    scale = panel / (design.die[2] - design.die[0])
    panel_height = (design.die[3] - design.die[1]) * scale
    step = panel_height + text_height * 3.4
    top = text_height * 3.2
    rows = (len(layers) + 1) // 2
    canvas = Canvas(width, int(top + rows * step + text_height * 5))
    canvas.text(margin, text_height * 1.8, title, text_height)
    for number, name in enumerate(layers):
        left = margin + (number % 2) * (panel + margin)
        panel_top = top + (number // 2) * step + text_height * 2.0
        placement = DiePlacement(design.die, left, panel_top, panel)
        usage = layers[name]['wires'].sum() / layers[name]['free'].sum()
        canvas.text(left, panel_top - text_height * 0.6, f'{name} {usage:.1%} of free tracks'.upper(),
                    text_height * 0.85)
        draw_map(canvas, design, grid, ratio(layers, [name]), placement)
        draw_srams(canvas, design, placement, text_height * 0.6, names=False)
        canvas.frame(placement.left - 1, placement.top - 1, placement.left + placement.width + 1,
                     placement.top + placement.height + 1, INK)
    draw_scale(canvas, margin, top + rows * step + text_height * 0.4, min(panel * 0.7, 40 * text_height),
               text_height, 'wire tracks over free tracks')
    return canvas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('table', help='gcell table of tools/congestion.tcl')
    parser.add_argument('def_file')
    parser.add_argument('lefs', nargs='+')
    parser.add_argument('--output', required=True,
                        help='PNG file; NAME_small.png and NAME_layers.png are written beside it')
    parser.add_argument('--width', type=int, default=1600)
    arguments = parser.parse_args()

    design = unit_of_cells.read_def(arguments.def_file, unit_of_cells.read_lefs(arguments.lefs))
    grid, layers = read_table(arguments.table)
    facts = summary(design, grid, layers, list(layers))
    gcell = (grid['x'][1] - grid['x'][0]) / design.dbu
    title = f'{design.name} global route, wire tracks over free tracks per gcell'.upper()
    caption = (f"The flow's global route as stored in grt.odb, on {gcell:g} um gcells of {', '.join(layers)}. "
               'Free tracks are those that the SRAMs, supply stripes and layer adjustments leave. '
               f"Fullest gcell {facts['worst']:.0%} at ({facts['at'][0]:g}, {facts['at'][1]:g}) um, "
               f"{facts['full90']} gcells at 90% or more, {facts['over']} over 100%.").upper()

    root, extension = os.path.splitext(arguments.output)
    map_picture(design, grid, layers, arguments.width, title, caption).write_png(arguments.output)
    map_picture(design, grid, layers, arguments.width // 2, title, caption).write_png(f'{root}_small{extension}')
    layer_picture(design, grid, layers, arguments.width, title).write_png(f'{root}_layers{extension}')

    print(f"fullest gcell {facts['worst']:.1%} at ({facts['at'][0]:g}, {facts['at'][1]:g}) um; "
          f"{facts['full90']} of {facts['gcells']} gcells at 90% or more, {facts['over']} over 100%")
    for name, usage in facts['usage'].items():
        print(f'{name:10} {usage:6.1%} of free tracks')


if __name__ == '__main__':
    main()
