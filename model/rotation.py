"""Clockwise rotation of padded surfaces, blocks and block pixels."""

ROTATION_DEGREES = (0, 90, 180, 270)


def stored_from_rotated(rotation, u, v, width, height):
    """Stored (x, y) of rotated (u, v) on a stored grid of width by height."""
    if rotation == 0:
        return u, v
    if rotation == 1:
        return v, height - 1 - u
    if rotation == 2:
        return width - 1 - u, height - 1 - v
    return width - 1 - v, u


def rotated_from_stored(rotation, x, y, width, height):
    if rotation == 0:
        return x, y
    if rotation == 1:
        return height - 1 - y, x
    if rotation == 2:
        return width - 1 - x, height - 1 - y
    return y, width - 1 - x


def rotated_size(rotation, width, height):
    return (height, width) if rotation & 1 else (width, height)


def rotate_block(rotation, pixels):
    """Turn the 16 pixels of a block (pixel 4*y+x) as the unpacker does in its registers."""
    rotated = []
    for v in range(4):
        for u in range(4):
            x, y = stored_from_rotated(rotation, u, v, 4, 4)
            rotated.append(pixels[4 * y + x])
    return rotated


def padding_offsets(rotation, src_width, src_height, padded_width, padded_height):
    """Return (pad_u, pad_v), where the real pixels start in the padded rotated surface."""
    pad_x = padded_width - src_width
    pad_y = padded_height - src_height
    return ((0, 0), (pad_y, 0), (pad_x, pad_y), (0, pad_x))[rotation]
