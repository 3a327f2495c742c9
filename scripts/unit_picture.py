#!/usr/bin/env python3
"""Placement picture of kasungu_ate with every standard cell coloured by its unit."""

import argparse
import os
import re
import sys
import zlib
from collections import Counter, defaultdict

import klayout.db as kdb
import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_of_cells  # noqa: E402

INK = (40, 40, 40)
PAPER = (255, 255, 255)
CORE = (247, 247, 247)
SRAM_FILL = (232, 232, 232)
STAGES = {'place': 'after global placement', 'cts': 'after the clock tree', 'grt': 'after global route',
          'final': 'final layout'}


class Canvas:
    """RGB picture with boxes and text. Text is drawn in KLayout's stick font, which has capitals only."""

    font = kdb.TextGenerator.default_generator()
    capital = font.text('H', 0.001, 1.0).bbox().height()

    def __init__(self, width, height, background=PAPER):
        self.pixels = np.empty((height, width, 3), np.float32)
        self.pixels[:] = background

    def box(self, x0, y0, x1, y1, colour, alpha=1.0):
        x0, y0, x1, y1 = (int(round(value)) for value in (x0, y0, x1, y1))
        area = self.pixels[max(0, y0):max(0, y1), max(0, x0):max(0, x1)]
        area[:] = area * (1.0 - alpha) + np.array(colour, np.float32) * alpha

    def frame(self, x0, y0, x1, y1, colour, width=1):
        self.box(x0, y0, x1, y0 + width, colour)
        self.box(x0, y1 - width, x1, y1, colour)
        self.box(x0, y0, x0 + width, y1, colour)
        self.box(x1 - width, y0, x1, y1, colour)

    def paste(self, image, x, y):
        height, width = image.shape[:2]
        self.pixels[y:y + height, x:x + width] = image

    # Shapes as a KLayout region in units of 1/64 pixel, y downwards
    def region(self, region, colour, alpha=1.0):
        if region.is_empty():
            return
        unit = 64
        bounds = region.bbox()
        x0 = max(0, bounds.left // unit)
        y0 = max(0, bounds.bottom // unit)
        x1 = min(self.pixels.shape[1], -(-bounds.right // unit))
        y1 = min(self.pixels.shape[0], -(-bounds.top // unit))
        if x1 <= x0 or y1 <= y0:
            return
        cover = np.array(region.rasterize(kdb.Point(x0 * unit, y0 * unit), kdb.Vector(unit, unit),
                                          kdb.Vector(unit, unit), x1 - x0, y1 - y0), np.float32)
        cover = np.clip(cover / (unit * unit), 0.0, 1.0)[:, :, None] * alpha
        area = self.pixels[y0:y1, x0:x1]
        area[:] = area * (1.0 - cover) + np.array(colour, np.float32) * cover

    @classmethod
    def text_size(cls, text, height):
        return cls.font.text(text, 0.001, 1.0).bbox().width() * height / cls.capital, height

    @classmethod
    def wrap(cls, text, height, width):
        lines = ['']
        for word in text.split():
            line = f'{lines[-1]} {word}'.strip()
            if lines[-1] and cls.text_size(line, height)[0] > width:
                lines.append(word)
            else:
                lines[-1] = line
        return lines

    def text(self, x, y, text, height, colour=INK, anchor='left'):
        """Writes text with its capitals `height` pixels high and their foot at y."""
        scale = height * 64 / self.capital
        width = self.text_size(text, height)[0]
        if anchor == 'centre':
            x -= width / 2
        elif anchor == 'right':
            x -= width
        # Glyphs grow upwards from their foot, and the picture's rows grow downwards
        transform = kdb.ICplxTrans(scale, 0.0, True, kdb.Vector(round(x * 64), round(y * 64)))
        self.region(self.font.text(text, 0.001, 1.0).transformed(transform), colour)

    def label(self, x, y, lines, height, colour=INK, anchor='left', backing=PAPER):
        width = max(self.text_size(line, height)[0] for line in lines)
        left = x - width / 2 if anchor == 'centre' else x - width if anchor == 'right' else x
        step = height * 1.6
        pad = height * 0.4
        self.box(left - pad, y - height - pad, left + width + pad, y + step * (len(lines) - 1) + pad, backing, 0.8)
        for index, line in enumerate(lines):
            self.text(x, y + step * index, line, height, colour, anchor)

    def write_png(self, path):
        image = np.clip(np.rint(self.pixels), 0, 255).astype(np.uint8)
        height, width = image.shape[:2]
        rows = np.concatenate([np.zeros((height, 1), np.uint8), image.reshape(height, width * 3)], axis=1)

        def chunk(kind, data):
            body = kind + data
            return len(data).to_bytes(4, 'big') + body + zlib.crc32(body).to_bytes(4, 'big')

        header = width.to_bytes(4, 'big') + height.to_bytes(4, 'big') + bytes([8, 2, 0, 0, 0])
        with open(path, 'wb') as png:
            png.write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', header) + chunk(b'IDAT', zlib.compress(rows.tobytes(), 6))
                      + chunk(b'IEND', b''))


class DiePlacement:
    """Maps die coordinates to the pixels of a picture."""

    def __init__(self, die, left, top, width):
        self.die = die
        self.left = left
        self.top = top
        self.scale = width / (die[2] - die[0])
        self.width = width
        self.height = (die[3] - die[1]) * self.scale

    def x(self, value):
        return self.left + (value - self.die[0]) * self.scale

    def y(self, value):
        return self.top + (self.die[3] - value) * self.scale

    def rect(self, box):
        return self.x(box[0]), self.y(box[3]), self.x(box[2]), self.y(box[1])


def cell_raster(design, units, placement, oversample=3):
    """Standard cells drawn at a finer grid and averaged down, so that cells under a pixel still blend in."""
    width = int(round(placement.width))
    height = int(round(placement.height))
    index = np.zeros((height * oversample, width * oversample), np.uint8)
    order = {key: number + 1 for number, key in enumerate(unit_of_cells.UNIT_KEYS)}
    scale = placement.scale * oversample
    die = design.die
    for name, component in design.components.items():
        if design.macros[component.master].kind == 'BLOCK':
            continue
        x0, y0, x1, y1 = design.box(name)
        column0 = int((x0 - die[0]) * scale)
        column1 = max(column0 + 1, int(round((x1 - die[0]) * scale)))
        row0 = int((die[3] - y1) * scale)
        row1 = max(row0 + 1, int(round((die[3] - y0) * scale)))
        index[row0:row1, column0:column1] = order[units[name][0]]
    palette = np.array([CORE] + [unit_of_cells.UNIT_COLOURS[key] for key in unit_of_cells.UNIT_KEYS], np.uint16)
    image = palette[index].reshape(height, oversample, width, oversample, 3).sum(axis=(1, 3))
    return image.astype(np.float32) / (oversample * oversample)


def port_unit(design, units, port):
    """Unit of the cells that a port drives, or of the cell that drives it."""
    found = Counter()
    for instance, pin in design.nets.get(port.net, []):
        if instance != 'PIN' and instance in units:
            found[units[instance][0]] += 1
    if port.net in design.clock_nets:
        return 'clock_tree'
    return found.most_common(1)[0][0] if found else 'other'


def edge_of(design, port):
    die = design.die
    distances = {'left': port.x - die[0], 'right': die[2] - port.x, 'bottom': port.y - die[1], 'top': die[3] - port.y}
    return min(distances, key=distances.get)


def interface_of(name):
    base = re.sub(r'\[\d+\]$', '', name)
    match = re.match(r'(pixel\d|flag\d|ring_in|ring_out)_', base)
    return match.group(1) if match else base


def draw_ports(canvas, design, units, placement, length, thickness, text_height):
    """Ports as ticks outside the die edge in their unit's colour, with one label for each cluster of them."""
    clusters = defaultdict(list)
    for name, port in sorted(design.ports.items()):
        colour = unit_of_cells.UNIT_COLOURS[port_unit(design, units, port)]
        edge = edge_of(design, port)
        x, y = placement.x((port.box[0] + port.box[2]) / 2), placement.y((port.box[1] + port.box[3]) / 2)
        half = thickness / 2
        if edge == 'left':
            canvas.box(placement.x(design.die[0]) - length, y - half, placement.x(design.die[0]), y + half, colour)
        elif edge == 'right':
            canvas.box(placement.x(design.die[2]), y - half, placement.x(design.die[2]) + length, y + half, colour)
        elif edge == 'top':
            canvas.box(x - half, placement.y(design.die[3]) - length, x + half, placement.y(design.die[3]), colour)
        else:
            canvas.box(x - half, placement.y(design.die[1]), x + half, placement.y(design.die[1]) + length, colour)
        clusters[edge].append((x if edge in ('top', 'bottom') else y, name))

    gap = 12 * text_height
    for edge, entries in clusters.items():
        entries.sort()
        groups = [[entries[0]]]
        for entry in entries[1:]:
            if entry[0] - groups[-1][-1][0] > gap:
                groups.append([])
            groups[-1].append(entry)
        for group in groups:
            names = list(dict.fromkeys(interface_of(name) for _, name in group))
            if len(group) == 1:
                names = [group[0][1]]
            middle = (group[0][0] + group[-1][0]) / 2
            if edge in ('top', 'bottom'):
                reach = max(canvas.text_size(name.upper(), text_height)[0] for name in names) / 2 + text_height
                middle = min(max(middle, placement.left + reach), placement.left + placement.width - reach)
            inset = length * 0.6 + text_height
            lines = [name.upper() for name in names]
            if edge == 'left':
                canvas.label(placement.x(design.die[0]) + inset, middle, lines, text_height)
            elif edge == 'right':
                canvas.label(placement.x(design.die[2]) - inset, middle, lines, text_height, anchor='right')
            elif edge == 'top':
                canvas.label(middle, placement.y(design.die[3]) + inset + text_height, lines, text_height,
                             anchor='centre')
            else:
                canvas.label(middle, placement.y(design.die[1]) - inset - text_height * 1.6 * (len(lines) - 1),
                             lines, text_height, anchor='centre')


def draw_srams(canvas, design, placement, text_height):
    for name, component in sorted(design.components.items()):
        macro = design.macros[component.master]
        if macro.kind != 'BLOCK':
            continue
        x0, y0, x1, y1 = placement.rect(design.box(name))
        canvas.box(x0, y0, x1, y1, SRAM_FILL)
        canvas.frame(x0, y0, x1, y1, INK, max(1, round(text_height / 6)))
        size = re.search(r'(\d+x\d+)', component.master)
        lines = [name.split('.')[0].upper()] + ([size.group(1).upper()] if size else [])
        canvas.label((x0 + x1) / 2, (y0 + y1) / 2, lines, text_height, anchor='centre', backing=SRAM_FILL)


def draw_legend(canvas, left, top, width, text_height, counts):
    """Swatches with their unit and cell count, wrapped into rows; returns the foot of the last row."""
    swatch = text_height * 1.3
    size = text_height * 0.85
    x, y = left, top
    for key in unit_of_cells.UNIT_KEYS:
        label = f'{unit_of_cells.UNIT_LABELS[key]} {counts.get(key, 0)}'.upper()
        entry = swatch + text_height * 0.6 + canvas.text_size(label, size)[0] + text_height * 2.2
        if x + entry - text_height * 2.2 > left + width:
            x, y = left, y + text_height * 2.4
        canvas.box(x, y, x + swatch, y + swatch, unit_of_cells.UNIT_COLOURS[key])
        canvas.text(x + swatch + text_height * 0.6, y + (swatch + size) / 2, label, size)
        x += entry
    return y + swatch


def picture(design, units, width, title, note):
    text_height = max(9.0, width / 110)
    margin = round(text_height * 2.2)
    top = round(text_height * 3.2)
    placement = DiePlacement(design.die, margin, top, width - 2 * margin)
    legend_top = top + placement.height + margin + text_height * 0.4
    counts = Counter(unit for unit, _ in units.values())

    # Legend drawn once on a scratch canvas to learn its height
    scratch = Canvas(width, int(legend_top + text_height * 12))
    legend_foot = draw_legend(scratch, margin, legend_top, placement.width, text_height, counts)
    note_lines = Canvas.wrap(note, text_height * 0.7, placement.width)
    height = int(legend_foot + text_height * (2.2 + 1.2 * len(note_lines)))
    canvas = Canvas(width, height)

    canvas.text(margin, text_height * 1.8, title, text_height)
    canvas.paste(cell_raster(design, units, placement), int(round(placement.left)), int(round(placement.top)))
    draw_srams(canvas, design, placement, text_height * 0.8)
    canvas.frame(placement.left - 1, placement.top - 1, placement.left + placement.width + 1,
                 placement.top + placement.height + 1, INK)
    draw_ports(canvas, design, units, placement, margin * 0.8, max(2.0, text_height / 4), text_height * 0.7)
    draw_legend(canvas, margin, legend_top, placement.width, text_height, counts)
    for number, line in enumerate(note_lines):
        canvas.text(margin, legend_foot + text_height * (2.0 + 1.2 * number), line, text_height * 0.7)
    return canvas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('lefs', nargs='+')
    parser.add_argument('--output', required=True, help='PNG file; a half-size copy goes beside it as NAME_small.png')
    parser.add_argument('--width', type=int, default=1600)
    parser.add_argument('--table', help='instance, master, unit and how it was found')
    arguments = parser.parse_args()

    design = unit_of_cells.read_def(arguments.def_file, unit_of_cells.read_lefs(arguments.lefs))
    units = unit_of_cells.attribute(design)
    stage = os.path.splitext(os.path.basename(arguments.def_file))[0]
    title = f'{design.name} {STAGES.get(stage, stage)}, cells by unit'.upper()
    note = ('Registers, clock gates and SRAMs by name. Other cells take the unit of the nearest one that they feed, '
            'else of the nearest one that feeds them.').upper()

    root, extension = os.path.splitext(arguments.output)
    picture(design, units, arguments.width, title, note).write_png(arguments.output)
    picture(design, units, arguments.width // 2, title, note).write_png(f'{root}_small{extension}')

    if arguments.table:
        unit_of_cells.write_table(design, units, arguments.table)
    hows = Counter(units.values())
    for key in unit_of_cells.UNIT_KEYS:
        parts = ', '.join(f'{how} {count}' for (unit, how), count in sorted(hows.items()) if unit == key)
        print(f'{key:18} {sum(count for (unit, _), count in hows.items() if unit == key):6}  {parts}')


if __name__ == '__main__':
    main()
