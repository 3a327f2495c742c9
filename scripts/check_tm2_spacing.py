#!/usr/bin/env python3
"""TopMetal2 wide-line spacing (rule TM2.bR) of a block's GDS."""

import sys

import klayout.db as db

TOPMETAL2 = 134
DRAWING = 0
WIDE_UM = 5.0
PARALLEL_RUN_UM = 50.0
SPACE_UM = 5.0


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: check_tm2_spacing.py LAYOUT.gds [TOP_CELL]")
    layout = db.Layout()
    try:
        layout.read(sys.argv[1])
    except RuntimeError as error:
        print(f"tm2-check FAIL: cannot read {sys.argv[1]}: {error}")
        sys.exit(1)
    top = layout.cell(sys.argv[2]) if len(sys.argv) == 3 else layout.top_cell()
    if top is None:
        print("tm2-check FAIL: no single top cell")
        sys.exit(1)
    dbu = layout.dbu

    # TopMetal2 shapes of every datatype, through the whole hierarchy
    counts = {}
    for info in layout.layer_infos():
        if info.layer == TOPMETAL2:
            index = layout.layer(info)
            counts[info.datatype] = sum(1 for _ in top.begin_shapes_rec(index))
    total = sum(counts.values())
    detail = ", ".join(f"{count} on {TOPMETAL2}/{datatype}" for datatype, count in sorted(counts.items()))
    print(f"{top.name}: {total} TopMetal2 shapes" + (f" ({detail})" if detail else ""))

    # Spaces under 5 um over a run of more than 50 um, kept where one side is the edge of a part wider
    # than 5 um. Sizing down and up by half the width leaves only the wide parts. A two-layer separation
    # check would miss pairs here, because each wide part's own edges shield it from its neighbours.
    drawn = db.Region(top.begin_shapes_rec(layout.layer(TOPMETAL2, DRAWING)))
    drawn.merge()
    half = int(round(WIDE_UM / 2 / dbu))
    wide = drawn.sized(-half).sized(half)
    wide_edges = wide.edges()
    spaces = drawn.space_check(int(round(SPACE_UM / dbu)), False, db.Region.Projection, None,
                               int(round(PARALLEL_RUN_UM / dbu)) + 1, None)
    violations = db.EdgePairs()
    for pair in spaces.each():
        if not (db.Edges([pair.first, pair.second]) & wide_edges).is_empty():
            violations.insert(pair)
    print(f"{wide.count()} TopMetal2 parts wider than {WIDE_UM:g} um, {violations.count()} spaced under "
          f"{SPACE_UM:g} um beside them over more than {PARALLEL_RUN_UM:g} um")
    for pair in list(violations.each())[:10]:
        first, second = pair.first, pair.second
        print(f"  {first.p1.x * dbu:.3f},{first.p1.y * dbu:.3f} to {second.p1.x * dbu:.3f},"
              f"{second.p1.y * dbu:.3f}: {pair.distance() * dbu:.3f} um")

    if violations.count() > 0:
        print(f"tm2-check FAIL: {violations.count()} TopMetal2 spacing violations (TM2.bR)")
        sys.exit(1)
    print("tm2-check PASS: no TopMetal2 spacing violation (TM2.bR)")


if __name__ == "__main__":
    main()
