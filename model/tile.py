"""Block records, header entries and the framing of tiles into stream beats."""

TILE_SIZE = 32
BLOCK_SIZE = 4
BLOCKS_PER_ROW = TILE_SIZE // BLOCK_SIZE
BLOCKS_PER_TILE = BLOCKS_PER_ROW * BLOCKS_PER_ROW
HEADER_WORDS_PER_TILE = BLOCKS_PER_TILE // 4

RECORD_WORDS = (1, 1, 2, 2, 3, 3, 4, 4, 5)
RAW_WORDS = 16
RAW_FLAG = 0x80
WORD_MASK = 0xFFFFFFFF


def channel(pixel, index):
    return (pixel >> (8 * index)) & 0xFF


def to_signed8(value):
    value &= 0xFF
    return value - 256 if value >= 128 else value


def fits(residual, width):
    if width == 0:
        return residual == 0
    return -(1 << (width - 1)) <= residual < (1 << (width - 1))


def residual_width(residuals):
    for width in range(9):
        if all(fits(residual, width) for residual in residuals):
            return width
    raise ValueError("residual outside 8 bits")


def channel_residuals(pixels, index):
    base = channel(pixels[0], index)
    return base, [to_signed8(channel(pixel, index) - base) for pixel in pixels[1:]]


def encode_record(base, width, residuals):
    record = base | (width << 8)
    mask = (1 << width) - 1
    for k, residual in enumerate(residuals):
        record |= (residual & mask) << (12 + k * width)
    return [(record >> (32 * i)) & WORD_MASK for i in range(RECORD_WORDS[width])]


def block_widths(pixels):
    return [residual_width(channel_residuals(pixels, index)[1]) for index in range(4)]


def records_length(pixels):
    """Words that the four records would take, before the raw fallback."""
    return sum(RECORD_WORDS[width] for width in block_widths(pixels))


def encode_block(pixels):
    """Return the block's words and its header entry."""
    records = []
    for index in range(4):
        base, residuals = channel_residuals(pixels, index)
        records.append(encode_record(base, residual_width(residuals), residuals))
    length = sum(len(record) for record in records)
    if length >= RAW_WORDS:
        return list(pixels), RAW_FLAG | RAW_WORDS
    return [word for record in records for word in record], length


def entry_length(entry):
    return entry & 0x1F


def decode_block(words, entry):
    if entry & RAW_FLAG:
        if entry_length(entry) != RAW_WORDS or len(words) != RAW_WORDS:
            raise ValueError("raw block of %d words, entry 0x%02x" % (len(words), entry))
        return list(words)

    pixels = [0] * 16
    offset = 0
    for index in range(4):
        if offset >= len(words):
            raise ValueError("block ends inside its records")
        width = (words[offset] >> 8) & 0xF
        if width > 8:
            raise ValueError("residual width %d" % width)
        length = RECORD_WORDS[width]
        record = 0
        for i, word in enumerate(words[offset:offset + length]):
            record |= word << (32 * i)
        offset += length

        base = record & 0xFF
        mask = (1 << width) - 1
        pixels[0] |= base << (8 * index)
        for k in range(15):
            field = (record >> (12 + k * width)) & mask
            if width and field >> (width - 1):
                field -= 1 << width
            pixels[k + 1] |= ((base + field) & 0xFF) << (8 * index)

    if offset != len(words) or offset != entry_length(entry):
        raise ValueError("records take %d words, entry says %d" % (offset, entry_length(entry)))
    return pixels


# Tiles and blocks

def tile_block(tile, block):
    """Pixels of block 8*by+bx of a tile given as 1024 pixels in raster order."""
    bx = block % BLOCKS_PER_ROW
    by = block // BLOCKS_PER_ROW
    return [tile[(4 * by + y) * TILE_SIZE + 4 * bx + x] for y in range(4) for x in range(4)]


def tile_from_blocks(blocks):
    tile = [0] * (TILE_SIZE * TILE_SIZE)
    for block, pixels in enumerate(blocks):
        bx = block % BLOCKS_PER_ROW
        by = block // BLOCKS_PER_ROW
        for k, pixel in enumerate(pixels):
            tile[(4 * by + k // 4) * TILE_SIZE + 4 * bx + k % 4] = pixel
    return tile


def encode_tile(tile):
    """Return the tile's words and its 64 header entries."""
    words = []
    entries = []
    for block in range(BLOCKS_PER_TILE):
        block_words, entry = encode_block(tile_block(tile, block))
        words.extend(block_words)
        entries.append(entry)
    return words, entries


def header_words(entries):
    words = []
    for j in range(HEADER_WORDS_PER_TILE):
        word = 0
        for k in range(4):
            word |= entries[4 * j + k] << (8 * k)
        words.append(word)
    return words


def header_entries(words):
    return [(word >> (8 * k)) & 0xFF for word in words for k in range(4)]


def frame_words(words):
    """Pack a tile's words into (tlast, tdata) beats, zero-filled after the last word."""
    padded = list(words) + [0] * (-len(words) % 4)
    beats = []
    for start in range(0, len(padded), 4):
        data = 0
        for k in range(4):
            data |= padded[start + k] << (32 * k)
        beats.append((int(start + 4 == len(padded)), data))
    return beats


def frame_headers(words):
    return [(int(j == len(words) - 1), word) for j, word in enumerate(words)]


def tile_streams(tile):
    """Encode one tile into its data beats and header stream."""
    words, entries = encode_tile(tile)
    return frame_words(words), frame_headers(header_words(entries)), entries


def decode_tiles(beats, headers):
    """Decode concatenated tiles the way an unpacker does, by the header entries."""
    tiles = []
    beat_index = 0
    for first in range(0, len(headers), HEADER_WORDS_PER_TILE):
        tile_headers = headers[first:first + HEADER_WORDS_PER_TILE]
        if len(tile_headers) != HEADER_WORDS_PER_TILE:
            raise ValueError("header stream ends inside a tile")
        if [last for last, _ in tile_headers] != [0] * 15 + [1]:
            raise ValueError("header tlast not on the 16th word")
        entries = header_entries([word for _, word in tile_headers])

        total = sum(entry_length(entry) for entry in entries)
        count = (total + 3) // 4
        tile_beats = beats[beat_index:beat_index + count]
        beat_index += count
        if len(tile_beats) != count:
            raise ValueError("data stream ends inside a tile")
        if [last for last, _ in tile_beats] != [0] * (count - 1) + [1]:
            raise ValueError("data tlast not on the tile's last beat")
        words = [(data >> (32 * k)) & WORD_MASK for _, data in tile_beats for k in range(4)]
        if any(words[total:]):
            raise ValueError("last beat not zero-filled")

        blocks = []
        offset = 0
        for entry in entries:
            length = entry_length(entry)
            blocks.append(decode_block(words[offset:offset + length], entry))
            offset += length
        tiles.append(tile_from_blocks(blocks))

    if beat_index != len(beats):
        raise ValueError("%d data beats left over" % (len(beats) - beat_index))
    return tiles
