#!/usr/bin/env python3
"""Registers that the keep policy holds and the default policy would drop, from two register records."""

import re
import sys
from collections import Counter, defaultdict

REASONS = ('constant', 'equal', 'complement', 'other')


def read_record(path):
    lines = {}
    with open(path) as record:
        for line in record:
            if line.startswith('#') or not line.strip():
                continue
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6 or fields[1] == 'fate':
                continue
            source, fate, instance, pin, polarity, detail = fields
            lines[source] = {'fate': fate, 'instance': instance, 'polarity': polarity, 'detail': detail}
    return lines


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', name)]


def module_of(name):
    return name.split('.', 1)[0] if '.' in name else '(top)'


# Reason for a bit that the default build dropped, as its record tells it
def reason(line, record):
    if line['fate'] == 'removed' and line['detail'].startswith('constant'):
        return 'constant', line['detail']
    if line['fate'] != 'merged':
        return 'other', f'{line["fate"]}: {line["detail"]}'
    twin = line['detail']
    twin_line = record.get(twin)
    if twin_line is None or twin_line['instance'] != line['instance']:
        return 'equal', f'equal to {twin} (not checked for polarity, cell {line["instance"]})'
    # Both polarities refer to the twin's cell, so a difference means the bit holds the complement
    if twin_line['polarity'] != line['polarity']:
        return 'complement', f'complement of {twin}'
    return 'equal', f'equal to {twin}'


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: register_report.py KEEP_RECORD DEFAULT_RECORD')
    keep = read_record(sys.argv[1])
    default = read_record(sys.argv[2])

    kept = Counter()
    counts = defaultdict(Counter)
    removed = []
    for name, line in keep.items():
        if line['fate'] != 'kept':
            continue
        module = module_of(name)
        kept[module] += 1
        other = default.get(name)
        if other is None or other['fate'] == 'kept':
            continue
        kind, text = reason(other, default)
        counts[module][kind] += 1
        removed.append((natural_key(name), name, text))

    only_default = sorted((natural_key(name), name, keep[name]['fate'], keep[name]['detail'])
                          for name, line in default.items()
                          if line['fate'] == 'kept' and name in keep and keep[name]['fate'] != 'kept')
    missing = sorted(set(keep) ^ set(default), key=natural_key)

    # Table by module
    modules = sorted(set(kept) | set(counts), key=natural_key)
    width = max([len('module'), len('total')] + [len(module) for module in modules])
    print(f'{"module":<{width}}  {"kept":>6}  {"removed":>7}  ' + '  '.join(f'{kind:>10}' for kind in REASONS))
    total = Counter()
    for module in modules:
        lost = sum(counts[module].values())
        print(f'{module:<{width}}  {kept[module]:>6}  {lost:>7}  '
              + '  '.join(f'{counts[module][kind]:>10}' for kind in REASONS))
        total['kept'] += kept[module]
        total['removed'] += lost
        for kind in REASONS:
            total[kind] += counts[module][kind]
    print(f'{"total":<{width}}  {total["kept"]:>6}  {total["removed"]:>7}  '
          + '  '.join(f'{total[kind]:>10}' for kind in REASONS))

    # Bits by name
    if removed:
        print('\nRemoved by the default policy:')
        width = max(len(name) for _, name, _ in removed)
        for _, name, text in sorted(removed):
            print(f'  {name:<{width}}  {text}')

    if only_default:
        print('\nKept by the default policy only:')
        for _, name, fate, detail in only_default:
            print(f'  {name}  ({fate} under keep: {detail})')

    if missing:
        print(f'\n{len(missing)} register bits are named in one record only, such as {missing[0]}.')
        print('Both builds should read the same RTL, so a stale build/synth is the likely cause.')


if __name__ == '__main__':
    main()
