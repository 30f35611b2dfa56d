"""Draws the clock cells of a clock report's map, coloured by latency, over the registers and macros.

usage: python3 scripts/clock_picture.py MAP.tsv PICTURE.png [WIDTH [EARLIEST LATEST]]
MAP.tsv is the *_map.tsv that scripts/clock_report.tcl writes. EARLIEST and
LATEST (ps) fix the colour scale, so that two pictures can be compared.
"""
import sys

from placement_picture import write_png

# Square size in pixels by kind; the trunk and the gates stand out
SIZES = {"trunk": 4, "gate": 3, "local": 3, "sram": 3, "tree": 2, "balance": 2, "delay": 2, "other": 2}


def colour(fraction):
    """Blue for the earliest, through green and yellow, to red for the latest."""
    stops = [(0.0, (40, 60, 220)), (0.35, (20, 170, 80)), (0.65, (230, 200, 20)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            step = (fraction - low) / (high - low)
            return [int(a + (b - a) * step) for a, b in zip(low_rgb, high_rgb)]
    return list(stops[-1][1])


def main(map_path, png_path, width=600, scale_range=None):
    die = None
    macros = []
    registers = []
    cells = []
    for number, line in enumerate(open(map_path), 1):
        if line.startswith("#") or line.startswith("kind\t"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 7:
            raise SystemExit(f"FAIL {map_path} line {number}: {line.strip()}")
        kind = fields[0]
        if kind in ("die", "macro"):
            box = (float(fields[2]), float(fields[3]), float(fields[5]), float(fields[6]))
            if kind == "die":
                die = box
            else:
                macros.append(box)
        elif kind == "register":
            registers.append((float(fields[2]), float(fields[3])))
        elif kind != "dummy" and fields[4] != "-":
            cells.append((kind, float(fields[2]), float(fields[3]), float(fields[4])))
    if die is None or not cells:
        raise SystemExit(f"FAIL {map_path}: needs the die and at least one clock cell with a latency")

    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    image = [[255] * (3 * width) for _ in range(height)]

    def point(x, y):
        column = min(width - 1, max(0, int((x - die[0]) * scale)))
        row = min(height - 1, max(0, height - 1 - int((y - die[1]) * scale)))
        return row, column

    def paint(row, column, rgb):
        if 0 <= row < height and 0 <= column < width:
            image[row][3 * column:3 * column + 3] = rgb

    for left, bottom, right, top in macros:
        first_row, first_column = point(left, top)
        last_row, last_column = point(right, bottom)
        for row in range(first_row, last_row + 1):
            for column in range(first_column, last_column + 1):
                paint(row, column, [205, 220, 240])
    for x, y in registers:
        paint(*point(x, y), [185, 185, 185])

    latencies = [cell[3] for cell in cells]
    earliest, latest = scale_range or (min(latencies), max(latencies))
    span = max(latest - earliest, 1e-9)
    order = sorted(cells, key=lambda cell: SIZES.get(cell[0], 2))
    for kind, x, y, latency in order:
        row, column = point(x, y)
        size = SIZES.get(kind, 2)
        rgb = colour(min(1.0, max(0.0, (latency - earliest) / span)))
        for step_row in range(-(size // 2), size - size // 2):
            for step_column in range(-(size // 2), size - size // 2):
                paint(row + step_row, column + step_column, rgb)
    write_png(png_path, width, height, image)
    print(f"{len(cells)} clock cells from {earliest:.1f} ps (blue) to {latest:.1f} ps (red), "
          f"{len(registers)} register clock pins in grey, {len(macros)} macros")


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4, 6):
        raise SystemExit(__doc__)
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 600,
         (float(sys.argv[4]), float(sys.argv[5])) if len(sys.argv) == 6 else None)
