"""Draws an ECO's region: new cells, the sites of removed ones, the cells whose pins changed, and the wires routed again.

usage: python3 eco/region_picture.py SHAPES.tsv PATCH.tsv START.tsv PICTURE.png [WIDTH]

The window spans the new and the changed cells, 6 um beyond them on each
side. Without new cells (a metal-only change) it spans the changed cells and
the wires, 2 um beyond them.
"""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'scripts'))
from placement_picture import write_png

LAYERS = {'M2': (230, 140, 20), 'M3': (30, 150, 60), 'M4': (130, 60, 200), 'M5': (20, 150, 200),
          'M6': (200, 60, 120), 'M7': (100, 100, 100)}


def main(shapes_path, patch_path, start_path, picture, width=900):
    rows = [line.rstrip('\n').split('\t') for line in open(patch_path) if line.strip()]
    added = {row[1] for row in rows if row[0] == 'inst'}
    removed = {row[1] for row in rows if row[0] == 'remove'}
    touched = {row[1] for row in rows if row[0] in ('connect', 'disconnect')} - added - removed
    cells = []
    wires = []
    for line in open(shapes_path):
        fields = line.rstrip('\n').split('\t')
        if fields[0] == 'cell':
            cells.append((fields[1], fields[2], *map(int, fields[3:7])))
        else:
            wires.append((fields[2], *map(int, fields[3:7])))
    sizes = {}
    for line in open(start_path):
        fields = line.rstrip('\n').split('\t')
        if fields[0] == 'I' and fields[1] in removed:
            sizes[fields[1]] = (int(fields[3]), int(fields[4]))
    new = [cell for cell in cells if cell[0] in added]
    changed = [cell for cell in cells if cell[0] in touched]
    if not new + changed:
        sys.exit(f'region_picture: no cell of {patch_path} is in {shapes_path}')
    boxes = [cell[2:6] for cell in new + changed]
    margin = 6000
    if not new:
        boxes += [wire[1:5] for wire in wires]
        margin = 2000
    x1 = min(box[0] for box in boxes) - margin
    y1 = min(box[1] for box in boxes) - margin
    x2 = max(box[2] for box in boxes) + margin
    y2 = max(box[3] for box in boxes) + margin
    scale = width / (x2 - x1)
    height = int((y2 - y1) * scale) + 1
    pixels = [[255, 255, 255] * width for _ in range(height)]

    def fill(box, rgb, outline=False):
        left = max(0, int((box[0] - x1) * scale))
        right = min(width - 1, int((box[2] - x1) * scale))
        top = max(0, int((y2 - box[3]) * scale))
        bottom = min(height - 1, int((y2 - box[1]) * scale))
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                if outline and top < row < bottom and left < column < right:
                    continue
                pixels[row][3 * column:3 * column + 3] = rgb

    for name, kind, *box in cells:
        if box[2] < x1 or box[0] > x2 or box[3] < y1 or box[1] > y2 or kind == 'CORE_SPACER':
            continue
        fill(box, (225, 225, 225) if kind != 'BLOCK' else (200, 200, 200))
    for name, (x, y) in sizes.items():
        fill((x, y, x + 540, y + 270), (40, 70, 220), outline=True)
    for layer, *box in wires:
        fill(box, LAYERS.get(layer, (0, 0, 0)))
    for name, kind, *box in changed:
        fill(box, (240, 120, 0), outline=True)
    for name, kind, *box in new:
        fill(box, (220, 30, 30))
    write_png(picture, width, height, pixels)
    print(f'{picture}: {len(new)} new cells, {len(sizes)} removed, {len(changed)} with changed pins, '
          f'{len(wires)} wire shapes, window {(x2 - x1) / 1000:.1f} x {(y2 - y1) / 1000:.1f} um')


if __name__ == '__main__':
    main(*sys.argv[1:5], *(int(value) for value in sys.argv[5:6]))
