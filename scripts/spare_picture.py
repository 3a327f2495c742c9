#!/usr/bin/env python3
"""Picture of the spare-cell groups of kasungu_ate and their reach, from a DEF and the LEF of its cells."""

import argparse
import os
import re
import sys
from collections import defaultdict

import klayout.db as kdb
import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_of_cells  # noqa: E402
from clock_picture import read_rows  # noqa: E402
from unit_picture import CORE, INK, SRAM_FILL, STAGES, Canvas, DiePlacement, draw_srams  # noqa: E402

REACH = 150.0
SPARE_NAME = re.compile(r'spare_(\d\d)_(\w+)$')
FILL_MASTER = re.compile(r'sg13g2_(fill|decap)_\d+$')

# Group colours in turn, none of them red
GROUP_COLOURS = [(31, 90, 200), (0, 145, 60), (230, 120, 0), (140, 50, 180), (0, 145, 160), (200, 40, 140),
                 (120, 110, 0), (100, 70, 40)]
CELL = (120, 120, 120)
RESET_TAP = (20, 20, 20)


def fail(message):
    sys.exit(f'FAIL: {message}')


def point(x, y):
    return kdb.Point(round(x * 64), round(y * 64))


def ring(polygon, width):
    shape = kdb.Region(polygon)
    return shape - shape.sized(-round(width * 64))


def octagon(x0, y0, x1, y1, reach):
    """A box grown by a Manhattan distance."""
    return kdb.Polygon([point(x0 - reach, y0), point(x0, y0 - reach), point(x1, y0 - reach), point(x1 + reach, y0),
                        point(x1 + reach, y1), point(x1, y1 + reach), point(x0, y1 + reach), point(x0 - reach, y1)])


def cell_raster(design, cells, placement, oversample=2):
    """Share of each pixel that the cells cover."""
    width = int(round(placement.width))
    height = int(round(placement.height))
    cover = np.zeros((height * oversample, width * oversample), np.float32)
    scale = placement.scale * oversample
    die = design.die
    for name in cells:
        x0, y0, x1, y1 = design.box(name)
        column0 = int((x0 - die[0]) * scale)
        column1 = max(column0 + 1, int(round((x1 - die[0]) * scale)))
        row0 = int((die[3] - y1) * scale)
        row1 = max(row0 + 1, int(round((die[3] - y0) * scale)))
        cover[row0:row1, column0:column1] = 1.0
    return cover.reshape(height, oversample, width, oversample).mean(axis=(1, 3))


def draw_legend(canvas, left, top, width, text_height, figures):
    """Markers wrapped into rows, then the figures; returns the foot of the last line."""
    size = text_height * 0.85
    step = text_height * 1.2
    line = max(1.0, text_height / 14)
    entries = [('SPARE GROUP, NUMBERED', 'group'), (f'{REACH:.0f} UM REACH OF A GROUP', 'reach'),
               ('RESET TAP', 'reset'), ('DESIGN CELLS', 'cell'), ('SRAM', 'sram')]
    x, y = left, top
    for text, marker in entries:
        entry = step + text_height * 0.6 + canvas.text_size(text, size)[0]
        if x + entry > left + width:
            x, y = left, y + text_height * 2.2
        if marker == 'group':
            canvas.frame(x, y + step * 0.2, x + step, y + step * 0.8, GROUP_COLOURS[0], max(2, round(text_height / 8)))
        elif marker == 'reach':
            canvas.region(ring(octagon(x + step * 0.4, y + step * 0.4, x + step * 0.6, y + step * 0.6, step * 0.4),
                               line), GROUP_COLOURS[0])
        elif marker == 'reset':
            canvas.box(x + step * 0.3, y + step * 0.3, x + step * 0.7, y + step * 0.7, RESET_TAP)
        elif marker == 'cell':
            canvas.box(x, y, x + step, y + step, CORE)
            for offset in (0.2, 0.5, 0.8):
                canvas.box(x + step * offset - 1, y + step * (1 - offset) - 1, x + step * offset + 1,
                           y + step * (1 - offset) + 1, CELL)
        else:
            canvas.box(x, y, x + step, y + step, SRAM_FILL)
            canvas.frame(x, y, x + step, y + step, INK)
        canvas.text(x + step + text_height * 0.6, y + (step + size) / 2, text, size)
        x += entry + text_height * 2

    y += text_height * 3.4
    for number, text in enumerate(figures):
        canvas.text(left, y + text_height * 1.7 * number, text, size)
    return y + text_height * 1.7 * (len(figures) - 1)


def picture(design, groups, boxes, cells, core, width, title, figures):
    text_height = max(9.0, width / 110)
    margin = round(text_height * 2.2)
    top = round(text_height * 3.2)
    placement = DiePlacement(design.die, margin, top, width - 2 * margin)
    legend_top = top + placement.height + margin

    # Drawn on a tall canvas and cut below the legend
    canvas = Canvas(width, int(legend_top + text_height * 12))
    canvas.text(margin, text_height * 1.8, title, text_height)

    # Core, design cells and SRAMs
    core_left, core_top, core_right, core_bottom = placement.rect(core)
    canvas.box(core_left, core_top, core_right, core_bottom, CORE)
    cover = cell_raster(design, cells, placement)
    left, top_row = int(round(placement.left)), int(round(placement.top))
    area = canvas.pixels[top_row:top_row + cover.shape[0], left:left + cover.shape[1]]
    shade = np.clip(cover, 0.0, 0.35)[:, :, None]
    area[:] = area * (1.0 - shade) + np.array(CELL, np.float32) * shade
    draw_srams(canvas, design, placement, text_height * 0.8)
    canvas.frame(core_left, core_top, core_right, core_bottom, INK, max(1, round(text_height / 12)))
    canvas.frame(placement.left - 1, placement.top - 1, placement.left + placement.width + 1,
                 placement.top + placement.height + 1, INK)

    # Reach, clipped to the die so that it stays out of the title and legend
    die = kdb.Region(kdb.Box(point(placement.left, placement.top),
                             point(placement.left + placement.width, placement.top + placement.height)))
    reach = REACH * design.dbu * placement.scale
    line = max(1.0, text_height / 14)
    for group, box in sorted(boxes.items()):
        colour = GROUP_COLOURS[int(group) % len(GROUP_COLOURS)]
        canvas.region(ring(octagon(*placement.rect(box), reach), line) & die, colour, 0.6)

    # Groups, taps and numbers on top
    size = text_height * 0.75
    for group, box in sorted(boxes.items()):
        colour = GROUP_COLOURS[int(group) % len(GROUP_COLOURS)]
        x0, y0, x1, y1 = placement.rect(box)
        thickness = max(2, round(text_height / 8))
        canvas.frame(x0 - thickness, y0 - thickness, x1 + thickness, y1 + thickness, colour, thickness)
        if 'reset_tap' in groups[group]:
            tap_x0, tap_y0, tap_x1, tap_y1 = placement.rect(design.box(groups[group]['reset_tap']))
            x, y = (tap_x0 + tap_x1) / 2, (tap_y0 + tap_y1) / 2
            half = text_height * 0.35 / 2
            canvas.box(x - half, y - half, x + half, y + half, RESET_TAP)
        if y0 - thickness - size * 1.6 > placement.top:
            canvas.label((x0 + x1) / 2, y0 - thickness - size * 0.6, [group], size, colour, 'centre')
        else:
            canvas.label((x0 + x1) / 2, y1 + thickness + size * 1.4, [group], size, colour, 'centre')

    foot = draw_legend(canvas, margin, legend_top, placement.width, text_height, figures)
    canvas.pixels = canvas.pixels[:int(foot + text_height * 1.2)]
    return canvas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('lefs', nargs='+')
    parser.add_argument('--output', required=True,
                        help='PNG file; a half-size copy goes beside it as NAME_small.png and the groups as NAME.tsv')
    parser.add_argument('--width', type=int, default=2400)
    arguments = parser.parse_args()

    for path in [arguments.def_file] + arguments.lefs:
        if not os.path.isfile(path):
            fail(f'{path} not found')
    macros = unit_of_cells.read_lefs(arguments.lefs)
    design = unit_of_cells.read_def(arguments.def_file, macros)
    missing = sorted({component.master for component in design.components.values()} - set(macros))
    if missing:
        fail(f'no LEF macro for {", ".join(missing[:5])}')

    # Spare groups and the design cells they serve
    groups = defaultdict(dict)
    cells = []
    for name, component in design.components.items():
        match = SPARE_NAME.match(name)
        if match:
            groups[match.group(1)][match.group(2)] = name
        elif design.macros[component.master].kind != 'BLOCK' and not FILL_MASTER.match(component.master):
            cells.append(name)
    if not groups:
        fail(f'no spare_NN_MEMBER cell in {arguments.def_file}')
    boxes = {}
    for group, members in groups.items():
        outlines = np.array([design.box(name) for name in members.values()])
        boxes[group] = (*outlines[:, :2].min(axis=0), *outlines[:, 2:].max(axis=0))

    # Worst reach, centre of a cell to the nearest group outline
    outlines = np.array([design.box(name) for name in cells], np.float64)
    centres = (outlines[:, :2] + outlines[:, 2:]) / 2
    group_boxes = np.array(list(boxes.values()), np.float64)
    across = np.maximum(np.maximum(group_boxes[None, :, 0] - centres[:, None, 0], 0.0),
                        centres[:, None, 0] - group_boxes[None, :, 2])
    along = np.maximum(np.maximum(group_boxes[None, :, 1] - centres[:, None, 1], 0.0),
                       centres[:, None, 1] - group_boxes[None, :, 3])
    nearest = (across + along).min(axis=1) / design.dbu
    beyond = int((nearest > REACH).sum())

    rows = read_rows(arguments.def_file)
    core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows),
            max(row[3] for row in rows))
    spares = sum(len(members) for members in groups.values())
    taps = sum('reset_tap' in members for members in groups.values())
    figures = [f'{len(groups)} GROUPS, {spares:,} CELLS IN THEM, {taps} OF THEM RESET TAPS',
               f'{len(cells):,} DESIGN CELLS, WORST {nearest.max():.1f} UM FROM A GROUP OUTLINE, '
               f'{beyond} BEYOND {REACH:.0f} UM']
    print(f'{len(groups)} groups, {spares} cells in them, {taps} reset taps')
    print(f'{len(cells)} design cells, worst {nearest.max():.1f} um, {beyond} beyond {REACH:.0f} um')

    stage = os.path.splitext(os.path.basename(arguments.def_file))[0]
    title = f'{design.name} {STAGES.get(stage, stage)}, spare cell groups'.upper()
    root, extension = os.path.splitext(arguments.output)
    picture(design, groups, boxes, cells, core, arguments.width, title, figures).write_png(arguments.output)
    picture(design, groups, boxes, cells, core, arguments.width // 2, title, figures).write_png(
        f'{root}_small{extension}')

    with open(f'{root}.tsv', 'w') as table:
        table.write('group\tx_um\ty_um\tcells\n')
        for group, box in sorted(boxes.items()):
            x = (box[0] + box[2]) / 2 / design.dbu
            y = (box[1] + box[3]) / 2 / design.dbu
            table.write(f'{group}\t{x:.2f}\t{y:.2f}\t{len(groups[group])}\n')


if __name__ == '__main__':
    main()
