"""Runnel-DWT port model.

Use: ``chunks = run(stimulus.entries)`` gives every tile's chunks as ``(header, payload)``.
"""

from dataclasses import dataclass

from model.lifting import FILTER_53, FILTER_97, forward_1d, level_shift

KIND_PIXEL = 0
KIND_CONFIG = 1
KIND_FRAME_START = 2
KIND_FRAME_END = 3

TILE_WIDTH = 256
WORDS_PER_ROW = TILE_WIDTH // 2
STRIPE_ROWS = 4
CODE_BLOCK_WIDTH = 32
HEADER_MARK = 0xA

SUBBAND_LL = 0
SUBBAND_HL = 1
SUBBAND_LH = 2
SUBBAND_HH = 3
SUBBAND_ORDER = (SUBBAND_HL, SUBBAND_LH, SUBBAND_HH, SUBBAND_LL)
SUBBAND_NAMES = {SUBBAND_LL: "LL", SUBBAND_HL: "HL", SUBBAND_LH: "LH", SUBBAND_HH: "HH"}

CONFIG_KIND_TILE = 0xC
CONFIG_KIND_CLEAR = 0xE


@dataclass(frozen=True)
class Config:
    filter: int = FILTER_97
    levels: int = 5
    height: int = 128


RESET_CONFIG = Config()


def config_word(filter, levels, height):
    return (CONFIG_KIND_TILE << 20) | (filter << 19) | (levels << 16) | ((height // 32) << 12)


def clear_word(mask):
    return (CONFIG_KIND_CLEAR << 20) | (mask & 0x7)


def apply_config_word(word, config):
    """Return the configuration in force after ``word``, or ``config`` when the word sets none."""
    kind = (word >> 20) & 0xF
    if kind != CONFIG_KIND_TILE:
        return config
    filter = (word >> 19) & 0x1
    levels = (word >> 16) & 0x7
    height_code = (word >> 12) & 0xF

    # Ignore the whole word when any field is out of range
    if not 1 <= levels <= 5 or not 2 <= height_code <= 8:
        return config
    return Config(filter, levels, height_code * 32)


def pixel_word(even, odd):
    return (even & 0xFFF) | ((odd & 0xFFF) << 12)


def level_width(level):
    return TILE_WIDTH >> (level - 1)


def subband_width(level):
    return level_width(level) // 2


def chunk_width(level):
    return min(CODE_BLOCK_WIDTH, subband_width(level))


def level_heights(height, levels):
    heights = [height]
    for _ in range(levels - 1):
        heights.append((heights[-1] + 1) // 2)
    return heights


class Stimulus:
    """Pixel bus entries as ``(kind, data)``, without timing."""

    def __init__(self):
        self.entries = []

    def start_frame(self):
        self.entries.append((KIND_FRAME_START, 0))

    def end_frame(self):
        self.entries.append((KIND_FRAME_END, 0))

    def config(self, word):
        self.entries.append((KIND_CONFIG, word & 0xFFFFFF))

    def row(self, pixels):
        if len(pixels) != TILE_WIDTH:
            raise ValueError(f"row of {len(pixels)} pixels")
        self.row_part(pixels)

    def row_part(self, pixels):
        for column in range(0, len(pixels), 2):
            self.entries.append((KIND_PIXEL, pixel_word(pixels[column], pixels[column + 1])))

    def frame(self, rows):
        self.start_frame()
        for pixels in rows:
            self.row(pixels)
        self.end_frame()


def transform_tile(rows, config):
    """Return ``{(level, subband): coefficient rows}`` for one tile of pixel rows."""
    current = [[level_shift(pixel, config.filter) for pixel in row] for row in rows]
    subbands = {}
    for level in range(1, config.levels + 1):

        # Transform the rows
        row_low = []
        row_high = []
        for samples in current:
            low, high = forward_1d(samples, config.filter)
            row_low.append(low)
            row_high.append(high)

        # Transform the columns of each half
        ll, lh = _transform_columns(row_low, config.filter)
        hl, hh = _transform_columns(row_high, config.filter)
        subbands[(level, SUBBAND_HL)] = hl
        subbands[(level, SUBBAND_LH)] = lh
        subbands[(level, SUBBAND_HH)] = hh
        current = ll

    subbands[(config.levels, SUBBAND_LL)] = current
    return subbands


def _transform_columns(rows, filter):
    width = len(rows[0])
    low_rows = [[0] * width for _ in range((len(rows) + 1) // 2)]
    high_rows = [[0] * width for _ in range(len(rows) // 2)]
    for column in range(width):
        low, high = forward_1d([row[column] for row in rows], filter)
        for j, value in enumerate(low):
            low_rows[j][column] = value
        for j, value in enumerate(high):
            high_rows[j][column] = value
    return low_rows, high_rows


def make_header(tile_number, filter, level, subband, stripe, chunk, rows, last, flags=0):
    return (
        (HEADER_MARK << 28)
        | ((tile_number & 0xFF) << 20)
        | (filter << 19)
        | (level << 16)
        | (subband << 14)
        | (stripe << 8)
        | (chunk << 6)
        | ((rows - 1) << 4)
        | (int(last) << 3)
        | (flags & 0x7)
    )


def parse_header(word):
    return {
        "mark": (word >> 28) & 0xF,
        "tile": (word >> 20) & 0xFF,
        "filter": (word >> 19) & 0x1,
        "level": (word >> 16) & 0x7,
        "subband": (word >> 14) & 0x3,
        "stripe": (word >> 8) & 0x3F,
        "chunk": (word >> 6) & 0x3,
        "rows": ((word >> 4) & 0x3) + 1,
        "last": (word >> 3) & 0x1,
        "flags": word & 0x7,
    }


def stripe_chunks(tile_number, config, level, subband, coefficients, stripe):
    """Return the chunks of one stripe of one subband."""
    first_row = stripe * STRIPE_ROWS
    rows = min(STRIPE_ROWS, len(coefficients) - first_row)
    last = first_row + rows == len(coefficients)
    width = chunk_width(level)
    chunks = []
    for chunk in range(subband_width(level) // width):
        header = make_header(tile_number, config.filter, level, subband, stripe, chunk, rows, last)
        payload = []
        for column in range(chunk * width, (chunk + 1) * width):

            # Pad the rows that a short stripe lacks with zero
            values = [0] * STRIPE_ROWS
            for t in range(rows):
                values[t] = coefficients[first_row + t][column] & 0xFFFF
            payload.append(values[0] | (values[1] << 16))
            payload.append(values[2] | (values[3] << 16))
        chunks.append((header, payload))
    return chunks


def tile_chunks(tile_number, config, subbands):
    """Return a tile's chunks by level, stripe, subband (HL, LH, HH, LL) and chunk.

    This is the order in which the chip sends the stripes of one level.
    A subband with no rows (LH and HH of a level whose input is one row high)
    has no stripe and sends nothing.
    """
    chunks = []
    for level in range(1, config.levels + 1):
        present = [subband for subband in SUBBAND_ORDER if (level, subband) in subbands]
        stripe_counts = {
            subband: -(-len(subbands[(level, subband)]) // STRIPE_ROWS) for subband in present
        }
        for stripe in range(max(stripe_counts.values())):
            for subband in present:
                if stripe < stripe_counts[subband]:
                    chunks.extend(
                        stripe_chunks(tile_number, config, level, subband, subbands[(level, subband)], stripe)
                    )
    return chunks


def run(entries, progress=None):
    """Run the pixel bus entries from reset and return every chunk in tile order."""
    config = RESET_CONFIG
    in_frame = False
    tile_count = 0
    tile_config = None
    tile_rows = []
    row = []
    chunks = []

    def close_tile():
        nonlocal tile_count, tile_config, tile_rows
        if progress:
            progress(f"tile {tile_count}: {len(tile_rows)} rows, filter {'5/3' if tile_config.filter else '9/7'}, "
                     f"{tile_config.levels} levels")
        subbands = transform_tile(tile_rows, tile_config)
        chunks.extend(tile_chunks(tile_count % 256, tile_config, subbands))
        tile_count += 1
        tile_config = None
        tile_rows = []

    for kind, data in entries:
        if kind == KIND_CONFIG:
            config = apply_config_word(data, config)

        elif kind == KIND_FRAME_START:
            if in_frame:
                raise ValueError("frame start inside a frame")
            in_frame = True

        elif kind == KIND_FRAME_END:
            if not in_frame:
                raise ValueError("frame end outside a frame")
            if row:
                raise ValueError("frame ends inside a row")
            if tile_rows:
                close_tile()
            in_frame = False

        elif kind == KIND_PIXEL:
            if not in_frame:
                continue

            # Take the configuration when the tile's first word arrives
            if tile_config is None:
                tile_config = config
            row.append(data & 0xFFF)
            row.append((data >> 12) & 0xFFF)
            if len(row) == TILE_WIDTH:
                tile_rows.append(row)
                row = []
                if len(tile_rows) == tile_config.height:
                    close_tile()

        else:
            raise ValueError(f"unknown entry kind {kind}")

    if in_frame:
        raise ValueError("stimulus ends inside a frame")
    return chunks


def flatten(chunks):
    words = []
    for header, payload in chunks:
        words.append(header)
        words.extend(payload)
    return words


def split_words(words):
    """Cut a word stream into chunks, taking each chunk's length from its header."""
    chunks = []
    position = 0
    while position < len(words):
        header = words[position]
        fields = parse_header(header)
        if fields["mark"] != HEADER_MARK or not 1 <= fields["level"] <= 5:
            raise ValueError(f"word {position} ({header:08x}) is not a header")
        length = 2 * chunk_width(fields["level"])
        payload = words[position + 1:position + 1 + length]
        if len(payload) != length:
            raise ValueError(f"chunk at word {position} is cut short")
        chunks.append((header, payload))
        position += 1 + length
    return chunks


def check_chunks(chunks):
    """Return a list of the faults found in a chunk list (an empty list when it is sound)."""
    errors = []
    stripes = {}
    tile_filters = {}
    for index, (header, payload) in enumerate(chunks):
        fields = parse_header(header)
        where = f"chunk {index} ({header:08x})"
        if fields["mark"] != HEADER_MARK:
            errors.append(f"{where}: header mark {fields['mark']:x}")
            continue
        level = fields["level"]
        if not 1 <= level <= 5:
            errors.append(f"{where}: level {level}")
            continue
        if len(payload) != 2 * chunk_width(level):
            errors.append(f"{where}: {len(payload)} payload words")
            continue
        if fields["chunk"] >= subband_width(level) // chunk_width(level):
            errors.append(f"{where}: chunk index {fields['chunk']} beyond the subband")

        # Check that missing rows are zero
        for column in range(len(payload) // 2):
            values = [payload[2 * column] & 0xFFFF, payload[2 * column] >> 16,
                      payload[2 * column + 1] & 0xFFFF, payload[2 * column + 1] >> 16]
            if any(values[fields["rows"]:]):
                errors.append(f"{where}: column {column} has data in rows it does not have")
                break

        if tile_filters.setdefault(fields["tile"], fields["filter"]) != fields["filter"]:
            errors.append(f"{where}: filter differs from the tile's other chunks")

        key = (fields["tile"], level, fields["subband"], fields["stripe"])
        stripe = stripes.setdefault(key, {"rows": fields["rows"], "last": fields["last"],
                                          "filter": fields["filter"], "chunks": []})
        if (stripe["rows"], stripe["last"], stripe["filter"]) != (fields["rows"], fields["last"], fields["filter"]):
            errors.append(f"{where}: fields differ from the stripe's other chunks")
        stripe["chunks"].append(fields["chunk"])

    # Check each stripe's chunks
    for key, stripe in sorted(stripes.items()):
        tile, level, subband, number = key
        expected = list(range(subband_width(level) // chunk_width(level)))
        if sorted(stripe["chunks"]) != expected:
            errors.append(f"tile {tile} level {level} {SUBBAND_NAMES[subband]} stripe {number}: "
                          f"chunks {sorted(stripe['chunks'])}")

    # Check each subband's stripes
    subbands = {}
    for (tile, level, subband, number), stripe in stripes.items():
        subbands.setdefault((tile, level, subband), {})[number] = stripe
    rows_of = {}
    for (tile, level, subband), numbered in sorted(subbands.items()):
        name = f"tile {tile} level {level} {SUBBAND_NAMES[subband]}"
        count = max(numbered) + 1
        if sorted(numbered) != list(range(count)):
            errors.append(f"{name}: stripes {sorted(numbered)}")
            continue
        for number, stripe in numbered.items():
            final = number == count - 1
            if stripe["last"] != int(final):
                errors.append(f"{name} stripe {number}: last-stripe bit {stripe['last']}")
            if not final and stripe["rows"] != STRIPE_ROWS:
                errors.append(f"{name} stripe {number}: {stripe['rows']} rows before the last stripe")
        rows_of[(tile, level, subband)] = (count - 1) * STRIPE_ROWS + numbered[count - 1]["rows"]

    # Check that the subbands of each tile fit together
    tiles = {}
    for (tile, level, subband), rows in rows_of.items():
        tiles.setdefault(tile, {})[(level, subband)] = rows
    for tile, found in sorted(tiles.items()):
        levels = max(level for level, _ in found)
        for level in range(1, levels + 1):
            if (level, SUBBAND_HL) not in found:
                errors.append(f"tile {tile} level {level}: no HL")
                continue
            low_rows = found[(level, SUBBAND_HL)]
            high_rows = found.get((level, SUBBAND_LH), 0)
            if found.get((level, SUBBAND_HH), 0) != high_rows:
                errors.append(f"tile {tile} level {level}: LH and HH rows differ")
            if low_rows - high_rows not in (0, 1):
                errors.append(f"tile {tile} level {level}: {low_rows} L rows and {high_rows} H rows")
            if (level, SUBBAND_LL) in found and level != levels:
                errors.append(f"tile {tile} level {level}: LL before the last level")
            if level > 1 and found.get((level - 1, SUBBAND_HL)) != low_rows + high_rows:
                errors.append(f"tile {tile} level {level}: {low_rows + high_rows} rows "
                              f"from {found[(level - 1, SUBBAND_HL)]} LL rows")
        if found.get((levels, SUBBAND_LL)) != found[(levels, SUBBAND_HL)]:
            errors.append(f"tile {tile}: LL rows do not match HL rows at level {levels}")
    return errors


__all__ = [
    "Config", "RESET_CONFIG", "Stimulus", "FILTER_53", "FILTER_97",
    "KIND_PIXEL", "KIND_CONFIG", "KIND_FRAME_START", "KIND_FRAME_END",
    "SUBBAND_LL", "SUBBAND_HL", "SUBBAND_LH", "SUBBAND_HH", "SUBBAND_ORDER",
    "apply_config_word", "check_chunks", "chunk_width", "clear_word", "config_word", "flatten",
    "level_heights", "make_header", "parse_header", "pixel_word", "run", "split_words",
    "subband_width", "tile_chunks", "transform_tile",
]
