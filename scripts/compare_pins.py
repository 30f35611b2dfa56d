#!/usr/bin/env python3
"""Compares the pins of two abstracts: names, directions, uses, layers and shapes, and the macro size."""

import re
import sys


def pins(path):
    text = open(path).read()
    size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', text, re.M)
    found = {}
    for match in re.finditer(r'^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$', text, re.M | re.S):
        name, body = match.groups()
        entry = []
        layer = None
        for line in body.splitlines():
            words = line.replace(';', ' ').split()
            if not words:
                continue
            if words[0] in ('DIRECTION', 'USE'):
                entry.append(tuple(words))
            elif words[0] == 'LAYER':
                layer = words[1]
            elif words[0] == 'RECT':
                entry.append(('RECT', layer, *(f'{float(value):.4f}' for value in words[1:5])))
        found[name] = sorted(entry)
    return (size.groups() if size else None), found


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: compare_pins.py BEFORE.lef AFTER.lef')
    before_size, before = pins(sys.argv[1])
    after_size, after = pins(sys.argv[2])
    failures = []
    if not before or not after:
        failures.append(f'no pins read ({len(before)} before, {len(after)} after)')
    if before_size != after_size:
        failures.append(f'size {before_size} before, {after_size} after')
    for name in sorted(set(before) | set(after)):
        if name not in after:
            failures.append(f'pin {name} is gone')
        elif name not in before:
            failures.append(f'pin {name} is new')
        elif before[name] != after[name]:
            failures.append(f'pin {name} differs')
    for failure in failures:
        print(f'FAIL {failure}')
    shapes = sum(len(entry) for entry in after.values())
    print(f'{len(after)} pins, {shapes} direction, use and shape lines compared')
    print(f'Pin comparison: {"FAIL" if failures else "PASS"}')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
