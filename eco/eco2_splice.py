#!/usr/bin/env python3
"""Splices the routed wiring of the ECO's nets into the edited DEF, whose other nets keep their own."""
import argparse
import re
import sys


def net_entries(path):
    """Returns the lines of a DEF, and each net's entry in its NETS section as (first line, end line, text)."""
    lines = open(path).read().split('\n')
    entries = {}
    inside = False
    start = None
    for number, line in enumerate(lines):
        if line.startswith('NETS '):
            inside = True
            continue
        if line.startswith('END NETS'):
            break
        if not inside:
            continue
        if start is None:
            match = re.match(r'\s*- (\S+)', line)
            if not match:
                raise SystemExit(f'{path}:{number + 1}: no net entry starts here: {line[:80]}')
            start = number
            name = match.group(1)
        if line.rstrip().endswith(';'):
            entries[name] = (start, number, '\n'.join(lines[start:number + 1]))
            start = None
    if not inside or start is not None:
        raise SystemExit(f'{path}: NETS section missing or cut short')
    return lines, entries


def connections(text):
    head = text.split('+ ROUTED')[0]
    return sorted(re.findall(r'\( (\S+) (\S+) \)', head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('edited', help='DEF with the netlist edits, changed nets unrouted')
    parser.add_argument('routed', help='DEF from the routing step')
    parser.add_argument('nets', help='names of the changed nets, one a line')
    parser.add_argument('output')
    args = parser.parse_args()

    names = [name for name in open(args.nets).read().split() if name]
    lines, edited = net_entries(args.edited)
    _, routed = net_entries(args.routed)

    replaced = {}
    for name in names:
        if name not in edited or name not in routed:
            raise SystemExit(f'changed net {name} is missing from {args.edited if name not in edited else args.routed}')
        if connections(edited[name][2]) != connections(routed[name][2]):
            raise SystemExit(f'changed net {name} has other pins in {args.routed} than in {args.edited}')
        if '+ ROUTED' in edited[name][2]:
            raise SystemExit(f'changed net {name} still has wiring in {args.edited}')
        replaced[edited[name][0]] = (edited[name][1], routed[name][2])

    output = []
    number = 0
    while number < len(lines):
        if number in replaced:
            end, text = replaced[number]
            output.append(text)
            number = end + 1
        else:
            output.append(lines[number])
            number += 1
    open(args.output, 'w').write('\n'.join(output))
    unrouted = [name for name in names if '+ ROUTED' not in routed[name][2]]
    print(f'spliced {len(names)} changed nets into {args.output}; without wiring: {" ".join(unrouted) or "none"}')


if __name__ == '__main__':
    sys.exit(main())
