#!/usr/bin/env python3
"""Compares an abstract with a release's reference table: size, pins, M7 obstructions and strips.

usage: python3 scripts/compare_abstract.py REFERENCE.tsv NEW.lef
       python3 scripts/compare_abstract.py --move-strip NAME TECH.lef NEW.lef MOVED.lef
"""

import sys
from decimal import Decimal, InvalidOperation

from abstract_reference import (RESERVED_LAYER, TABLE_COLUMNS, AbstractError, microns, read_abstract,
                                reserved_strips, table_rows)


def read_reference(path):
    with open(path) as table:
        lines = [line.rstrip('\n') for line in table]
    if not lines or not lines[0].startswith('# Written by '):
        raise AbstractError(f'{path}: no line naming its generator')
    if len(lines) < 2 or lines[1].split('\t') != TABLE_COLUMNS:
        raise AbstractError(f'{path}: no header {" ".join(TABLE_COLUMNS)}')
    rows = []
    for number, line in enumerate(lines[2:], 3):
        fields = line.split('\t')
        if len(fields) != len(TABLE_COLUMNS) or fields[0] not in ('size', 'pin', 'obstruction', 'strip'):
            raise AbstractError(f'{path}:{number}: unparsed line: {line}')
        rows.append(fields)
    return rows


def grouped(rows):
    """Rows by kind, with the coordinates as numbers so that 1.5 and 1.500 compare equal."""
    def box(fields):
        try:
            return tuple(Decimal(value) for value in fields[5:9])
        except InvalidOperation:
            raise AbstractError(f'coordinates not numbers: {" ".join(fields)}')

    groups = {'size': {}, 'pin': {}, 'obstruction': [], 'strip': {}}
    for fields in rows:
        kind, name, direction, use, layer = fields[:5]
        if kind == 'size':
            groups['size'][name] = box(fields)
        elif kind == 'pin':
            entry = groups['pin'].setdefault(name, [set(), set(), []])
            entry[0].add(direction)
            entry[1].add(use)
            entry[2].append((layer, *box(fields)))
        elif kind == 'obstruction':
            groups['obstruction'].append((layer, *box(fields)))
        else:
            groups['strip'][name] = (layer, *box(fields))
    for entry in groups['pin'].values():
        entry[2].sort()
    groups['obstruction'].sort()
    return groups


def shape_text(shape):
    layer, xlo, ylo, xhi, yhi = shape
    return f'{layer} ({xlo}, {ylo}) to ({xhi}, {yhi}) um'


def compare(reference_path, lef_path):
    failures = []
    try:
        reference_rows = read_reference(reference_path)
        abstract = read_abstract(lef_path)
        new_rows = table_rows(abstract)
        before = grouped(reference_rows)
        after = grouped(new_rows)
    except (AbstractError, OSError) as error:
        print(f'FAIL input: {error}')
        print('Abstract comparison: FAIL (1)')
        return 1
    if not before['size'] or not before['pin'] or not before['strip']:
        failures.append(f'reference: {len(before["size"])} size, {len(before["pin"])} pin and '
                        f'{len(before["strip"])} strip entries read')

    # Size
    if before['size'] != after['size']:
        size_texts = [' '.join(f'{name} {box[2]} x {box[3]} um' for name, box in groups['size'].items())
                      for groups in (after, before)]
        failures.append(f'size: {size_texts[0]}, reference {size_texts[1]}')

    # Pins
    for name in sorted(set(before['pin']) | set(after['pin'])):
        if name not in after['pin']:
            failures.append(f'pin {name}: gone')
            continue
        if name not in before['pin']:
            failures.append(f'pin {name}: new')
            continue
        old_direction, old_use, old_shapes = before['pin'][name]
        new_direction, new_use, new_shapes = after['pin'][name]
        notes = []
        if new_direction != old_direction:
            notes.append(f'direction {"/".join(sorted(new_direction))}, reference {"/".join(sorted(old_direction))}')
        if new_use != old_use:
            notes.append(f'use {"/".join(sorted(new_use))}, reference {"/".join(sorted(old_use))}')
        if new_shapes != old_shapes:
            added = [shape_text(shape) for shape in new_shapes if shape not in old_shapes]
            removed = [shape_text(shape) for shape in old_shapes if shape not in new_shapes]
            notes.append(f'shapes {"; ".join(added[:2]) or "none new"}, reference {"; ".join(removed[:2]) or "none gone"}')
        if notes:
            failures.append(f'pin {name}: {", ".join(notes)}')

    # M7 obstructions and strips
    if before['obstruction'] != after['obstruction']:
        added = [shape_text(shape) for shape in after['obstruction'] if shape not in before['obstruction']]
        failures.append(f'{RESERVED_LAYER} obstructions: {len(added)} of {len(after["obstruction"])} rects not in the '
                        f'reference of {len(before["obstruction"])} ({"; ".join(added[:4]) or "none new, some gone"})')
    for name in sorted(set(before['strip']) | set(after['strip'])):
        if name not in after['strip']:
            failures.append(f'{RESERVED_LAYER} strip {name}: gone, reference {shape_text(before["strip"][name])}')
        elif name not in before['strip']:
            failures.append(f'{RESERVED_LAYER} strip {name}: new, {shape_text(after["strip"][name])}')
        elif before['strip'][name] != after['strip'][name]:
            failures.append(f'{RESERVED_LAYER} strip {name}: {shape_text(after["strip"][name])}, '
                            f'reference {shape_text(before["strip"][name])}')

    for failure in failures:
        print(f'FAIL {failure}')
    shapes = sum(len(entry[2]) for entry in after['pin'].values())
    print(f'{len(after["pin"])} pins with {shapes} shapes, {len(after["obstruction"])} {RESERVED_LAYER} obstructions '
          f'and {len(after["strip"])} strips compared with {reference_path}')
    print(f'Abstract comparison: {f"FAIL ({len(failures)})" if failures else "PASS"}')
    return 1 if failures else 0


def layer_pitch(tech_path, layer_name):
    layer = None
    with open(tech_path) as tech:
        for line in tech:
            words = line.split('#', 1)[0].replace(';', ' ').split()
            if words[:1] == ['LAYER']:
                layer = words[1] if len(words) > 1 else None
            elif words[:1] == ['END']:
                layer = None
            elif words[:1] == ['PITCH'] and layer == layer_name:
                return Decimal(words[1])
    raise AbstractError(f'{tech_path}: no PITCH for layer {layer_name}')


def move_strip(name, tech_path, lef_path, output_path):
    """Writes a copy of the abstract whose strip NAME lies one track further east."""
    abstract = read_abstract(lef_path)
    strips = reserved_strips(abstract)
    if name not in strips:
        raise AbstractError(f'{lef_path}: no {RESERVED_LAYER} strip {name}')
    units = abstract['units']
    step = layer_pitch(tech_path, RESERVED_LAYER) * units
    if step != step.to_integral_value():
        raise AbstractError(f'the {RESERVED_LAYER} pitch is off the database grid of {lef_path}')
    step = int(step)
    strip_xlo, strip_xhi = strips[name][1], strips[name][3]

    lines = open(lef_path).read().split('\n')
    section = None
    moved = 0
    for index, line in enumerate(lines):
        words = line.replace(';', ' ').split()
        if words == ['OBS']:
            section = 'obstructions'
        elif section and words[:1] == ['LAYER']:
            section = 'reserved' if words[1] == RESERVED_LAYER else 'obstructions'
        elif section and words == ['END']:
            section = None
        elif section == 'reserved' and words[:1] == ['RECT']:
            box = [int(Decimal(value) * units) for value in words[1:5]]
            if box[2] == strip_xlo:
                box[2] += step
            elif box[0] == strip_xhi:
                box[0] += step
            else:
                continue
            moved += 1
            indent = line[:len(line) - len(line.lstrip())]
            lines[index] = f'{indent}RECT  {" ".join(microns(value, units) for value in box)} ;'
    if moved != 2:
        raise AbstractError(f'{lef_path}: strip {name} has {moved} obstruction edges on {RESERVED_LAYER}, not 2')
    with open(output_path, 'w') as output:
        output.write('\n'.join(lines))
    print(f'{RESERVED_LAYER} strip {name} moved east by {microns(step, units)} um in {output_path}')


def main():
    arguments = sys.argv[1:]
    if len(arguments) == 5 and arguments[0] == '--move-strip':
        try:
            move_strip(*arguments[1:])
        except (AbstractError, OSError) as error:
            sys.exit(f'FAIL move strip: {error}')
        return 0
    if len(arguments) != 2:
        sys.exit(__doc__.split('\n', 1)[1].strip())
    return compare(*arguments)


if __name__ == '__main__':
    sys.exit(main())
