#!/usr/bin/env python3
"""Setup endpoints of scripts/path_table.tcl grouped by path class, as a reStructuredText table."""

import argparse
import csv
import re
import sys

# Path classes, first match wins: (name, test on start, end, launch and capture clock)
CLASSES = [
    ("crossings", lambda s, e, l, c: l != c),
    ("ports", lambda s, e, l, c: "/" not in s or "/" not in e),
    ("SRAM read into rd_data_q", lambda s, e, l, c: "u_macro/" in s and ".rd_data_q" in e),
    ("SRAM write and requests", lambda s, e, l, c: "u_macro/" in e),
    ("clock-gate enables", lambda s, e, l, c: re.search(r"clock_gate[^/]*/GATE$", e) is not None),
    ("divider loop", lambda s, e, l, c: e.startswith("u_fit_engine.u_divider.")),
    ("bin-update forwarding", lambda s, e, l, c: re.match(r"u_lane\d_accumulate\.write_(sum|count)", e) is not None),
    ("threshold multiply-add", lambda s, e, l, c: re.match(r"u_lane\d_threshold\.", e) is not None),
    ("fit multiply-accumulate", lambda s, e, l, c: re.match(r"u_fit_engine\.u_(multiplier|accumulator)\.", e) is not None),
    ("fit engine, other", lambda s, e, l, c: e.startswith("u_fit_engine.")),
    ("other", lambda s, e, l, c: True),
]


def classify(start, end, launch, capture):
    for name, test in CLASSES:
        if test(start, end, launch, capture):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tsv")
    parser.add_argument("--aim", type=float, default=0.05, help="slack that each class must reach (ns)")
    parser.add_argument("--title", default="Setup endpoints by path class")
    args = parser.parse_args()

    rows = {}
    with open(args.tsv, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or not {"slack", "start", "end", "launch", "capture"} <= set(reader.fieldnames):
            sys.exit(f"path_table: {args.tsv} lacks its header")
        for line in reader:
            name = classify(line["start"], line["end"], line["launch"], line["capture"])
            slack = float(line["slack"])
            entry = rows.setdefault(name, {"count": 0, "failing": 0, "worst": None, "path": ""})
            entry["count"] += 1
            entry["failing"] += slack < 0
            if entry["worst"] is None or slack < entry["worst"]:
                entry["worst"] = slack
                entry["path"] = f"{line['start']} to {line['end']}"

    order = [name for name, _ in CLASSES if name in rows]
    order.sort(key=lambda name: rows[name]["worst"])
    header = ("class", "endpoints listed", "failing", "worst slack (ns)", f"needs for +{args.aim:.2f} ns", "worst path")
    table = [header]
    for name in order:
        entry = rows[name]
        needs = max(0.0, args.aim - entry["worst"])
        table.append((name, str(entry["count"]), str(entry["failing"]), f"{entry['worst']:+.3f}",
                      f"{needs:.3f}" if needs > 0 else "", entry["path"].replace("\\", "")))
    widths = [max(len(row[i]) for row in table) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(args.title)
    print()
    print(rule)
    for index, row in enumerate(table):
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)


if __name__ == "__main__":
    main()
