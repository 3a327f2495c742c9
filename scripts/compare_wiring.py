#!/usr/bin/env python3
"""Compares a metal-only change's final DEF with its start: only the changed nets may differ."""

import argparse
import re
import sys

VERDICT = "eco2-wiring-check"
# Layers that a metal-only change may draw on, as the specification's section Spare cells gives them
CHANGE_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
CHANGE_VIAS = re.compile(r"^Via[1-4]_")
SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "VIAS", "ROWS", "TRACKS", "BLOCKAGES", "REGIONS", "GROUPS")


class ParseError(Exception):
    pass


def read_def(path):
    """Returns the header statements, each section's entries by name, and each net's entry."""
    lines = open(path).read().split("\n")
    header = []
    sections = {}
    nets = {}
    current = None
    entry = []
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        match = re.match(r"^(\w+) (\d+) ;$", stripped)
        if current is None and match and match.group(1) in SECTIONS + ("NETS",):
            current = match.group(1)
            sections.setdefault(current, {})
            continue
        if current is None:
            if re.match(r"^(ROW|TRACKS|DIEAREA|UNITS|DESIGN|VERSION|DIVIDERCHAR|BUSBITCHARS|GCELLGRID)\b", stripped):
                header.append(stripped)
            continue
        if stripped == f"END {current}":
            if entry:
                raise ParseError(f"{path}:{number}: {current} ends inside an entry")
            current = None
            continue
        if not entry and not stripped.startswith("- "):
            raise ParseError(f"{path}:{number}: no {current} entry starts here: {stripped[:60]}")
        entry.append(" ".join(stripped.split()))
        if stripped.endswith(";"):
            text = " ".join(entry)
            table = nets if current == "NETS" else sections[current]
            # Blockages have no name, so they are kept in their order
            name = str(len(table)) if current == "BLOCKAGES" else text.split()[1]
            if name in table:
                raise ParseError(f"{path}:{number}: {current} entry {name} appears twice")
            table[name] = text
            entry = []
    if current is not None:
        raise ParseError(f"{path}: section {current} is not closed")
    if not nets or "COMPONENTS" not in sections:
        raise ParseError(f"{path}: no NETS or COMPONENTS section")
    return header, sections, nets


def wiring(text):
    parts = text.split("+ ROUTED", 1)
    return parts[1] if len(parts) > 1 else ""


def main():
    parser = argparse.ArgumentParser(description="Wiring of a metal-only change against its start")
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("changed", help="names of the nets that the change may rewire, one a line")
    parser.add_argument("--report", help="per-net table of the changed nets")
    arguments = parser.parse_args()
    problems = []
    try:
        changed = set(open(arguments.changed).read().split())
        if not changed:
            raise ParseError(f"{arguments.changed} names no net")
        start_header, start_sections, start_nets = read_def(arguments.start)
        final_header, final_sections, final_nets = read_def(arguments.final)
    except (OSError, ParseError) as error:
        print(f"{VERDICT} FAIL: {type(error).__name__}: {error}")
        return 1

    # Everything outside the nets
    if start_header != final_header:
        problems.append("die, rows or tracks differ")
    for section in sorted(set(start_sections) | set(final_sections)):
        before = start_sections.get(section, {})
        after = final_sections.get(section, {})
        differing = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
        if differing:
            problems.append(f"{section}: {len(differing)} entries differ, first {', '.join(differing[:3])}")

    # Nets outside the change keep their pins and wiring exactly
    kept = 0
    for name in sorted(set(start_nets) | set(final_nets)):
        if name in changed:
            continue
        if name not in start_nets or name not in final_nets:
            problems.append(f"net {name} is only in the {'final' if name in final_nets else 'start'} layout")
        elif start_nets[name] != final_nets[name]:
            what = "wiring" if start_nets[name].split("+ ROUTED")[0] == final_nets[name].split("+ ROUTED")[0] \
                else "pins"
            problems.append(f"net {name} outside the change has other {what}")
        else:
            kept += 1

    # The changed nets stay on the change's layers
    rows = []
    for name in sorted(changed):
        if name not in final_nets:
            problems.append(f"changed net {name} is missing from the final layout")
            continue
        shapes = wiring(final_nets[name])
        layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", shapes))
        vias = set(re.findall(r"\) (Via\w+)", shapes))
        outside = sorted((layers - CHANGE_LAYERS) | {via for via in vias if not CHANGE_VIAS.match(via)})
        if outside:
            problems.append(f"changed net {name} is drawn on {', '.join(outside)}")
        state = "new" if name not in start_nets else ("rewired" if start_nets[name] != final_nets[name] else "same")
        rows.append(f"{name:48s} {state:8s} {' '.join(sorted(layers)) or '-'}")
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(f"{'net':48s} {'state':8s} layers\n" + "\n".join(rows) + "\n")

    new = sum(1 for name in changed if name not in start_nets)
    print(f"{VERDICT}: {kept} nets unchanged, {len(changed)} changed nets ({new} new), "
          f"{len(start_sections.get('COMPONENTS', {}))} components compared")
    for problem in problems[:20]:
        print(f"  {problem}")
    if problems:
        print(f"{VERDICT} FAIL: {len(problems)} differences outside the change")
        return 1
    print(f"{VERDICT} PASS: {arguments.final} differs from {arguments.start} only in the changed nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
