"""Draws a placed or routed DEF as a PNG: cell density in grey, macros in blue, lane slice registers in red."""
import re
import struct
import sys
import zlib


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    chunks = []
    for kind, data in ((b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
                       (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")):
        chunks.append(struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data)))
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + b"".join(chunks))


def main(def_path, png_path, width=600, slots_path=None):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    slots = set()
    if slots_path:
        for line in open(slots_path):
            fields = line.split()
            if fields and not line.startswith("#"):
                slots.add(fields[0].replace("\\", ""))
    density = [[0] * width for _ in range(height)]
    marks = []
    macros = []
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y in re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section):
        column = min(width - 1, int((int(x) - die[0]) * scale))
        row = min(height - 1, height - 1 - int((int(y) - die[1]) * scale))
        if master.startswith("fakeram"):
            macros.append((name, master, int(x), int(y)))
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            density[row][column] += 1
            if name.replace("\\", "") in slots:
                marks.append((row, column))
    peak = max(max(line) for line in density) or 1
    image = [[255] * (3 * width) for _ in range(height)]
    for row in range(height):
        for column in range(width):
            level = 255 - int(200 * min(1.0, density[row][column] / (0.6 * peak)))
            image[row][3 * column:3 * column + 3] = [level, level, level]
    sizes = {"fakeram_256x128": (16.72, 84.0), "fakeram7_256x32": (8.36, 42.0)}
    orientations = dict(re.findall(r"- (\S+) fakeram\S* \+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) (\S+)", section))
    for name, master, x, y in macros:
        size_x, size_y = sizes[master]
        if orientations.get(name, "N") in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        left = int((x - die[0]) * scale)
        right = int((x + size_x * units - die[0]) * scale)
        top = height - 1 - int((y + size_y * units - die[1]) * scale)
        bottom = height - 1 - int((y - die[1]) * scale)
        for row in range(max(0, top), min(height, bottom + 1)):
            for column in range(max(0, left), min(width, right + 1)):
                edge = row in (top, bottom) or column in (left, right)
                image[row][3 * column:3 * column + 3] = [30, 60, 160] if edge else [170, 190, 235]
    for row, column in marks:
        image[row][3 * column:3 * column + 3] = [210, 30, 30]
    write_png(png_path, width, height, image)
    print(f"{png_path}: {width}x{height}, {len(macros)} macros, {len(marks)} slice registers marked")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 600, sys.argv[4] if len(sys.argv) > 4 else None)
