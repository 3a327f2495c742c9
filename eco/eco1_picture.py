#!/usr/bin/env python3
"""Picture of ECO 1's layout: start cells in grey, the cells that the ECO added in red, the places of the cells
that it removed in blue, and its new clock leaf buffers in green.

eco1_picture.py START_DEF ECO_DEF LEF.. --output PNG
"""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'scripts'))
import unit_of_cells  # noqa: E402
from unit_picture import CORE, INK, Canvas, DiePlacement, draw_srams  # noqa: E402

START = (200, 200, 200)
ADDED = (215, 40, 40)
REMOVED = (40, 90, 220)
LEAF = (20, 150, 60)


def is_fill(master):
    return master.startswith('sg13g2_fill') or master.startswith('sg13g2_decap')


def raster(boxes, placement, oversample=3):
    """Cells of each kind drawn on a finer grid and averaged down, later kinds over earlier ones."""
    width = int(round(placement.width))
    height = int(round(placement.height))
    index = np.zeros((height * oversample, width * oversample), np.uint8)
    scale = placement.scale * oversample
    die = placement.die
    for kind, box in boxes:
        x0, y0, x1, y1 = box
        column0 = int((x0 - die[0]) * scale)
        column1 = max(column0 + 1, int(round((x1 - die[0]) * scale)))
        row0 = int((die[3] - y1) * scale)
        row1 = max(row0 + 1, int(round((die[3] - y0) * scale)))
        index[row0:row1, column0:column1] = kind
    palette = np.array([CORE, START, REMOVED, ADDED, LEAF], np.uint16)
    image = palette[index].reshape(height, oversample, width, oversample, 3).sum(axis=(1, 3))
    return image.astype(np.float32) / (oversample * oversample)


def grown(box, amount):
    return box[0] - amount, box[1] - amount, box[2] + amount, box[3] + amount


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('start_def')
    parser.add_argument('eco_def')
    parser.add_argument('lefs', nargs='+')
    parser.add_argument('--output', required=True)
    parser.add_argument('--width', type=int, default=1600)
    arguments = parser.parse_args()

    macros = unit_of_cells.read_lefs(arguments.lefs)
    start = unit_of_cells.read_def(arguments.start_def, macros)
    eco = unit_of_cells.read_def(arguments.eco_def, macros)

    def cells(design):
        return {name: component for name, component in design.components.items()
                if design.macros[component.master].kind != 'BLOCK' and not is_fill(component.master)}

    start_cells = cells(start)
    eco_cells = cells(eco)
    added = sorted(set(eco_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(eco_cells))
    leaves = [name for name in added if name.startswith('eco1_clock_leaf_')]

    # Added and removed cells are drawn a little larger, so that a lone cell still shows at this scale
    boxes = [(1, start.box(name)) for name in start_cells if name in eco_cells]
    boxes += [(2, grown(start.box(name), 1.5)) for name in removed]
    boxes += [(3, grown(eco.box(name), 1.5)) for name in added if name not in leaves]
    boxes += [(4, grown(eco.box(name), 6.0)) for name in leaves]

    width = arguments.width
    text_height = max(9.0, width / 110)
    margin = round(text_height * 2.2)
    top = round(text_height * 3.2)
    placement = DiePlacement(eco.die, margin, top, width - 2 * margin)
    legend_top = top + placement.height + margin
    canvas = Canvas(width, int(legend_top + text_height * 5))
    canvas.text(margin, text_height * 1.8, f'{eco.name} ECO 1, routed layout'.upper(), text_height)
    canvas.paste(raster(boxes, placement), int(round(placement.left)), int(round(placement.top)))
    draw_srams(canvas, eco, placement, text_height * 0.8)
    canvas.frame(placement.left - 1, placement.top - 1, placement.left + placement.width + 1,
                 placement.top + placement.height + 1, INK)

    x = margin
    size = text_height * 0.85
    for colour, label in ((START, f'start cells {len(start_cells) - len(removed)}'),
                          (ADDED, f'added {len(added) - len(leaves)}'),
                          (LEAF, f'new clock leaves {len(leaves)}'),
                          (REMOVED, f'removed {len(removed)}')):
        label = label.upper()
        canvas.box(x, legend_top, x + text_height * 1.3, legend_top + text_height * 1.3, colour)
        canvas.text(x + text_height * 1.9, legend_top + (text_height * 1.3 + size) / 2, label, size)
        x += text_height * 4.5 + canvas.text_size(label, size)[0]
    canvas.write_png(arguments.output)
    print(f'start cells {len(start_cells)}, added {len(added)} ({len(leaves)} clock leaves), removed {len(removed)}')


if __name__ == '__main__':
    main()
