#!/usr/bin/env python3
"""The points of the idle check's top comparison that were not proved equal, against those that may differ.

Usage: check_points.py WORK rtl|bad SECONDS
"""
import re
import sys
from collections import Counter
from pathlib import Path

LABEL = 'idle_test_top'
# Only test pins of the eight macros may differ, and not their selects A_BIST_EN and B_BIST_EN. While a select
# is 0 the kit's model takes the clock, enables, address, data and mask of that port from the functional pins.
MACRO = re.compile(r'u_lane[01]_(count|sum)_bank[01][.]u_macro')
UNUSED_TEST_PIN = re.compile(r'(A_BIST_(CLK|BM|ADDR)|B_BIST_(CLK|BM|ADDR|DIN))(\[\d+\])?')


def main():
    if len(sys.argv) != 4 or sys.argv[2] not in ('rtl', 'bad'):
        sys.exit(__doc__)
    work, variant, seconds = Path(sys.argv[1]), sys.argv[2], sys.argv[3]
    label = f'{LABEL} ({variant})'

    def fail(text):
        sys.exit(f'{label} FAIL: {text}')

    # Both netlists hold the eight macros, whose pins are compare points
    for side in ('released', 'current'):
        macros = re.findall(r'^\s*RM_IHPSG13_2P_256x(?:16|32)_c2_bm_bist\s+\\?(\S+)', (work / f'{side}.v').read_text(),
                            re.M)
        if len(macros) != 8 or not all(MACRO.fullmatch(name) for name in macros):
            fail(f'the {side} netlist holds the macros {macros}, not the eight of the stacks')

    points = work / 'compare/points.txt'
    if not points.is_file():
        fail(f'{points} is missing')
    allowed = Counter()
    outside = []
    for number, line in enumerate(points.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 3 or words[0] not in ('differs', 'undecided'):
            fail(f'unread line {number} of {points}: {line}')
        state, name, pin = words
        instance, _, macro_pin = (name if pin == 'port' else f'{name}.{pin}').rpartition('.')
        if MACRO.fullmatch(instance) and UNUSED_TEST_PIN.fullmatch(macro_pin):
            allowed[re.sub(r'\[\d+\]$', '', macro_pin)] += 1
        else:
            outside.append(f'{state} {name} {pin}')

    summary = ', '.join(f'{pin} {count}' for pin, count in sorted(allowed.items())) or 'none'
    print(f'  points at the macros\' unused test pins: {summary}')
    if variant == 'rtl':
        if outside:
            for point in outside[:10]:
                print(f'  {point}')
            fail(f'{len(outside)} points not proved equal outside the macros\' unused test pins')
        print(f'{label} PASS in {seconds} s')
    else:
        if not outside:
            fail('expected points outside the macros\' unused test pins, found none')
        for point in outside[:3]:
            print(f'  {point}')
        print(f'{label} FAIL as expected in {seconds} s, {len(outside)} points outside the macros\' unused test pins')


if __name__ == '__main__':
    main()
