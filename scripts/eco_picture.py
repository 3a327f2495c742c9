#!/usr/bin/env python3
"""Picture of a metal-only ECO on the routed layout of kasungu_ate, with its wiring and the spare cells it used."""

import argparse
import math
import os
import sys
from collections import defaultdict

import klayout.db as kdb
import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_of_cells  # noqa: E402
from clock_picture import read_rows  # noqa: E402
from spare_picture import CELL, FILL_MASTER, SPARE_NAME, cell_raster, fail, point  # noqa: E402
from unit_picture import CORE, INK, SRAM_FILL, Canvas, DiePlacement, draw_srams  # noqa: E402

TITLE = "Kasungu-ATE release 1.7, ECO 2 on release 1.6's routed layout"

# Wiring from the lowest layer up, so that the upper layers lie on top
LAYER_COLOURS = {'Metal1': (150, 150, 150), 'Metal2': (31, 90, 210), 'Metal3': (0, 150, 60),
                 'Metal4': (240, 125, 0), 'Metal5': (150, 45, 190)}
SHOWN_LAYERS = ('Metal2', 'Metal3', 'Metal4', 'Metal5')
USED_SPARE = (215, 20, 40)
ON_CHANGED_NET = (20, 20, 20)
MOVED_TO_TIE = (0, 175, 215)
GROUP_OUTLINE = (165, 165, 165)
ROUTING_START = ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD')
ORIENTS = ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW')


def read_lef_names(paths):
    """Routing layers and via names of the LEFs."""
    layers = set()
    vias = set()
    for path in paths:
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) < 2:
                    continue
                keyword = words[0].upper()
                if keyword == 'LAYER' and words[-1] != ';':
                    layer = words[1]
                elif keyword == 'TYPE' and layer and words[1].rstrip(';') == 'ROUTING':
                    layers.add(layer)
                elif keyword == 'END' and words[1] == layer:
                    layer = None
                elif keyword == 'VIA' and words[-1] != ';':
                    vias.add(words[1])
    return layers, vias


def read_names_file(path):
    with open(path) as lines:
        return [line.split() for line in lines if line.strip()]


def read_wiring(path, names, layers, vias):
    """Segments ((x0, y0), (x1, y1)) of each named net by layer, from the DEF's NETS section."""
    wiring = {}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words and words[0] == 'VIAS':
                vias = vias | {entry[1] for entry in unit_of_cells.statements(lines) if entry[0] == '-'}
            elif words and words[0] == 'NETS':
                break
        for words in unit_of_cells.statements(lines):
            if words[0] == '-' and words[1] in names:
                wiring[words[1]] = net_segments(words, layers, vias)
    return wiring


def net_segments(words, layers, vias):
    segments = defaultdict(list)
    name = words[1]
    index = 2
    while index < len(words):
        if words[index] == '+' and index + 1 < len(words) and words[index + 1] in ROUTING_START:
            end = index + 2
            while end < len(words) and words[end] != '+':
                end += 1
            if end + 1 < len(words) and words[end + 1] in ('SHAPE', 'STYLE', 'MASK'):
                fail(f'net {name}: routing option + {words[end + 1]} is not read')
            statement = []
            for word in words[index + 2:end] + ['NEW']:
                if word == 'NEW':
                    route_statement(name, statement, layers, vias, segments)
                    statement = []
                else:
                    statement.append(word)
            index = end
        else:
            index += 1
    return segments


def route_statement(name, words, layers, vias, segments):
    """One routing statement: a layer, then points, patches and at most one via at its end."""
    text = ' '.join(words)
    if not words or words[0] not in layers:
        fail(f'net {name}: no routing layer at the start of "{text}"')
    layer = words[0]
    index = 1
    while index < len(words) and words[index] in ('TAPER', 'TAPERRULE', 'STYLE'):
        index += 1 if words[index] == 'TAPER' else 2
    previous = None
    via = False
    while index < len(words):
        word = words[index]
        if word == '(' and not via:
            close = words.index(')', index) if ')' in words[index:] else index
            values = words[index + 1:close]
            if len(values) not in (2, 3):
                fail(f'net {name}: unparsed point in "{text}"')
            try:
                x = previous[0] if values[0] == '*' else int(values[0])
                y = previous[1] if values[1] == '*' else int(values[1])
            except (TypeError, ValueError):
                fail(f'net {name}: unparsed point in "{text}"')
            if previous is not None and (x, y) != previous:
                segments[layer].append((previous, (x, y)))
            previous = (x, y)
            index = close + 1
        elif word == 'RECT' and previous is not None and not via:
            if len(words) < index + 7 or words[index + 1] != '(' or words[index + 6] != ')':
                fail(f'net {name}: unparsed patch in "{text}"')
            index += 7
        elif word == 'MASK':
            index += 2
        elif word in vias and previous is not None and not via:
            via = True
            index += 2 if index + 1 < len(words) and words[index + 1] in ORIENTS else 1
        else:
            fail(f'net {name}: unparsed routing statement "{text}"')
    if previous is None:
        fail(f'net {name}: no point in "{text}"')


def count(number, noun):
    return f'{number:,} {noun}' + ('' if number == 1 else 'S' if noun.isupper() else 's')


def segment_length(segment):
    (x0, y0), (x1, y1) = segment
    return math.hypot(x1 - x0, y1 - y0)


def wire_region(segments, placement, width):
    """Segments as paths `width` pixels wide with square ends, in units of 1/64 pixel."""
    region = kdb.Region()
    for (x0, y0), (x1, y1) in segments:
        ends = [point(placement.x(x0), placement.y(y0)), point(placement.x(x1), placement.y(y1))]
        half = round(width * 32)
        region.insert(kdb.Path(ends, 2 * half, half, half))
    return region.merged()


def marker(canvas, placement, box, size, colour, thickness=0, whole_cell=True):
    """A square of `size` pixels on a cell, grown to the whole cell if asked, filled or as a frame."""
    x0, y0, x1, y1 = placement.rect(box)
    centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
    half_x, half_y = size / 2, size / 2
    if whole_cell:
        half_x, half_y = max(size, x1 - x0) / 2, max(size, y1 - y0) / 2
    if thickness:
        canvas.frame(centre_x - half_x, centre_y - half_y, centre_x + half_x, centre_y + half_y, colour, thickness)
    else:
        canvas.box(centre_x - half_x, centre_y - half_y, centre_x + half_x, centre_y + half_y, colour)


def draw_legend(canvas, left, top, width, text_height, layers, figures):
    """Layer swatches and markers wrapped into rows, then the figures; returns the foot of the last line."""
    size = text_height * 0.85
    step = text_height * 1.2
    entries = [(layer.upper(), layer) for layer in layers]
    entries += [('USED SPARE', 'spare'), ('SPARE GROUP', 'group'), ('DESIGN CELL ON A CHANGED NET', 'design'),
                ('DESIGN PIN MOVED TO A SPARE TIE', 'tie'), ('DESIGN CELLS', 'cell'), ('SRAM', 'sram')]
    x, y = left, top
    for text, kind in entries:
        entry = step + text_height * 0.6 + canvas.text_size(text, size)[0]
        if x + entry > left + width:
            x, y = left, y + text_height * 2.2
        if kind in LAYER_COLOURS:
            canvas.box(x, y + step * 0.35, x + step, y + step * 0.65, LAYER_COLOURS[kind])
        elif kind == 'spare':
            canvas.box(x + step * 0.2, y + step * 0.2, x + step * 0.8, y + step * 0.8, USED_SPARE)
        elif kind == 'group':
            canvas.frame(x, y + step * 0.2, x + step, y + step * 0.8, GROUP_OUTLINE, max(1, round(text_height / 14)))
        elif kind == 'design':
            canvas.box(x + step * 0.35, y + step * 0.35, x + step * 0.65, y + step * 0.65, ON_CHANGED_NET)
        elif kind == 'tie':
            canvas.frame(x + step * 0.1, y + step * 0.1, x + step * 0.9, y + step * 0.9, MOVED_TO_TIE,
                         max(2, round(text_height / 8)))
        elif kind == 'cell':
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


def picture(design, scene, width, title, figures):
    text_height = max(9.0, width / 110)
    margin = round(text_height * 2.2)
    top = round(text_height * 3.2)
    placement = DiePlacement(design.die, margin, top, width - 2 * margin)
    legend_top = top + placement.height + margin

    # Drawn on a tall canvas and cut below the legend
    canvas = Canvas(width, int(legend_top + text_height * 14))
    canvas.text(margin, text_height * 1.8, title, text_height)

    # Core, design cells and SRAMs
    core_left, core_top, core_right, core_bottom = placement.rect(scene['core'])
    canvas.box(core_left, core_top, core_right, core_bottom, CORE)
    cover = cell_raster(design, scene['cells'], placement)
    left, top_row = int(round(placement.left)), int(round(placement.top))
    area = canvas.pixels[top_row:top_row + cover.shape[0], left:left + cover.shape[1]]
    shade = np.clip(cover, 0.0, 0.25)[:, :, None]
    area[:] = area * (1.0 - shade) + np.array(CELL, np.float32) * shade
    draw_srams(canvas, design, placement, text_height * 0.8)
    canvas.frame(core_left, core_top, core_right, core_bottom, INK, max(1, round(text_height / 12)))
    canvas.frame(placement.left - 1, placement.top - 1, placement.left + placement.width + 1,
                 placement.top + placement.height + 1, INK)

    # Every group thin and grey
    for box in scene['groups'].values():
        x0, y0, x1, y1 = placement.rect(box)
        canvas.frame(x0 - 1, y0 - 1, x1 + 1, y1 + 1, GROUP_OUTLINE, max(1, round(text_height / 14)))

    # Wiring of the changed nets
    wire_width = max(2.0, text_height / 5)
    for layer, colour in LAYER_COLOURS.items():
        canvas.region(wire_region(scene['segments'].get(layer, []), placement, wire_width), colour)

    # Cells on top of the wiring
    size = text_height * 0.3
    for name in scene['design']:
        marker(canvas, placement, design.box(name), size, ON_CHANGED_NET, whole_cell=False)
    for name in scene['ties']:
        marker(canvas, placement, design.box(name), size * 2.8, MOVED_TO_TIE, max(2, round(text_height / 8)))
    for name in scene['spares']:
        marker(canvas, placement, design.box(name), size * 1.5, USED_SPARE)

    # Numbers of the groups in use
    size = text_height * 0.75
    for group in scene['used_groups']:
        x0, y0, x1, y1 = placement.rect(scene['groups'][group])
        if y0 - size * 2.2 > placement.top:
            canvas.label((x0 + x1) / 2, y0 - size * 1.2, [group], size, USED_SPARE, 'centre')
        else:
            canvas.label((x0 + x1) / 2, y1 + size * 2.0, [group], size, USED_SPARE, 'centre')

    foot = draw_legend(canvas, margin, legend_top, placement.width, text_height, scene['layers'], figures)
    canvas.pixels = canvas.pixels[:int(foot + text_height * 1.2)]
    return canvas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file', help="the ECO's final DEF")
    parser.add_argument('changed_nets', help='nets that the ECO rewired or added, one a line as in the DEF')
    parser.add_argument('used_spares', help='spare instances that the ECO used, and "INSTANCE PIN" lines for '
                                            'design pins moved onto a spare tie')
    parser.add_argument('lefs', nargs='+')
    parser.add_argument('--output', required=True, help='PNG file; a half-size copy goes beside it as NAME_small.png')
    parser.add_argument('--width', type=int, default=2400)
    parser.add_argument('--title', default=TITLE)
    arguments = parser.parse_args()

    for path in [arguments.def_file, arguments.changed_nets, arguments.used_spares] + arguments.lefs:
        if not os.path.isfile(path):
            fail(f'{path} not found')

    # Changed nets, used spares and moved pins
    changed = []
    for words in read_names_file(arguments.changed_nets):
        if len(words) != 1:
            fail(f'{arguments.changed_nets}: not a net name: {" ".join(words)}')
        changed.append(words[0])
    changed = list(dict.fromkeys(changed))
    if not changed:
        fail(f'{arguments.changed_nets} names no net')
    spares = []
    moved = []
    for words in read_names_file(arguments.used_spares):
        if len(words) == 1 and SPARE_NAME.match(words[0]):
            spares.append(words[0])
        elif len(words) == 2 and not SPARE_NAME.match(words[0]):
            moved.append(tuple(words))
        else:
            fail(f'{arguments.used_spares}: neither a spare nor "INSTANCE PIN": {" ".join(words)}')
    spares = list(dict.fromkeys(spares))
    if not spares:
        fail(f'{arguments.used_spares} names no spare')

    macros = unit_of_cells.read_lefs(arguments.lefs)
    layers, vias = read_lef_names(arguments.lefs)
    design = unit_of_cells.read_def(arguments.def_file, macros)
    missing = sorted({component.master for component in design.components.values()} - set(macros))
    if missing:
        fail(f'no LEF macro for {", ".join(missing[:5])}')
    absent = [name for name in changed if name not in design.nets]
    if absent:
        fail(f'{count(len(absent), "changed net")} not in {arguments.def_file}, first {", ".join(absent[:3])}')
    absent = [name for name in spares + [instance for instance, _ in moved] if name not in design.components]
    if absent:
        fail(f'{count(len(absent), "used cell")} not in {arguments.def_file}, first {", ".join(absent[:3])}')
    changed_pins = {pin for name in changed for pin in design.nets[name]}
    stray = [f'{instance} {pin}' for instance, pin in moved if (instance, pin) not in changed_pins]
    if stray:
        fail(f'moved pin {stray[0]} is not on a changed net')

    # Groups, design cells and the design cells on the changed nets
    members = defaultdict(list)
    cells = []
    for name, component in design.components.items():
        match = SPARE_NAME.match(name)
        if match:
            members[match.group(1)].append(name)
        elif design.macros[component.master].kind != 'BLOCK' and not FILL_MASTER.match(component.master):
            cells.append(name)
    groups = {}
    for group, names in members.items():
        outlines = np.array([design.box(name) for name in names])
        groups[group] = (*outlines[:, :2].min(axis=0), *outlines[:, 2:].max(axis=0))
    used_groups = sorted({SPARE_NAME.match(name).group(1) for name in spares})
    on_changed = sorted({instance for instance, _ in changed_pins
                         if instance != 'PIN' and not SPARE_NAME.match(instance)})

    # Wiring and its length by layer
    wiring = read_wiring(arguments.def_file, set(changed), layers, vias)
    segments = defaultdict(list)
    for net in wiring.values():
        for layer, pieces in net.items():
            segments[layer].extend(pieces)
    unknown = sorted(set(segments) - set(LAYER_COLOURS))
    if unknown:
        fail(f'changed nets drawn on {", ".join(unknown)}, which the picture has no colour for')
    lengths = {layer: sum(map(segment_length, pieces)) / design.dbu for layer, pieces in segments.items()}
    shown = [layer for layer in LAYER_COLOURS if layer in SHOWN_LAYERS or lengths.get(layer)]
    unrouted = [name for name in changed if not wiring.get(name)]

    rows = read_rows(arguments.def_file)
    core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows),
            max(row[3] for row in rows))
    total = sum(lengths.values())
    by_layer = ', '.join(f'{layer.upper()} {lengths.get(layer, 0.0):,.1f}' for layer in shown)
    figures = [f'{count(len(changed), "CHANGED NET")}, {total:,.1f} UM OF WIRE ({by_layer} UM), '
               f'{len(unrouted)} OF THEM WITHOUT WIRING',
               f'{count(len(spares), "USED SPARE")} IN {len(used_groups)} OF {count(len(groups), "GROUP")}, '
               f'{count(len(on_changed), "DESIGN CELL")} ON THE CHANGED NETS, '
               f'{count(len(moved), "DESIGN PIN")} MOVED TO A SPARE TIE']
    print(f'{len(changed)} changed nets, {total:.1f} um of wire, {len(unrouted)} of them without wiring'
          + (f' ({", ".join(unrouted)})' if unrouted else ''))
    for layer in shown:
        print(f'  {layer:8} {len(segments.get(layer, [])):5} segments {lengths.get(layer, 0.0):9.1f} um')
    print(f'{len(spares)} used spares in {len(used_groups)} of {len(groups)} groups ({", ".join(used_groups)})')
    print(f'{count(len(on_changed), "design cell")} on the changed nets, '
          f'{count(len(moved), "design pin")} moved to a spare tie'
          + (f' ({", ".join(" ".join(pin) for pin in moved)})' if moved else ''))

    scene = {'core': core, 'cells': cells, 'groups': groups, 'used_groups': used_groups, 'segments': segments,
             'layers': shown, 'design': on_changed, 'ties': sorted({instance for instance, _ in moved}),
             'spares': spares}
    title = arguments.title.upper()
    root, extension = os.path.splitext(arguments.output)
    picture(design, scene, arguments.width, title, figures).write_png(arguments.output)
    picture(design, scene, arguments.width // 2, title, figures).write_png(f'{root}_small{extension}')


if __name__ == '__main__':
    main()
