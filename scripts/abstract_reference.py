#!/usr/bin/env python3
"""Reference table of the abstract and copies of the port reports, for comparing later releases.

usage: python3 scripts/abstract_reference.py RELEASE SOURCE VIEWS_FOLDER REFERENCE_FOLDER
"""

import os
import sys
from decimal import Decimal, InvalidOperation

RESERVED_LAYER = 'M7'
TABLE_COLUMNS = ['record', 'name', 'direction', 'use', 'layer', 'xlo_um', 'ylo_um', 'xhi_um', 'yhi_um']
PORT_COLUMNS = ['group', 'direction', 'ports', 'setup_ps', 'hold_ps']


class AbstractError(Exception):
    pass


def read_abstract(path):
    """Macro name, size, pins and obstructions of a one-macro LEF, in its database units."""
    abstract = {'units': None, 'macro': None, 'size': None, 'pins': {}, 'obstructions': []}
    state = 'library'
    pin = None
    layer = None

    def fail(number, line, reason):
        raise AbstractError(f'{path}:{number}: {reason}: {line.strip()}')

    def to_units(number, line, text):
        try:
            value = Decimal(text) * abstract['units']
        except (InvalidOperation, TypeError):
            fail(number, line, 'not a number, or given before the database units')
        if value != value.to_integral_value():
            fail(number, line, 'off the database grid')
        return int(value)

    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split('#', 1)[0].replace(';', ' ; ').split()
            if not words:
                continue
            keyword = words[0]
            if state == 'library':
                if keyword in ('VERSION', 'BUSBITCHARS', 'DIVIDERCHAR') and words[-1] == ';':
                    continue
                if words == ['UNITS']:
                    state = 'units'
                elif keyword == 'MACRO' and len(words) == 2 and abstract['macro'] is None:
                    abstract['macro'] = words[1]
                    state = 'macro'
                elif words == ['END', 'LIBRARY']:
                    state = 'done'
                else:
                    fail(number, line, 'unparsed line')
            elif state == 'units':
                if words[:2] == ['DATABASE', 'MICRONS'] and len(words) == 4 and words[2].isdigit():
                    abstract['units'] = int(words[2])
                elif words == ['END', 'UNITS']:
                    state = 'library'
                else:
                    fail(number, line, 'unparsed line')
            elif state == 'macro':
                if keyword == 'FOREIGN' and words[1:] == [abstract['macro'], '0', '0', ';']:
                    continue
                if words == ['CLASS', 'BLOCK', ';']:
                    continue
                if keyword == 'SIZE' and len(words) == 5 and words[2] == 'BY':
                    abstract['size'] = (to_units(number, line, words[1]), to_units(number, line, words[3]))
                elif keyword == 'PIN' and len(words) == 2 and words[1] not in abstract['pins']:
                    pin = {'direction': None, 'use': None, 'rects': []}
                    abstract['pins'][words[1]] = pin
                    state = 'pin'
                elif words == ['OBS']:
                    layer = None
                    state = 'obstructions'
                elif words == ['END', abstract['macro']]:
                    state = 'library'
                else:
                    fail(number, line, 'unparsed line')
            elif state == 'pin':
                if keyword in ('DIRECTION', 'USE') and len(words) == 3:
                    pin[keyword.lower()] = words[1]
                elif words == ['PORT']:
                    layer = None
                    state = 'port'
                elif keyword == 'END' and len(words) == 2 and abstract['pins'].get(words[1]) is pin:
                    state = 'macro'
                else:
                    fail(number, line, 'unparsed line')
            elif state in ('port', 'obstructions'):
                if keyword == 'LAYER' and len(words) == 3:
                    layer = words[1]
                elif keyword == 'RECT' and len(words) == 6 and layer is not None:
                    rect = (layer, *(to_units(number, line, word) for word in words[1:5]))
                    if state == 'port':
                        pin['rects'].append(rect)
                    else:
                        abstract['obstructions'].append(rect)
                elif words == ['END']:
                    state = 'pin' if state == 'port' else 'macro'
                else:
                    fail(number, line, 'unparsed line')
            else:
                fail(number, line, 'unparsed line')
    if state != 'done':
        raise AbstractError(f'{path}: ends inside {state}')
    if abstract['size'] is None or not abstract['pins']:
        raise AbstractError(f'{path}: no SIZE or no pins read')
    for name, entry in abstract['pins'].items():
        if entry['direction'] is None or entry['use'] is None or not entry['rects']:
            raise AbstractError(f'{path}: pin {name} lacks its direction, use or shapes')
        entry['rects'].sort()
    abstract['obstructions'].sort()
    return abstract


def reserved_strips(abstract):
    """The reserved strips are the gaps that the full-height obstructions on M7 leave across the die."""
    width, height = abstract['size']
    spans = sorted((xlo, xhi) for layer, xlo, ylo, xhi, yhi in abstract['obstructions']
                   if layer == RESERVED_LAYER and ylo <= 0 and yhi >= height)
    strips = []
    x = 0
    for xlo, xhi in spans:
        if xlo > x:
            strips.append((x, xlo))
        x = max(x, xhi)
    if x < width:
        strips.append((x, width))
    return {chr(ord('A') + index): (RESERVED_LAYER, xlo, 0, xhi, height) for index, (xlo, xhi) in enumerate(strips)}


def microns(value, units):
    digits = next(digits for digits in range(9) if 10 ** digits % units == 0)
    return f'{Decimal(value) / units:.{digits}f}'


def table_rows(abstract):
    units = abstract['units']
    width, height = abstract['size']
    rows = [['size', abstract['macro'], '-', '-', '-', *(microns(value, units) for value in (0, 0, width, height))]]
    for name in sorted(abstract['pins']):
        entry = abstract['pins'][name]
        for layer, *box in entry['rects']:
            rows.append(['pin', name, entry['direction'], entry['use'], layer, *(microns(value, units) for value in box)])
    number = 0
    for layer, *box in abstract['obstructions']:
        if layer == RESERVED_LAYER:
            number += 1
            rows.append(['obstruction', str(number), '-', '-', layer, *(microns(value, units) for value in box)])
    for name, (layer, *box) in reserved_strips(abstract).items():
        rows.append(['strip', name, '-', '-', layer, *(microns(value, units) for value in box)])
    return rows


def read_port_report(path):
    with open(path) as report:
        lines = [line.rstrip('\n').split('\t') for line in report if not line.startswith('#')]
    if not lines or lines[0] != PORT_COLUMNS:
        raise AbstractError(f'{path}: not a port report (header {lines[0] if lines else "missing"})')
    body = lines[1:]
    if not body or any(len(fields) != len(PORT_COLUMNS) for fields in body):
        raise AbstractError(f'{path}: no port groups or a line of the wrong width')
    return lines


def write_table(path, comment, rows):
    with open(path, 'w') as table:
        table.write(f'# {comment}\n')
        for row in rows:
            table.write('\t'.join(row) + '\n')


def main():
    if len(sys.argv) != 5:
        sys.exit('usage: abstract_reference.py RELEASE SOURCE VIEWS_FOLDER REFERENCE_FOLDER')
    release, source, views, reference = sys.argv[1:]
    generator = 'scripts/abstract_reference.py'
    os.makedirs(reference, exist_ok=True)

    try:
        abstract = read_abstract(os.path.join(views, 'agraffe_g2d.lef'))
        reports = {corner: read_port_report(os.path.join(views, f'port_timing_{corner}.tsv')) for corner in ('ss', 'ff')}
    except (AbstractError, OSError) as error:
        sys.exit(f'FAIL reference: {error}')

    rows = table_rows(abstract)
    strips = reserved_strips(abstract)
    if not strips:
        sys.exit(f'FAIL reference: no {RESERVED_LAYER} strip left open in the abstract')
    write_table(os.path.join(reference, f'release_{release}_abstract.tsv'),
                f'Written by {generator} from agraffe_g2d.lef of release {release} ({source})',
                [TABLE_COLUMNS] + rows)
    for corner, lines in reports.items():
        write_table(os.path.join(reference, f'release_{release}_port_timing_{corner}.tsv'),
                    f'Written by {generator}, a copy of port_timing_{corner}.tsv of release {release} ({source})',
                    lines)

    units = abstract['units']
    print(f'{len(abstract["pins"])} pins in {len(rows)} rows, {len(strips)} {RESERVED_LAYER} strips: ' +
          ', '.join(f'{name} {microns(box[1], units)} to {microns(box[3], units)} um' for name, box in strips.items()))


if __name__ == '__main__':
    main()
