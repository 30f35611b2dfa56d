"""Surfaces stored as whole tiles, padded past their real pixels."""

from .rotation import rotated_size, stored_from_rotated
from .tile import TILE_SIZE

PADDING_PIXEL = 0xFFFF00FF


class Surface:
    def __init__(self, width, height, pixel_at, padding=PADDING_PIXEL):
        """Real pixels come from pixel_at(x, y), and every padding pixel is the same value."""
        self.width = width
        self.height = height
        self.tiles_x = -(-width // TILE_SIZE)
        self.tiles_y = -(-height // TILE_SIZE)
        self.padded_width = TILE_SIZE * self.tiles_x
        self.padded_height = TILE_SIZE * self.tiles_y
        self.rows = [
            [pixel_at(x, y) if x < width and y < height else padding for x in range(self.padded_width)]
            for y in range(self.padded_height)
        ]

    def tile(self, tile_x, tile_y):
        return [
            self.rows[TILE_SIZE * tile_y + y][TILE_SIZE * tile_x + x]
            for y in range(TILE_SIZE)
            for x in range(TILE_SIZE)
        ]

    def rotated_rows(self, rotation):
        """The padded surface turned clockwise, as rows of pixels."""
        width, height = rotated_size(rotation, self.padded_width, self.padded_height)
        rows = []
        for v in range(height):
            row = []
            for u in range(width):
                x, y = stored_from_rotated(rotation, u, v, self.padded_width, self.padded_height)
                row.append(self.rows[y][x])
            rows.append(row)
        return rows


def surface_from_tiles(tiles_x, tiles_y, tiles):
    """A surface of whole tiles, tiles given in raster order."""
    def pixel_at(x, y):
        tile = tiles[(y // TILE_SIZE) * tiles_x + x // TILE_SIZE]
        return tile[(y % TILE_SIZE) * TILE_SIZE + x % TILE_SIZE]
    return Surface(TILE_SIZE * tiles_x, TILE_SIZE * tiles_y, pixel_at)
