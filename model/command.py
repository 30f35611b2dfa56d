"""Commands: windows, source tile lists, page assembly and the expected streams."""

from dataclasses import dataclass, field

from .arithmetic import ONE, bilinear, blend, taps
from .rotation import padding_offsets, rotate_block, rotated_from_stored, rotated_size, stored_from_rotated
from .tile import (BLOCKS_PER_ROW, BLOCKS_PER_TILE, TILE_SIZE, decode_tiles, tile_block, tile_streams)

PAGE_WIDTH_BLOCKS = 9
PAGE_WORDS = 256
JOB_COORDINATE_LIMIT = 64 << 16


@dataclass(frozen=True)
class Command:
    rotation: int
    alpha: int
    width_tiles: int
    height_tiles: int
    src_width: int
    src_height: int
    x0: int
    y0: int
    dx: int
    dy: int

    def check(self):
        limits = (
            ("rotation", self.rotation, 0, 3),
            ("alpha", self.alpha, 0, 255),
            ("width_tiles", self.width_tiles, 0, 127),
            ("height_tiles", self.height_tiles, 0, 127),
            ("src_width", self.src_width, 1, 4096),
            ("src_height", self.src_height, 1, 4096),
            ("x0", self.x0, 0, (1 << 28) - 1),
            ("y0", self.y0, 0, (1 << 28) - 1),
            ("dx", self.dx, 1, ONE),
            ("dy", self.dy, 1, ONE),
        )
        for name, value, low, high in limits:
            if not low <= value <= high:
                raise ValueError("%s = %d outside %d to %d" % (name, value, low, high))

    def registers(self):
        """MODE, RECT, SRC_SIZE, X0, Y0, DX and DY as written to the register port."""
        return [
            self.rotation | self.alpha << 8,
            self.width_tiles | self.height_tiles << 16,
            self.src_width | self.src_height << 16,
            self.x0,
            self.y0,
            self.dx,
            self.dy,
        ]

    @property
    def output_tiles(self):
        return (self.width_tiles + 1) * (self.height_tiles + 1)


class Geometry:
    """Padded and rotated sizes of a command's source, and its start and limits."""

    def __init__(self, command):
        self.rotation = command.rotation
        self.tiles_x = -(-command.src_width // TILE_SIZE)
        self.tiles_y = -(-command.src_height // TILE_SIZE)
        self.padded_width = TILE_SIZE * self.tiles_x
        self.padded_height = TILE_SIZE * self.tiles_y
        self.pad_u, self.pad_v = padding_offsets(
            command.rotation, command.src_width, command.src_height, self.padded_width, self.padded_height)
        real_width, real_height = rotated_size(command.rotation, command.src_width, command.src_height)

        self.start_x = command.x0 + (self.pad_u << 16)
        self.start_y = command.y0 + (self.pad_v << 16)
        self.x_limit = self.pad_u + real_width - 1
        self.y_limit = self.pad_v + real_height - 1
        self.step_x = command.dx
        self.step_y = command.dy


@dataclass
class Window:
    tile_x: int
    tile_y: int
    first_column: int
    last_column: int
    first_row: int
    last_row: int
    bx0: int
    bx1: int
    by0: int
    by1: int
    stored_tiles: list = field(default_factory=list)
    x_start: int = 0
    y_start: int = 0
    x_last: int = 0
    y_last: int = 0
    step_x: int = ONE
    step_y: int = ONE

    def contains_block(self, bu, bv):
        return self.bx0 <= bu <= self.bx1 and self.by0 <= bv <= self.by1

    def fits_job(self):
        """The window-relative coordinates fit the 6.16 job fields for all 32 pixels."""
        return (self.x_start + 31 * self.step_x < JOB_COORDINATE_LIMIT
                and self.y_start + 31 * self.step_y < JOB_COORDINATE_LIMIT)


def axis_span(start, step, tile_index, limit):
    first_sample = start + TILE_SIZE * tile_index * step
    last_sample = first_sample + (TILE_SIZE - 1) * step
    _, _, last_phase = taps(last_sample, limit)
    first = min(first_sample >> 16, limit)
    last = min((last_sample >> 16) + (last_phase != 0), limit)
    return first_sample, first, last


def relative_start(sample, first_block, limit, last):
    """Window-relative 16.16 start of a tile on one axis.

    A tile that starts past the last real pixel would overflow the 6.16 job
    field, so its start is moved to that pixel. Every tap of the tile clamps
    there anyway, so the output does not change.
    """
    if sample >> 16 > limit:
        return last << 16
    return sample - ((4 * first_block) << 16)


def tile_window(geometry, tile_x, tile_y):
    x_sample, first_column, last_column = axis_span(geometry.start_x, geometry.step_x, tile_x, geometry.x_limit)
    y_sample, first_row, last_row = axis_span(geometry.start_y, geometry.step_y, tile_y, geometry.y_limit)
    window = Window(tile_x, tile_y, first_column, last_column, first_row, last_row,
                    first_column // 4, last_column // 4, first_row // 4, last_row // 4)

    # Stored tiles in raster order of the stored surface
    stored = set()
    for tv in range(window.by0 // BLOCKS_PER_ROW, window.by1 // BLOCKS_PER_ROW + 1):
        for tu in range(window.bx0 // BLOCKS_PER_ROW, window.bx1 // BLOCKS_PER_ROW + 1):
            stored.add(stored_from_rotated(geometry.rotation, tu, tv, geometry.tiles_x, geometry.tiles_y))
    window.stored_tiles = sorted(stored, key=lambda position: (position[1], position[0]))

    # Sampling start and last real pixel, relative to the window
    window.x_last = min(geometry.x_limit, 4 * window.bx1 + 3) - 4 * window.bx0
    window.y_last = min(geometry.y_limit, 4 * window.by1 + 3) - 4 * window.by0
    window.x_start = relative_start(x_sample, window.bx0, geometry.x_limit, window.x_last)
    window.y_start = relative_start(y_sample, window.by0, geometry.y_limit, window.y_last)
    window.step_x = geometry.step_x
    window.step_y = geometry.step_y
    return window


def command_windows(command):
    geometry = Geometry(command)
    return [tile_window(geometry, tile_x, tile_y)
            for tile_y in range(command.height_tiles + 1)
            for tile_x in range(command.width_tiles + 1)]


# Direct sampling of the rotated surface

def output_tile(geometry, rotated, destination_tile, window, alpha):
    pixels = []
    for j in range(TILE_SIZE):
        y = geometry.start_y + (TILE_SIZE * window.tile_y + j) * geometry.step_y
        row_a, row_b, phase_y = taps(y, geometry.y_limit)
        for i in range(TILE_SIZE):
            x = geometry.start_x + (TILE_SIZE * window.tile_x + i) * geometry.step_x
            column_left, column_right, phase_x = taps(x, geometry.x_limit)
            sample = bilinear(rotated[row_a][column_left], rotated[row_a][column_right],
                              rotated[row_b][column_left], rotated[row_b][column_right], phase_x, phase_y)
            pixels.append(blend(sample, destination_tile[TILE_SIZE * j + i], alpha))
    return pixels


@dataclass
class CommandStreams:
    command: Command
    windows: list
    src: list = field(default_factory=list)
    srch: list = field(default_factory=list)
    dst: list = field(default_factory=list)
    dsth: list = field(default_factory=list)
    out: list = field(default_factory=list)
    outh: list = field(default_factory=list)
    src_entries: list = field(default_factory=list)
    dst_entries: list = field(default_factory=list)
    out_entries: list = field(default_factory=list)
    output: list = field(default_factory=list)


def run_command(command, source, destination):
    """Input streams and expected output streams of one command.

    source is the stored surface of src_width by src_height, destination a
    surface that covers the output rectangle tile for tile.
    """
    command.check()
    if (source.width, source.height) != (command.src_width, command.src_height):
        raise ValueError("source surface is %dx%d, command says %dx%d"
                         % (source.width, source.height, command.src_width, command.src_height))
    if (destination.tiles_x, destination.tiles_y) != (command.width_tiles + 1, command.height_tiles + 1):
        raise ValueError("destination is not the size of the output rectangle")

    geometry = Geometry(command)
    rotated = source.rotated_rows(command.rotation)
    result = CommandStreams(command, command_windows(command))
    encoded = {}

    for window in result.windows:
        for position in window.stored_tiles:
            if position not in encoded:
                encoded[position] = tile_streams(source.tile(*position))
            beats, headers, entries = encoded[position]
            result.src += beats
            result.srch += headers
            result.src_entries += entries

        destination_tile = destination.tile(window.tile_x, window.tile_y)
        beats, headers, entries = tile_streams(destination_tile)
        result.dst += beats
        result.dsth += headers
        result.dst_entries += entries

        pixels = output_tile(geometry, rotated, destination_tile, window, command.alpha)
        beats, headers, entries = tile_streams(pixels)
        result.out += beats
        result.outh += headers
        result.out_entries += entries
        result.output.append(pixels)
    return result


# Page assembly, as the source unpacker and the source fetch see it

def assemble_page(geometry, window, stored_tiles):
    """Write the window's blocks of the given stored tiles into the two banks of a page."""
    if window.bx1 - window.bx0 >= PAGE_WIDTH_BLOCKS or window.by1 - window.by0 >= PAGE_WIDTH_BLOCKS:
        raise ValueError("window of tile (%d, %d) exceeds 9x9 blocks" % (window.tile_x, window.tile_y))
    banks = ([None] * PAGE_WORDS, [None] * PAGE_WORDS)
    blocks_x = BLOCKS_PER_ROW * geometry.tiles_x
    blocks_y = BLOCKS_PER_ROW * geometry.tiles_y
    for (tile_x, tile_y), tile in zip(window.stored_tiles, stored_tiles):
        for block in range(BLOCKS_PER_TILE):
            stored_bx = BLOCKS_PER_ROW * tile_x + block % BLOCKS_PER_ROW
            stored_by = BLOCKS_PER_ROW * tile_y + block // BLOCKS_PER_ROW
            bu, bv = rotated_from_stored(geometry.rotation, stored_bx, stored_by, blocks_x, blocks_y)
            if not window.contains_block(bu, bv):
                continue
            pixels = rotate_block(geometry.rotation, tile_block(tile, block))
            for k in range(4):
                row = 4 * (bv - window.by0) + k
                address = (row >> 1) * PAGE_WIDTH_BLOCKS + bu - window.bx0
                banks[row & 1][address] = pixels[4 * k:4 * k + 4]
    return banks


def page_pixel(banks, row, column):
    word = banks[row & 1][(row >> 1) * PAGE_WIDTH_BLOCKS + column // 4]
    if word is None:
        raise ValueError("read of an unwritten page word at row %d, column %d" % (row, column))
    return word[column % 4]


def page_tile(banks, window, destination_tile, alpha):
    if not window.fits_job():
        raise ValueError("window-relative coordinates of tile (%d, %d) exceed 6.16"
                         % (window.tile_x, window.tile_y))
    pixels = []
    for j in range(TILE_SIZE):
        row_a, row_b, phase_y = taps(window.y_start + j * window.step_y, window.y_last)
        for i in range(TILE_SIZE):
            column_left, column_right, phase_x = taps(window.x_start + i * window.step_x, window.x_last)
            sample = bilinear(page_pixel(banks, row_a, column_left), page_pixel(banks, row_a, column_right),
                              page_pixel(banks, row_b, column_left), page_pixel(banks, row_b, column_right),
                              phase_x, phase_y)
            pixels.append(blend(sample, destination_tile[TILE_SIZE * j + i], alpha))
    return pixels


def replay_streams(command, streams):
    """Rebuild the output tiles from the input streams alone, through the pages.

    This takes the hardware's path (decode, block rotation, window, page banks,
    window-relative taps), so it checks the tile lists and windows as well as
    the direct model.
    """
    geometry = Geometry(command)
    source_tiles = decode_tiles(streams.src, streams.srch)
    destination_tiles = decode_tiles(streams.dst, streams.dsth)
    output = []
    next_tile = 0
    for window, destination_tile in zip(streams.windows, destination_tiles):
        count = len(window.stored_tiles)
        banks = assemble_page(geometry, window, source_tiles[next_tile:next_tile + count])
        next_tile += count
        output.append(page_tile(banks, window, destination_tile, command.alpha))
    if next_tile != len(source_tiles):
        raise ValueError("source stream holds %d tiles, windows used %d" % (len(source_tiles), next_tile))
    return output
