"""Self-test of the model: python3 -m model.selftest, exit status 1 on any failure."""

import random
import sys
from fractions import Fraction

from . import arithmetic
from .command import Command, Geometry, replay_streams, run_command
from .content import SmoothPixels, block_with_widths, coordinate_pixel, noise_pixel
from .rotation import rotate_block, rotated_from_stored, rotated_size, stored_from_rotated
from .surface import Surface
from .tile import RAW_FLAG, RECORD_WORDS, block_widths, decode_block, decode_tiles, encode_block, tile_streams


def check_div255():
    failures = []
    for value in range(65026):
        exact = Fraction(value, 255) + Fraction(1, 2)
        expected = exact.numerator // exact.denominator
        if arithmetic.div255(value) != expected:
            failures.append("div255(%d) = %d, expected %d" % (value, arithmetic.div255(value), expected))
    return 65026, failures


def check_record_example():
    pixels = [0x0A] * 16
    pixels[5] = 0x0C
    words, entry = encode_block(pixels)
    failures = []
    red = words[:2]
    if (red[0] & 0xFF, (red[0] >> 8) & 0xF, (red[0] >> 24) & 0x7) != (0x0A, 3, 2):
        failures.append("R record 0x%08x 0x%08x" % tuple(red))
    if entry != 2 + 1 + 1 + 1 or len(words) != 5:
        failures.append("entry 0x%02x, %d words" % (entry, len(words)))
    return 1, failures


def check_width_boundaries():
    """Every boundary of the width choice, on every channel, with and without wrap."""
    failures = []
    count = 0
    for base in (0x00, 0x37, 0x80, 0xFF):
        for index in range(4):
            for width in range(1, 9):
                low = -(1 << (width - 1))
                high = (1 << (width - 1)) - 1
                cases = [(low, width), (high, width if width > 1 else 0)]
                if width < 8:
                    cases += [(low - 1, width + 1), (high + 1, width + 1)]
                for residual, expected in cases:
                    pixels = [base << (8 * index)] * 16
                    pixels[7] = ((base + residual) & 0xFF) << (8 * index)
                    widths = block_widths(pixels)
                    wanted = [0, 0, 0, 0]
                    wanted[index] = expected
                    count += 1
                    if widths != wanted:
                        failures.append("base 0x%02x residual %d on channel %d: widths %s"
                                        % (base, residual, index, widths))
                    if decode_block(*encode_block(pixels)) != pixels:
                        failures.append("round trip of residual %d" % residual)
    return count, failures


def check_block_lengths():
    """Record lengths, and the raw fallback exactly at 16 words."""
    rng = random.Random(3)
    failures = []
    count = 0
    for widths in ((w0, w1, w2, w3) for w0 in range(9) for w1 in range(9) for w2 in range(9) for w3 in range(9)):
        pixels = block_with_widths(widths, rng)
        words, entry = encode_block(pixels)
        length = sum(RECORD_WORDS[width] for width in widths)
        count += 1
        if block_widths(pixels) != list(widths):
            failures.append("widths %s built as %s" % (widths, block_widths(pixels)))
        elif length >= 16:
            if entry != RAW_FLAG | 16 or words != pixels:
                failures.append("widths %s (%d words) not raw, entry 0x%02x" % (widths, length, entry))
        elif entry != length or len(words) != length:
            failures.append("widths %s: entry 0x%02x, %d words, expected %d" % (widths, entry, len(words), length))
        if decode_block(words, entry) != pixels:
            failures.append("widths %s do not round-trip" % (widths,))
    return count, failures


def check_random_blocks():
    rng = random.Random(5)
    failures = []
    trials = 8000
    for trial in range(trials):
        kind = trial % 4
        if kind == 0:
            pixels = [noise_pixel(rng) for _ in range(16)]
        elif kind == 1:
            pixels = block_with_widths([rng.randrange(9) for _ in range(4)], rng)
        elif kind == 2:
            base = noise_pixel(rng)
            pixels = [base ^ (rng.getrandbits(32) & rng.choice((0, 0x01010101, 0x03030303, 0x0F0F0F0F)))
                      for _ in range(16)]
        else:
            pixels = [rng.choice((0, 0xFFFFFFFF, 0x80808080, 0x7F7F7F7F)) for _ in range(16)]
        words, entry = encode_block(pixels)
        if decode_block(words, entry) != pixels:
            failures.append("block %s does not round-trip" % ["%08x" % pixel for pixel in pixels])
        if not 4 <= len(words) <= 16 or (entry & 0x1F) != len(words) or (entry & 0x60):
            failures.append("entry 0x%02x for %d words" % (entry, len(words)))
    return trials, failures


def check_tile_streams():
    """Beats, tlast, zero fill and header words of whole tiles."""
    rng = random.Random(7)
    smooth = SmoothPixels(rng)
    failures = []
    tiles = []
    beats = []
    headers = []
    for trial in range(12):
        if trial % 3 == 0:
            tile = [noise_pixel(rng) for _ in range(1024)]
        elif trial % 3 == 1:
            tile = [smooth(x, y) for y in range(32) for x in range(32)]
        else:
            tile = [0x01020304] * 1024
        tile_beats, tile_headers, entries = tile_streams(tile)
        words = sum(entry & 0x1F for entry in entries)
        if len(tile_beats) != (words + 3) // 4 or not 64 <= len(tile_beats) <= 256:
            failures.append("tile %d: %d beats for %d words" % (trial, len(tile_beats), words))
        if len(tile_headers) != 16 or tile_headers[-1][0] != 1:
            failures.append("tile %d: header framing" % trial)
        tiles.append(tile)
        beats += tile_beats
        headers += tile_headers
    if decode_tiles(beats, headers) != tiles:
        failures.append("concatenated tiles do not decode")
    return len(tiles), failures


def rotate_rows_clockwise(rows):
    return [list(row) for row in zip(*rows[::-1])]


def check_rotation():
    """Table, block-level and in-block mappings against a direct rotation of padded surfaces."""
    rng = random.Random(11)
    failures = []
    sizes = [(42, 70), (1, 1), (33, 5), (64, 32), (40, 40), (31, 97), (96, 64)]
    for width, height in sizes:
        source = Surface(width, height, lambda x, y: rng.getrandbits(31))
        direct = source.rows
        for rotation in range(4):
            label = "%dx%d rotation %d" % (width, height, 90 * rotation)
            rotated = source.rotated_rows(rotation)
            if rotated != direct:
                failures.append(label + ": pixel table differs from direct rotation")

            # Blocks rotated in place and written at their rotated position
            blocks_x = source.padded_width // 4
            blocks_y = source.padded_height // 4
            rotated_width, rotated_height = rotated_size(rotation, source.padded_width, source.padded_height)
            assembled = [[None] * rotated_width for _ in range(rotated_height)]
            for by in range(blocks_y):
                for bx in range(blocks_x):
                    pixels = [source.rows[4 * by + k // 4][4 * bx + k % 4] for k in range(16)]
                    bu, bv = rotated_from_stored(rotation, bx, by, blocks_x, blocks_y)
                    if stored_from_rotated(rotation, bu, bv, blocks_x, blocks_y) != (bx, by):
                        failures.append(label + ": block mappings are not inverse")
                    for k, pixel in enumerate(rotate_block(rotation, pixels)):
                        assembled[4 * bv + k // 4][4 * bu + k % 4] = pixel
            if assembled != direct:
                failures.append(label + ": block assembly differs from direct rotation")

            # Real pixels sit exactly at the padding offsets
            geometry = Geometry(Command(rotation, 0, 0, 0, width, height, 0, 0, 0x10000, 0x10000))
            real = [row[:width] for row in source.rows[:height]]
            for _ in range(rotation):
                real = rotate_rows_clockwise(real)
            real_width, real_height = rotated_size(rotation, width, height)
            window = [row[geometry.pad_u:geometry.x_limit + 1]
                      for row in direct[geometry.pad_v:geometry.y_limit + 1]]
            if window != real or len(window) != real_height or len(window[0]) != real_width:
                failures.append(label + ": padding offsets miss the real pixels")

            direct = rotate_rows_clockwise(direct)

    # 42 wide at 180 degrees, x0 = 0 is stored column 41
    geometry = Geometry(Command(2, 255, 1, 0, 42, 70, 0, 0, 0x10000, 0x10000))
    columns = [stored_from_rotated(2, geometry.pad_u + i, 0, 64, 96)[0] for i in range(4)]
    if (geometry.pad_u, columns) != (22, [41, 40, 39, 38]):
        failures.append("180-degree example: pad_u %d, columns %s" % (geometry.pad_u, columns))
    return len(sizes) * 4, failures


def check_taps():
    failures = []
    cases = [
        ((5 << 16) | 0x8000, 10, (5, 6, 32)),
        ((10 << 16) | 0x8000, 10, (10, 10, 32)),
        ((12 << 16) | 0x0400, 10, (10, 10, 1)),
        ((9 << 16) | 0x03FF, 10, (9, 9, 0)),
        ((9 << 16) | 0xFC00, 10, (9, 10, 63)),
        (40 << 16, 39, (39, 39, 0)),
    ]
    for coordinate, limit, expected in cases:
        if arithmetic.taps(coordinate, limit) != expected:
            failures.append("taps(0x%x, %d) = %s" % (coordinate, limit, arithmetic.taps(coordinate, limit)))
    return len(cases), failures


def check_blend():
    """Passes and blend on values whose result is known without div255."""
    rng = random.Random(17)
    failures = []
    trials = 2000
    for _ in range(trials):
        source = noise_pixel(rng)
        destination = noise_pixel(rng)
        opaque = source | 0xFF000000
        if arithmetic.blend(source, destination, 0) != destination:
            failures.append("alpha 0 changes destination %08x" % destination)
        if arithmetic.blend(opaque, destination, 255) != opaque:
            failures.append("opaque %08x at alpha 255 is not kept" % opaque)
        if arithmetic.interpolate(source, destination, 0) != source:
            failures.append("phase 0 does not return the first tap")
        midpoint = sum((((source >> shift & 0xFF) + (destination >> shift & 0xFF) + 1) >> 1) << shift
                       for shift in (0, 8, 16, 24))
        if arithmetic.interpolate(source, destination, 32) != midpoint:
            failures.append("phase 32 of %08x and %08x is not the rounded mean" % (source, destination))

    # Non-premultiplied red saturates (200 + div255(200*155) = 322)
    if arithmetic.blend(0x640000C8, 0x000000C8, 255) != 0x640000FF:
        failures.append("saturation: %08x" % arithmetic.blend(0x640000C8, 0x000000C8, 255))
    return trials, failures


def random_command(rng):
    """A small command, sometimes starting past the surface's last column or row."""
    rotation = rng.randrange(4)
    width = rng.randint(1, 100)
    height = rng.randint(1, 100)
    real_width, real_height = rotated_size(rotation, width, height)
    step_x = rng.choice((0x10000, 0xC000, 0x999A, rng.randint(0x4000, 0x10000)))
    step_y = rng.choice((0x10000, 0x8000, rng.randint(0x4000, 0x10000)))
    x0 = rng.randrange((real_width + rng.choice((0, 0, 80))) << 16)
    y0 = rng.randrange((real_height + rng.choice((0, 0, 80))) << 16)
    return Command(rotation, rng.randrange(256), rng.randrange(2), rng.randrange(2),
                   width, height, x0, y0, step_x, step_y)


def check_commands():
    """Output through the page banks against direct sampling, on random commands."""
    rng = random.Random(13)
    failures = []
    trials = 40
    tile_counts = set()
    beyond = 0
    for trial in range(trials):
        command = random_command(rng)
        smooth = SmoothPixels(rng, slope=48, noise=6)
        source = Surface(command.src_width, command.src_height,
                         coordinate_pixel if trial % 2 else smooth)
        destination = Surface(32 * (command.width_tiles + 1), 32 * (command.height_tiles + 1), smooth)
        streams = run_command(command, source, destination)
        tile_counts.update(len(window.stored_tiles) for window in streams.windows)
        geometry = Geometry(command)
        beyond += sum((geometry.start_x + 32 * window.tile_x * command.dx) >> 16 > geometry.x_limit
                      for window in streams.windows)
        if replay_streams(command, streams) != streams.output:
            failures.append("page path differs from direct sampling for %s" % (command,))
        if decode_tiles(streams.out, streams.outh) != streams.output:
            failures.append("output stream does not decode for %s" % (command,))
    if tile_counts != {1, 2, 4}:
        failures.append("windows used %s source tiles, not all of 1, 2 and 4" % sorted(tile_counts))
    if not beyond:
        failures.append("no tile started past the last real column")
    return trials, failures


CHECKS = [
    ("div255 against exact rounding, 0..65025", check_div255),
    ("record example", check_record_example),
    ("width choice at every boundary", check_width_boundaries),
    ("record lengths and raw fallback", check_block_lengths),
    ("random block round trip", check_random_blocks),
    ("tile framing and headers", check_tile_streams),
    ("rotation mappings and padding", check_rotation),
    ("taps, clamps and phase 0", check_taps),
    ("passes and blend", check_blend),
    ("commands through pages", check_commands),
]


def main():
    failed = 0
    for name, check in CHECKS:
        try:
            count, failures = check()
        except Exception as error:
            count, failures = 0, ["%s: %s" % (type(error).__name__, error)]
        if failures:
            failed += 1
            print("FAIL  %s: %d failures" % (name, len(failures)))
            for failure in failures[:5]:
                print("      " + failure)
        else:
            print("pass  %s (%d)" % (name, count))
    print("%d of %d checks failed" % (failed, len(CHECKS)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
