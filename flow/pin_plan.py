#!/usr/bin/env python3
"""Writes a level's fixed pin plan from its outline description (flow/levels/LEVEL.mk) and the groups below."""

import os
import re
import sys

# Core site and the track grid of the pin layers (flow/make_tracks.tcl)
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK = {"Metal3": 0.42, "Metal4": 0.48}

# Four tracks between neighbouring pins, so that every pin has a free track on each side
PITCH_TRACKS = 4

# Lane 0's pins start this far above the band's centre line, and lane 1's stand one fixed shift below them,
# so that the difference-image block reaches both lanes by the same shift on every outline
PIXEL_GAP = 18.0
PIXEL_LANE_SHIFT_TRACKS = 194

SRAM_COUNT = "RM_IHPSG13_2P_256x16_c2_bm_bist"
SRAM_SUM = "RM_IHPSG13_2P_256x32_c2_bm_bist"


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


# Pixel and flag lanes, listed from the top of each group down
def pixel_lane(lane):
    return [f"pixel{lane}_tvalid", f"pixel{lane}_tuser", f"pixel{lane}_tlast"] + bus(f"pixel{lane}_tdata", 25)[::-1]


def flag_lane(lane):
    return [f"flag{lane}_tvalid", f"flag{lane}_tuser", f"flag{lane}_tlast"] + bus(f"flag{lane}_tdata", 17)[::-1]


# North edge from west to east; None leaves a track pair free beside a clock or reset
RING_GROUP = (["ring_in_valid", "ring_in_first"] + bus("ring_in_data", 16)
              + [None, "ring_rst_n", None, "ring_clk", None]
              + ["ring_out_valid", "ring_out_first"] + bus("ring_out_data", 16)
              + [None, "scan_in[7]", "scan_out[7]"])
PIXEL_GROUP = (["pix_rst_n", None, "pix_clk", None, "scan_en", "scan_mode"]
               + bus("scan_in", 7) + bus("scan_out", 7))


def read_level(path):
    """NAME = value lines of a level description."""
    settings = {}
    with open(path, encoding="utf-8") as file:
        for number, line in enumerate(file, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"([A-Z][A-Z0-9_]*)\s*=\s*(.*)", line)
            if not match:
                sys.exit(f"{path}:{number}: not a NAME = value line: {line}")
            settings[match.group(1)] = match.group(2).strip()
    return settings


def sram_size(name):
    """Width and height of a kit SRAM from its LEF, in nm."""
    path = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef", f"{name}.lef")
    with open(path, encoding="utf-8") as file:
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", file.read(), re.M)
    if not size:
        sys.exit(f"{path} has no SIZE")
    return nm(size.group(1)), nm(size.group(2))


def nm(value):
    return round(float(value) * 1000)


def up(value, step):
    return -(-value // step) * step


def outline(level):
    """Die, core, centre band and north window of a level, in um, as flow/floorplan.tcl draws them."""
    site = nm(SITE_WIDTH)
    row = nm(ROW_HEIGHT)
    margin = nm(level["CORE_MARGIN"])
    core_width, core_height = (nm(value) for value in level["FROZEN_CORE_UM"].split())
    count_width, sram_height = sram_size(SRAM_COUNT)
    sum_width, _ = sram_size(SRAM_SUM)
    halo = nm(level["HALO_OUTER"])

    core_x0 = up(margin, site)
    core_y0 = up(margin, row)
    core_x1 = core_x0 + core_width
    core_y1 = core_y0 + core_height
    die_x1 = up(core_x1 + margin, site)
    die_y1 = up(core_y1 + margin, row)
    frozen_die = tuple(nm(value) for value in level["FROZEN_DIE_UM"].split())
    if (die_x1, die_y1) != frozen_die:
        sys.exit(f"the core and margin give a die of {die_x1 / 1000} x {die_y1 / 1000} um, "
                 f"not the level's {level['FROZEN_DIE_UM']} um")

    stack_height = 2 * sram_height + nm(level["STACK_CHANNEL"])
    count_x = core_x0 + nm(level["STACK_WEST_COLUMN"])
    sum_x = up(count_x + count_width + halo, site)
    return {
        "die_width": die_x1 / 1000,
        "core_bottom": core_y0 / 1000,
        "core_top": core_y1 / 1000,
        "band_bottom": (core_y0 + stack_height + halo) / 1000,
        "band_top": (core_y1 - stack_height - halo) / 1000,
        "north_west": max(die_x1 / 2, sum_x + sum_width + halo) / 1000,
        "north_east": (die_x1 - margin) / 1000,
    }


def snap(value, layer):
    step = TRACK[layer]
    return round(round(value / step) * step, 2)


def column(names, top, layer):
    """Positions from the top of a west or east group downwards."""
    step = PITCH_TRACKS * TRACK[layer]
    top = snap(top, layer)
    return [(name, round(top - index * step, 2)) for index, name in enumerate(names)]


def row(names, west, layer):
    step = PITCH_TRACKS * TRACK[layer]
    west = snap(west, layer)
    return [(name, round(west + index * step, 2)) for index, name in enumerate(names) if name is not None]


def main(level_path, path=None):
    level = read_level(level_path)
    name = os.path.splitext(os.path.basename(level_path))[0]
    path = path or level["PIN_PLAN_CSV"]
    box = outline(level)
    rows = []

    step = PITCH_TRACKS * TRACK["Metal3"]

    # West: lane 0 above the band's centre line, toward its stack, and lane 1 below it
    band_centre = (box["band_top"] + box["band_bottom"]) / 2
    lane0 = pixel_lane(0)
    lane0_top = snap(band_centre + PIXEL_GAP, "Metal3") + (len(lane0) - 1) * step
    pins = column(lane0, lane0_top, "Metal3")
    shift = PIXEL_LANE_SHIFT_TRACKS * TRACK["Metal3"]
    pins += column(pixel_lane(1), lane0_top - shift, "Metal3")
    rows += [("west", "Metal3", position, port) for port, position in pins]

    # East: each flag group level with its threshold lane
    for lane in (0, 1):
        names = flag_lane(lane)
        centre = float(level[f"FLAG_LANE{lane}_Y"])
        pins = column(names, centre + (len(names) - 1) * step / 2, "Metal3")
        rows += [("east", "Metal3", position, port) for port, position in pins]

    # North: the ring group over the ring slice, the pixel group with pix_clk over the pixel clock's sinks
    pix_clk_slot = PIXEL_GROUP.index("pix_clk")
    pixel_west = float(level["PIX_CLK_X"]) - pix_clk_slot * PITCH_TRACKS * TRACK["Metal4"]
    pins = row(RING_GROUP, float(level["RING_GROUP_X"]), "Metal4") + row(PIXEL_GROUP, pixel_west, "Metal4")
    rows += [("north", "Metal4", position, port) for port, position in pins]

    # Order along each edge: west and east from south to north, north from west to east
    lines = [f"# Pin plan of {name}, generated by flow/pin_plan.py; {level['PIN_PLAN_NOTE']}",
             "# position is the pin centre in um: y on the west and east edges, x on the north edge",
             "order,port,edge,layer,position"]
    for edge in ("west", "east", "north"):
        pins = sorted((position, port, layer) for e, layer, position, port in rows if e == edge)
        for order, (position, port, layer) in enumerate(pins):
            lines.append(f"{order},{port},{edge},{layer},{position:.2f}")

    windows = {"west": (box["band_bottom"], box["band_top"]), "east": (box["core_bottom"], box["core_top"]),
               "north": (box["north_west"], box["north_east"])}
    for edge, layer, position, port in rows:
        low, high = windows[edge]
        if not low < position < high:
            sys.exit(f"{port} at {position} lies outside the {edge} window {low} to {high} um")

    with open(path, "w", encoding="utf-8") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: pin_plan.py flow/levels/LEVEL.mk [OUTPUT]")
    main(*sys.argv[1:])
