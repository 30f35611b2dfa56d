"""Draws the global route's usage as a PNG, the busiest layer of each gcell.

Usage is the number of global-route wires that cross a gcell edge on a layer,
against the layer's tracks across the gcell (its size over the track pitch
from the router's log), before supply straps and the router's derating. A
pixel is green up to 50%, turns yellow towards 100% and red beyond. The
summary also gives the router's derated resources as a mean for each edge;
macros and the reserved M7 strips hold none, so that mean is low.

usage: python3 scripts/congestion_picture.py SEGMENTS GRT_LOG PICTURE.png [SUMMARY.txt]
SEGMENTS is written by grt::write_segments after global routing.
"""
import re
import sys

from placement_picture import write_png

HORIZONTAL = {"M2", "M4", "M6"}
VERTICAL = {"M3", "M5", "M7"}


def read_resources(log_path):
    resources = {}
    text = open(log_path).read()
    table = text[text.index("Routing resources analysis"):]
    for match in re.finditer(r"^(M\d)\s+(Horizontal|Vertical)\s+(\d+)\s+(\d+)", table, re.M):
        resources.setdefault(match.group(1), int(match.group(4)))
    if not resources:
        raise SystemExit(f"FAIL no resource table in {log_path}")
    return resources


def read_pitches(log_path):
    pitches = {}
    for match in re.finditer(r"Layer (M\d)\s+Track-Pitch = ([0-9.]+)", open(log_path).read()):
        pitches.setdefault(match.group(1), float(match.group(2)))
    if not pitches:
        raise SystemExit(f"FAIL no track pitches in {log_path}")
    return pitches


def read_segments(path):
    segments = []
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 6 and fields[2] == fields[5]:
                segments.append((int(fields[0]), int(fields[1]), int(fields[3]), int(fields[4]), fields[2]))
    if not segments:
        raise SystemExit(f"FAIL no segments in {path}")
    return segments


def main(segment_path, log_path, png_path, summary_path=None):
    resources = read_resources(log_path)
    pitches = read_pitches(log_path)
    segments = read_segments(segment_path)
    steps = sorted({abs(x1 - x0) for x0, _, x1, _, _ in segments if x1 != x0})
    gcell = steps[0]
    offset = min(min(x0, x1) for x0, _, x1, _, _ in segments) % gcell
    columns = max(max(x0, x1) for x0, _, x1, _, _ in segments) // gcell + 1
    rows = max(max(y0, y1) for _, y0, _, y1, _ in segments) // gcell + 1
    usage = {layer: [[0] * columns for _ in range(rows)] for layer in resources}
    for x0, y0, x1, y1, layer in segments:
        if layer not in usage:
            continue
        grid = usage[layer]
        if y0 == y1 and x0 != x1 and layer in HORIZONTAL:
            row = (y0 - offset) // gcell
            for column in range((min(x0, x1) - offset) // gcell, (max(x0, x1) - offset) // gcell):
                grid[row][column] += 1
        elif x0 == x1 and y0 != y1 and layer in VERTICAL:
            column = (x0 - offset) // gcell
            for row in range((min(y0, y1) - offset) // gcell, (max(y0, y1) - offset) // gcell):
                grid[row][column] += 1
    worst = [[0.0] * columns for _ in range(rows)]
    summary = [f"gcell {gcell / 1000:.3f} um, {columns} x {rows} gcells"]
    for layer, grid in usage.items():
        if layer not in HORIZONTAL | VERTICAL:
            continue
        edges = rows * (columns - 1) if layer in HORIZONTAL else columns * (rows - 1)
        mean = resources[layer] / edges
        capacity = gcell / 1000 / pitches[layer]
        full = 0
        peak = 0
        for row in range(rows):
            for column in range(columns):
                share = grid[row][column] / capacity
                worst[row][column] = max(worst[row][column], share)
                full += share > 1.0
                peak = max(peak, grid[row][column])
        summary.append(f"{layer}: {capacity:.1f} tracks an edge, router's derated mean {mean:.2f}, "
                       f"busiest edge {peak} wires ({100 * peak / capacity:.0f}%), {full} edges full")
    pixels = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            share = worst[row][column]
            if share <= 0.5:
                colour = (0, int(60 + 290 * share), 0)
            elif share <= 1.0:
                colour = (int(255 * (share - 0.5) / 0.5), 205, 0)
            else:
                colour = (255, 0, 0)
            line.extend(colour)
        pixels.append(line)
    write_png(png_path, columns, rows, pixels)
    text = "\n".join(summary) + "\n"
    print(text, end="")
    if summary_path:
        with open(summary_path, "w") as file:
            file.write(text)


if __name__ == "__main__":
    main(*sys.argv[1:])
