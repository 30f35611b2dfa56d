"""Pixel content for the generated cases and the self-test."""

from .arithmetic import div255
from .tile import BLOCKS_PER_TILE, tile_from_blocks


def pack(red, green, blue, alpha):
    return red | green << 8 | blue << 16 | alpha << 24


def reflect(value):
    """Fold an unbounded ramp into 0..255 without a jump."""
    value %= 510
    return 510 - value if value > 255 else value


class SmoothPixels:
    """Premultiplied gradients with a little noise, so most residual widths are 2 to 4."""

    def __init__(self, rng, slope=20, noise=1, opaque=False):
        self.rng = rng
        self.noise = noise
        self.opaque = opaque
        self.ramps = [(rng.randrange(4096), rng.randint(-slope, slope), rng.randint(-slope, slope))
                      for _ in range(4)]

    def ramp(self, index, x, y):
        offset, slope_x, slope_y = self.ramps[index]
        return reflect((offset + slope_x * x + slope_y * y) >> 4)

    def __call__(self, x, y):
        alpha = 255 if self.opaque else 128 + self.ramp(3, x, y) // 2
        colors = []
        for index in range(3):
            value = self.ramp(index, x, y) + self.rng.randint(-self.noise, self.noise)
            colors.append(div255(min(255, max(0, value)) * alpha))
        return pack(*colors, alpha)


class BusyPixels:
    """Premultiplied noise with mostly high alpha, so neighbouring pixels differ by large steps."""

    def __init__(self, rng, lowest_alpha=160):
        self.rng = rng
        self.lowest_alpha = lowest_alpha

    def __call__(self, x, y):
        alpha = self.rng.randint(self.lowest_alpha, 255)
        return pack(*(self.rng.randint(0, alpha) for _ in range(3)), alpha)


def coordinate_pixel(x, y):
    """Red follows x and green follows y, so a wrong rotation or offset shows in the output."""
    return pack((6 * x) & 0xFF, (3 * y) & 0xFF, (2 * x + 5 * y) & 0xFF, 0xFF)


def noise_pixel(rng):
    return rng.getrandbits(32)


def block_with_widths(widths, rng):
    """A block whose channels need exactly the given residual widths."""
    pixels = [0] * 16
    for index, width in enumerate(widths):
        base = rng.randrange(256)
        if width == 0:
            residuals = [0] * 15
        else:
            low = -(1 << (width - 1))
            high = (1 << (width - 1)) - 1
            residuals = [rng.randint(low, high) for _ in range(15)]
            residuals[rng.randrange(15)] = low if width == 1 or rng.randrange(2) else high
        values = [base] + [(base + residual) & 0xFF for residual in residuals]
        for k, value in enumerate(values):
            pixels[k] |= value << (8 * index)
    return pixels


# Block plans of the format tile: every width on every channel, 15-word
# blocks, 16-word blocks that fall back to raw, and noise.
FIFTEEN_WORD_WIDTHS = ((8, 7, 6, 3), (8, 8, 6, 0), (8, 8, 4, 2), (3, 6, 7, 8))
SIXTEEN_WORD_WIDTHS = ((8, 8, 8, 0), (6, 6, 6, 6), (8, 8, 6, 2), (0, 8, 8, 8))
NOISE_BLOCKS = 8


def format_tile(rng):
    plans = []
    for index in range(4):
        for width in range(9):
            widths = [0, 0, 0, 0]
            widths[index] = width
            plans.append(tuple(widths))
    plans += FIFTEEN_WORD_WIDTHS + SIXTEEN_WORD_WIDTHS
    plans += [None] * NOISE_BLOCKS
    while len(plans) < BLOCKS_PER_TILE:
        plans.append(tuple(rng.randrange(9) for _ in range(4)))
    rng.shuffle(plans)

    blocks = []
    for plan in plans:
        if plan is None:
            blocks.append([noise_pixel(rng) for _ in range(16)])
        else:
            blocks.append(block_with_widths(plan, rng))
    return tile_from_blocks(blocks)
