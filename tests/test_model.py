"""Port model tests."""

import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model.lifting import FILTER_53, FILTER_97, level_shift  # noqa: E402
from model.runnel_model import (  # noqa: E402
    SUBBAND_HH,
    SUBBAND_HL,
    SUBBAND_LH,
    SUBBAND_LL,
    Stimulus,
    check_chunks,
    chunk_width,
    clear_word,
    config_word,
    flatten,
    level_heights,
    make_header,
    parse_header,
    run,
    split_words,
    subband_width,
)
from model.vectors import build, make_rows  # noqa: E402


def sign16(value):
    return value - 0x10000 if value & 0x8000 else value


def gather(chunks):
    """Rebuild ``{(tile, level, subband): rows}`` from chunk payloads."""
    subbands = {}
    for header, payload in chunks:
        fields = parse_header(header)
        key = (fields["tile"], fields["level"], fields["subband"])
        rows = subbands.setdefault(key, [])
        width = chunk_width(fields["level"])
        first_row = 4 * fields["stripe"]
        while len(rows) < first_row + fields["rows"]:
            rows.append([None] * subband_width(fields["level"]))
        for i in range(width):
            values = [payload[2 * i] & 0xFFFF, payload[2 * i] >> 16,
                      payload[2 * i + 1] & 0xFFFF, payload[2 * i + 1] >> 16]
            for t in range(fields["rows"]):
                rows[first_row + t][fields["chunk"] * width + i] = sign16(values[t])
    return subbands


def inverse_53(low, high):
    if not high:
        return list(low)

    def mirrored(sequence, index):
        return sequence[max(0, min(index, len(sequence) - 1))]

    even = [low[i] - ((mirrored(high, i - 1) + mirrored(high, i) + 2) >> 2) for i in range(len(low))]
    odd = [high[i] + ((even[i] + mirrored(even, i + 1)) >> 1) for i in range(len(high))]
    samples = []
    for i, value in enumerate(even):
        samples.append(value)
        if i < len(odd):
            samples.append(odd[i])
    return samples


def inverse_columns(low_rows, high_rows):
    width = len(low_rows[0])
    columns = [inverse_53([row[c] for row in low_rows], [row[c] for row in high_rows]) for c in range(width)]
    return [[columns[c][r] for c in range(width)] for r in range(len(columns[0]))]


def inverse_tile_53(subbands, tile, levels):
    current = subbands[(tile, levels, SUBBAND_LL)]
    for level in range(levels, 0, -1):
        lh = subbands.get((tile, level, SUBBAND_LH), [])
        hh = subbands.get((tile, level, SUBBAND_HH), [])
        row_low = inverse_columns(current, lh)
        row_high = inverse_columns(subbands[(tile, level, SUBBAND_HL)], hh)
        current = [inverse_53(low, high) for low, high in zip(row_low, row_high)]
    return current


def expected_words(height, levels):
    """Count a tile's chunks and words from the rules of the output stream."""
    chunks = 0
    words = 0
    n = height
    for level in range(1, levels + 1):
        width = 128 >> (level - 1)
        per_stripe = width // min(32, width)
        low_rows = (n + 1) // 2
        high_rows = n // 2
        stripes = -(-low_rows // 4) + 2 * -(-high_rows // 4)
        if level == levels:
            stripes += -(-low_rows // 4)
        chunks += stripes * per_stripe
        words += stripes * (per_stripe + 2 * width)
        n = low_rows
    return chunks, words


@pytest.fixture(scope="module")
def lossless():
    stimulus = Stimulus()
    stimulus.config(config_word(FILTER_53, 5, 64))
    rows = make_rows(87, seed=53)
    stimulus.frame(rows)
    return rows, run(stimulus.entries, progress=print)


def test_53_tiles_invert_exactly(lossless):
    rows, chunks = lossless
    subbands = gather(chunks)
    for tile, tile_rows in ((0, rows[:64]), (1, rows[64:])):
        shifted = [[level_shift(p, FILTER_53) for p in row] for row in tile_rows]
        assert inverse_tile_53(subbands, tile, 5) == shifted
        print(f"tile {tile}: {len(tile_rows)} rows restored exactly")


def test_53_inverse_sees_a_changed_coefficient(lossless):
    rows, chunks = lossless
    header, payload = chunks[7]
    changed = list(chunks)
    changed[7] = (header, [payload[0] ^ 0x1] + payload[1:])
    subbands = gather(changed)
    shifted = [[level_shift(p, FILTER_53) for p in row] for row in rows[:64]]
    assert inverse_tile_53(subbands, 0, 5) != shifted


@pytest.mark.parametrize("height, levels, filter", [
    (128, 5, FILTER_97), (64, 5, FILTER_53), (56, 5, FILTER_97), (96, 2, FILTER_97),
    (17, 5, FILTER_53), (3, 3, FILTER_97), (1, 5, FILTER_97), (256, 1, FILTER_53),
])
def test_chunk_count_formula(height, levels, filter):
    stimulus = Stimulus()
    stimulus.config(config_word(filter, levels, max(64, height)))
    stimulus.frame(make_rows(height, seed=height))
    chunks = run(stimulus.entries)
    assert (len(chunks), len(flatten(chunks))) == expected_words(height, levels)
    assert check_chunks(chunks) == []
    print(f"{height} rows, {levels} levels: {len(chunks)} chunks")


def test_level_heights():
    assert level_heights(56, 5) == [56, 28, 14, 7, 4]
    assert level_heights(1080 - 8 * 128, 5) == [56, 28, 14, 7, 4]


def test_header_fields():
    assert make_header(0, FILTER_97, 1, SUBBAND_HL, 0, 0, 4, False) == 0xA0014030
    header = make_header(0x5C, FILTER_53, 5, SUBBAND_LL, 1, 0, 2, True)
    assert header == 0xA5CD0118
    fields = parse_header(header)
    assert (fields["tile"], fields["filter"], fields["level"], fields["subband"]) == (0x5C, 1, 5, 0)
    assert (fields["stripe"], fields["chunk"], fields["rows"], fields["last"], fields["flags"]) == (1, 0, 2, 1, 0)


def test_stream_order_and_fields():
    stimulus = Stimulus()
    stimulus.config(config_word(FILTER_97, 2, 64))
    stimulus.frame(make_rows(9, seed=2))
    chunks = run(stimulus.entries)
    fields = [parse_header(header) for header, _ in chunks]
    summary = [(f["level"], f["stripe"], f["subband"], f["chunk"], f["rows"], f["last"]) for f in fields]

    # Level 1 has 5 L and 4 H rows, level 2 has 3 L and 2 H rows
    assert summary == (
        [(1, 0, SUBBAND_HL, c, 4, 0) for c in range(4)]
        + [(1, 0, SUBBAND_LH, c, 4, 1) for c in range(4)]
        + [(1, 0, SUBBAND_HH, c, 4, 1) for c in range(4)]
        + [(1, 1, SUBBAND_HL, c, 1, 1) for c in range(4)]
        + [(2, 0, SUBBAND_HL, c, 3, 1) for c in range(2)]
        + [(2, 0, SUBBAND_LH, c, 2, 1) for c in range(2)]
        + [(2, 0, SUBBAND_HH, c, 2, 1) for c in range(2)]
        + [(2, 0, SUBBAND_LL, c, 3, 1) for c in range(2)]
    )
    print(f"{len(chunks)} chunks in order")


def test_one_row_tile_has_no_high_rows():
    stimulus = Stimulus()
    stimulus.frame(make_rows(1, seed=1))
    chunks = run(stimulus.entries)
    subbands = {(parse_header(h)["level"], parse_header(h)["subband"]) for h, _ in chunks}
    assert subbands == {(level, SUBBAND_HL) for level in range(1, 6)} | {(5, SUBBAND_LL)}


def test_configuration_applies_to_next_tile():
    rows = make_rows(128, seed=4)
    stimulus = Stimulus()
    stimulus.config(config_word(FILTER_97, 1, 64))
    stimulus.start_frame()
    for r, pixels in enumerate(rows):
        stimulus.row(pixels)
        if r == 3:
            stimulus.config(config_word(FILTER_53, 2, 96))
            stimulus.config(0x123456)
            stimulus.config(clear_word(7))
    stimulus.end_frame()
    chunks = run(stimulus.entries)
    tiles = {}
    for header, _ in chunks:
        fields = parse_header(header)
        tiles.setdefault(fields["tile"], set()).add((fields["filter"], fields["level"]))
    assert tiles == {0: {(FILTER_97, 1)}, 1: {(FILTER_53, 1), (FILTER_53, 2)}}


def test_tile_number_wraps():
    stimulus = Stimulus()
    stimulus.config(config_word(FILTER_53, 1, 64))
    row = make_rows(1, seed=0)
    for _ in range(258):
        stimulus.frame(row)
    tiles = [parse_header(header)["tile"] for header, _ in run(stimulus.entries)]
    assert tiles[::8][-3:] == [255, 0, 1]


def test_check_sees_each_fault():
    stimulus = Stimulus()
    stimulus.config(config_word(FILTER_97, 3, 64))
    stimulus.frame(make_rows(21, seed=21))
    chunks = run(stimulus.entries)
    assert check_chunks(chunks) == []

    # Break the list in several ways, each of which the check must report
    header, payload = chunks[0]
    faults = {
        "missing chunk": chunks[1:],
        "short payload": [(header, payload[:-1])] + chunks[1:],
        "wrong mark": [(header ^ 0x10000000, payload)] + chunks[1:],
        "last bit": [(header | 0x8, payload)] + chunks[1:],
        "data in a missing row": chunks[:-1] + [(chunks[-1][0], [w | 0xFFFF0000 for w in chunks[-1][1]])],
        "missing subband": [c for c in chunks if parse_header(c[0])["subband"] != SUBBAND_HH],
        "filter": [(header ^ 0x80000, payload)] + chunks[1:],
    }
    for name, broken in faults.items():
        errors = check_chunks(broken)
        print(f"{name}: {errors[:1]}")
        assert errors, name


def test_split_words_round_trip():
    stimulus = Stimulus()
    stimulus.frame(make_rows(5, seed=5))
    chunks = run(stimulus.entries)
    assert split_words(flatten(chunks)) == chunks
    with pytest.raises(ValueError):
        split_words(flatten(chunks)[1:])


@pytest.mark.parametrize("name", ["short_frames", "l5_97", "badconfig"])
def test_committed_case_is_current(name):
    directory = ROOT / "tests" / "cases" / name
    stimulus_text, expected_text, *_ = build(name)
    assert (directory / "stimulus.hex").read_text() == stimulus_text
    assert (directory / "expected.hex").read_text() == expected_text


def test_committed_expected_files_are_sound():
    for path in sorted((ROOT / "tests" / "cases").glob("*/expected.hex")):
        lines = path.read_text().split()
        words = [int(line, 16) for line in lines[1:]]
        assert int(lines[0], 16) == len(words)
        errors = check_chunks(split_words(words))
        print(f"{path.parent.name}: {len(words)} words, {len(errors)} faults")
        assert errors == []
