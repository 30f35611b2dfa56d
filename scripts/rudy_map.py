"""Tiles of the RUDY estimate by region of the floorplan, and a picture of the tiles over 1.0.

usage: python3 scripts/rudy_map.py FOLDER [PICTURE.png]
FOLDER holds rudy.csv and regions.tsv from scripts/rudy_map.tcl.
"""
import os
import sys

from placement_picture import write_png

# Width in um of the band along a macro's pin edge, of the channel in front
# of its pin-side halo and of the band along the die edge
BAND = 3.0
REGIONS = ["macro, pin edge", "macro, inside", "halo, pin side", "halo, other", "strip", "pin face", "die edge",
           "cell area"]


def read_regions(path):
    shapes = {"die": [], "macro": [], "halo": [], "strip": []}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] not in shapes or len(fields) < 5:
            raise SystemExit(f"FAIL {path} line {number}: {line.strip()}")
        box = tuple(int(value) for value in fields[1:5])
        shapes[fields[0]].append(box + tuple(fields[5:6]))
    if len(shapes["die"]) != 1 or not shapes["macro"]:
        raise SystemExit(f"FAIL {path}: needs one die and at least one macro")
    return shapes


def read_estimate(path):
    values = []
    corners = []
    for number, line in enumerate(open(path), 1):
        if number == 1:
            if not line.startswith("x0,y0,x1,y1"):
                raise SystemExit(f"FAIL {path}: no heat map header")
            continue
        fields = line.split(",")
        if len(fields) != 5:
            raise SystemExit(f"FAIL {path} line {number}: {line.strip()}")
        corners.append((float(fields[0]), float(fields[1])))
        values.append(float(fields[4]) / 100.0)
    if not values:
        raise SystemExit(f"FAIL {path}: no tiles")
    # The map is written column by column, and the last row and column of
    # tiles take up the rest of the die.
    rows = sum(1 for x, _ in corners if x == corners[0][0])
    columns = len(values) // rows
    tile = round(corners[1][1] * 1000)
    if rows * columns != len(values) or tile <= 0:
        raise SystemExit(f"FAIL {path}: {len(values)} tiles are no grid")
    for index, (x, y) in enumerate(corners):
        if abs(x * 1000 - index // rows * tile) > 60 or abs(y * 1000 - index % rows * tile) > 60:
            raise SystemExit(f"FAIL {path}: tile {index} at ({x}, {y}) is off the {tile} nm grid")
    grid = [values[column * rows:(column + 1) * rows] for column in range(columns)]
    return grid, tile


def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def beyond(box, side, start, width):
    """The band of the given width beyond a box's side, starting at start from that side."""
    x0, y0, x1, y1 = box[:4]
    return {"W": (x0 - start - width, y0, x0 - start, y1), "E": (x1 + start, y0, x1 + start + width, y1),
            "S": (x0, y0 - start - width, x1, y0 - start), "N": (x0, y1 + start, x1, y1 + start + width)}[side]


def span(macro, halo, side):
    """The macro stretched along its pin edge to the ends of its halo."""
    if side in "WE":
        return (macro[0], halo[1], macro[2], halo[3])
    return (halo[0], macro[1], halo[2], macro[3])


def classify(shapes):
    band = int(BAND * 1000)
    macros = []
    for macro in shapes["macro"]:
        side = macro[4]
        halo = next((halo for halo in shapes["halo"] if halo[0] <= macro[0] and halo[1] <= macro[1]
                     and halo[2] >= macro[2] and halo[3] >= macro[3]), macro[:4])
        depth = {"W": macro[0] - halo[0], "E": halo[2] - macro[2], "S": macro[1] - halo[1], "N": halo[3] - macro[3]}
        macros.append({"box": macro[:4], "halo": halo[:4], "edge": beyond(macro, side, -band, band),
                       "halo side": beyond(span(macro, halo, side), side, 0, depth[side]),
                       "face": beyond(halo, side, 0, band)})
    die = shapes["die"][0]
    inner = (die[0] + band, die[1] + band, die[2] - band, die[3] - band)

    def region(box):
        for macro in macros:
            if overlaps(box, macro["box"]):
                return "macro, pin edge" if overlaps(box, macro["edge"]) else "macro, inside"
        for macro in macros:
            if overlaps(box, macro["halo"]):
                return "halo, pin side" if overlaps(box, macro["halo side"]) else "halo, other"
        if any(overlaps(box, strip) for strip in shapes["strip"]):
            return "strip"
        if any(overlaps(box, macro["face"]) for macro in macros):
            return "pin face"
        if box[0] < inner[0] or box[1] < inner[1] or box[2] > inner[2] or box[3] > inner[3]:
            return "die edge"
        return "cell area"
    return region


def main(folder, png_path=None):
    for name in ("regions.tsv", "rudy.csv"):
        if not os.access(os.path.join(folder, name), os.R_OK):
            raise SystemExit(f"FAIL no readable {name} in {folder}")
    shapes = read_regions(os.path.join(folder, "regions.tsv"))
    die = shapes["die"][0]
    grid, tile = read_estimate(os.path.join(folder, "rudy.csv"))
    columns, rows = len(grid), len(grid[0])
    region = classify(shapes)

    def tile_box(column, row):
        x1 = die[2] if column == columns - 1 else (column + 1) * tile
        y1 = die[3] if row == rows - 1 else (row + 1) * tile
        return (column * tile, row * tile, x1, y1)

    regions = [[region(tile_box(column, row)) for row in range(rows)] for column in range(columns)]
    tiles = [(grid[column][row], regions[column][row]) for column in range(columns) for row in range(rows)]
    ranked = sorted(tiles, key=lambda item: -item[0])
    count = len(ranked)
    top_half = ranked[:int(count * 0.005)]
    top_one = ranked[:int(count * 0.01)]

    # Top shares as global placement reports them (GPL-0043, GPL-0044); its
    # weighted figure is their mean with the default coefficients.
    lines = [f"{columns} x {rows} tiles of {tile / 1000:.3f} um"]
    lines.append(f"{'region':<16} {'tiles':>6} {'mean':>6} {'over 1.0':>9} {'top 0.5%':>9} {'top 1%':>7}")
    for name in REGIONS:
        members = [value for value, kind in tiles if kind == name]
        if not members:
            continue
        lines.append(f"{name:<16} {len(members):>6} {sum(members) / len(members):>6.3f} "
                     f"{sum(value > 1.0 for value in members):>9} "
                     f"{sum(kind == name for _, kind in top_half):>9} {sum(kind == name for _, kind in top_one):>7}")
    over = sum(value > 1.0 for value, _ in tiles)
    half = sum(value for value, _ in top_half) / len(top_half)
    one = sum(value for value, _ in top_one) / len(top_one)
    lines.append(f"all              {count:>6} {sum(value for value, _ in tiles) / count:>6.3f} {over:>9} "
                 f"{len(top_half):>9} {len(top_one):>7}")
    lines.append(f"over 1.0: {over} tiles ({100 * over / count:.2f}%), top 0.5% {half:.4f}, top 1% {one:.4f}, "
                 f"weighted {(half + one) / 2:.4f}")
    print("\n".join(lines))

    if png_path:
        scale = 2
        image = []
        for row in reversed(range(rows)):
            line = []
            for column in range(columns):
                value = grid[column][row]
                if value <= 1.0:
                    level = int(250 - 130 * max(0.0, value))
                    colour = [level, level, level]
                else:
                    colour = [255, int(200 * max(0.0, 1.5 - value) / 0.5), 0]
                line.extend(colour * scale)
            image.extend([list(line) for _ in range(scale)])
        width, height = columns * scale, rows * scale
        pixel = tile / scale

        def outline(box, colour, dash=0):
            left, right = int(box[0] / pixel), min(width - 1, int(box[2] / pixel))
            top, bottom = height - 1 - min(height - 1, int(box[3] / pixel)), height - 1 - int(box[1] / pixel)
            for column in range(max(0, left), right + 1):
                for row in (top, bottom):
                    if 0 <= row < height and (not dash or column // dash % 2 == 0):
                        image[row][3 * column:3 * column + 3] = colour
            for row in range(max(0, top), min(height, bottom + 1)):
                for column in (left, right):
                    if 0 <= column < width and (not dash or row // dash % 2 == 0):
                        image[row][3 * column:3 * column + 3] = colour
        for strip in shapes["strip"]:
            outline(strip, [0, 150, 60], dash=6)
        for macro in shapes["macro"]:
            outline(macro, [20, 60, 200])
        write_png(png_path, width, height, image)
        print(f"{png_path}: {width}x{height}, tiles over 1.0 in orange to red (1.5 and more), macros in blue, "
              f"M7 strips dashed green")


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    main(*sys.argv[1:])
