"""Testbench vectors of Runnel-DWT.

Use: ``python3 model/vectors.py`` writes every case under tests/cases, ``--check`` compares instead.
"""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from model.runnel_model import (  # noqa: E402
    FILTER_53,
    FILTER_97,
    TILE_WIDTH,
    Stimulus,
    check_chunks,
    clear_word,
    config_word,
    flatten,
    run,
)

CASES_DIRECTORY = pathlib.Path(__file__).resolve().parents[1] / "tests" / "cases"


def make_rows(count, seed):
    """Return ``count`` rows of 256 pixels: a smooth ramp, full-scale noise and a checkerboard."""
    generator = random.Random(seed)
    ramp_end = 96 + generator.randrange(64)
    checker_start = 208 + generator.randrange(32)
    offset = generator.randrange(6592)
    rows = []
    for r in range(count):
        pixels = []
        for c in range(TILE_WIDTH):
            if c < ramp_end:

                # Follow a triangle wave with a little noise
                phase = (c * 11 + r * 5 + offset) % 6592
                value = 400 + (phase if phase < 3296 else 6592 - phase) + generator.randint(-8, 8)
            elif c < checker_start:
                value = generator.randrange(4096)
            else:

                # Alternate full scale, which drives the 9/7 HH steps into saturation
                value = 4095 if (r + c) % 2 else 0
            pixels.append(min(max(value, 0), 4095))
        rows.append(pixels)
    return rows


def case_workload(stimulus):
    # Rely on the reset configuration of 9/7, five levels and 128 rows
    stimulus.frame(make_rows(256, seed=1))


def case_capacity(stimulus):
    stimulus.config(config_word(FILTER_97, 5, 64))
    stimulus.frame(make_rows(192, seed=2))


def case_lossless53(stimulus):
    stimulus.config(config_word(FILTER_53, 5, 128))
    stimulus.frame(make_rows(256, seed=3))


def case_l1_97(stimulus):
    stimulus.config(config_word(FILTER_97, 1, 64))
    stimulus.frame(make_rows(128, seed=4))


def case_l5_97(stimulus):
    stimulus.config(config_word(FILTER_97, 5, 64))
    stimulus.frame(make_rows(64, seed=5))


def case_cfgchange(stimulus):
    # Send each tile's configuration during the tile before it, once in the middle of a row
    tiles = [
        (config_word(FILTER_97, 5, 64), 64),
        (config_word(FILTER_53, 2, 96), 96),
        (config_word(FILTER_97, 1, 64), 64),
        (config_word(FILTER_53, 4, 128), 128),
    ]
    rows = make_rows(sum(height for _, height in tiles), seed=6)
    stimulus.config(tiles[0][0])
    stimulus.start_frame()
    position = 0
    for index, (_, height) in enumerate(tiles):
        for r in range(height):
            pixels = rows[position + r]
            if index + 1 < len(tiles) and r == 10:
                half = TILE_WIDTH // 2
                stimulus.row_part(pixels[:half])
                stimulus.config(tiles[index + 1][0])
                stimulus.row_part(pixels[half:])
            elif index + 1 < len(tiles) and r == height - 1:
                stimulus.row(pixels)
                stimulus.config(tiles[index + 1][0])
            else:
                stimulus.row(pixels)
        position += height
    stimulus.end_frame()


def case_frame1080_short(stimulus, filter=FILTER_97):
    # End the first frame with a 56-row tile, and start the second frame at once
    stimulus.config(config_word(filter, 5, 128))
    stimulus.frame(make_rows(184, seed=7))
    stimulus.frame(make_rows(64, seed=8))


def case_frame1080_short53(stimulus):
    case_frame1080_short(stimulus, FILTER_53)


def case_frame1080(stimulus):
    stimulus.config(config_word(FILTER_97, 5, 128))
    stimulus.frame(make_rows(1080, seed=9))


def case_short_frames(stimulus):
    # Make columns of one, two and odd lengths at every level
    for height, filter, seed in ((1, FILTER_97, 10), (2, FILTER_53, 11), (3, FILTER_97, 12),
                                 (7, FILTER_53, 13), (17, FILTER_97, 14)):
        stimulus.config(config_word(filter, 5, 64))
        stimulus.frame(make_rows(height, seed))


def case_merge_odd(stimulus):
    # End a frame with a tile of 61 rows, whose columns are odd at levels 1 and 2, and start the next frame at
    # once, so that its closing passes merge with the next frame's first rows
    stimulus.config(config_word(FILTER_97, 5, 128))
    stimulus.frame(make_rows(189, seed=17))
    stimulus.frame(make_rows(64, seed=18))
    stimulus.config(config_word(FILTER_53, 5, 128))
    stimulus.frame(make_rows(189, seed=19))
    stimulus.frame(make_rows(64, seed=20))


def case_odd_frames(stimulus):
    # Give level 3 columns of seven rows, in both stripe buffers of the level
    stimulus.config(config_word(FILTER_97, 5, 64))
    stimulus.frame(make_rows(26, seed=21))
    stimulus.frame(make_rows(26, seed=22))

    # Send a configuration in the cycle before a tile's first word, and cut that row after the word with the
    # frame end. The model takes the blank row that replaces it.
    model = Stimulus()
    model.entries = list(stimulus.entries)
    for target in (stimulus, model):
        target.start_frame()
        target.config(config_word(FILTER_53, 1, 64))
    stimulus.row_part(make_rows(1, seed=23)[0][:2])
    model.row([2048] * TILE_WIDTH)
    stimulus.end_frame()
    model.end_frame()
    return model.entries


def case_short_tile(stimulus):
    # End a 5/3 frame with a 34-row tile, whose last stripes have one row at levels 1 and 2, after two full tiles,
    # so that the short tile's level-5 stripe reuses a buffer; then start the next frame
    stimulus.config(config_word(FILTER_53, 5, 128))
    stimulus.frame(make_rows(290, seed=24))
    stimulus.frame(make_rows(64, seed=25))


def case_one_row_tile(stimulus):
    # End a frame with a tile of one row, then start the next frame
    stimulus.config(config_word(FILTER_97, 5, 128))
    stimulus.frame(make_rows(129, seed=26))
    stimulus.frame(make_rows(64, seed=27))


def case_tile_then_row(stimulus):
    # Send a frame of one 193-row tile, whose last stripes have one row at levels 1 to 4, and follow it with a
    # frame of one row, whose stripes open at once at every level
    stimulus.config(config_word(FILTER_97, 5, 256))
    stimulus.frame(make_rows(193, seed=28))
    stimulus.frame(make_rows(1, seed=29))


def case_frame_then_row(stimulus):
    # Send a frame of 33 rows, whose last stripes have one row at levels 1 to 3, then a frame of one row
    stimulus.config(config_word(FILTER_97, 5, 128))
    stimulus.frame(make_rows(33, seed=30))
    stimulus.frame(make_rows(1, seed=31))


def case_short_tile_levels(stimulus):
    # End a 9/7 frame of one level with an 18-row tile, whose last level-1 stripe has one row
    stimulus.config(config_word(FILTER_97, 1, 128))
    stimulus.frame(make_rows(146, seed=32))
    stimulus.frame(make_rows(64, seed=33))


def case_one_row_level(stimulus):
    # End a 9/7 frame of one level with a one-row tile, whose stripe opens as the full tile closes
    stimulus.config(config_word(FILTER_97, 1, 128))
    stimulus.frame(make_rows(129, seed=34))
    stimulus.frame(make_rows(64, seed=35))


def case_short_frame(stimulus):
    # Send frames of three rows, which need the most output words for each row sent
    stimulus.config(config_word(FILTER_97, 5, 64))
    for index in range(40):
        stimulus.frame(make_rows(3, seed=100 + index))


def case_badconfig(stimulus):
    # Send words that must be ignored after a valid configuration
    stimulus.config(config_word(FILTER_53, 3, 64))
    stimulus.config(0x3A5000)
    stimulus.config(config_word(FILTER_97, 0, 64))
    stimulus.config(config_word(FILTER_97, 6, 64))
    stimulus.config(config_word(FILTER_97, 5, 32))
    stimulus.config(config_word(FILTER_97, 5, 288))
    stimulus.config(clear_word(0x3))
    stimulus.frame(make_rows(64, seed=15))
    stimulus.frame(make_rows(20, seed=16))
    stimulus.config(clear_word(0x7))


def frame_with_config(stimulus, rows, config_row, word):
    """Send a frame with a configuration word in the middle of row ``config_row``."""
    half = TILE_WIDTH // 2
    stimulus.start_frame()
    for index, pixels in enumerate(rows):
        if index == config_row:
            stimulus.row_part(pixels[:half])
            stimulus.config(word)
            stimulus.row_part(pixels[half:])
        else:
            stimulus.row(pixels)
    stimulus.end_frame()


def case_hold_short_tile(stimulus):
    # End a 9/7 frame with one short tile of 27 rows, then send a full tile in the next frame
    stimulus.config(config_word(FILTER_97, 5, 128))
    stimulus.frame(make_rows(27, seed=40))
    stimulus.frame(make_rows(128, seed=41))


def case_short_tile_slow(stimulus):
    # Send a full 5/3 tile, then a frame of tiles of 96 and 27 rows, then a frame of a full tile and 13 rows
    stimulus.config(config_word(FILTER_53, 2, 128))
    stimulus.frame(make_rows(128, seed=42))
    stimulus.config(config_word(FILTER_53, 2, 96))
    stimulus.frame(make_rows(123, seed=43))
    stimulus.config(config_word(FILTER_53, 2, 128))
    stimulus.frame(make_rows(141, seed=44))


def case_hold_short_levels(stimulus):
    # End a two-level 5/3 frame with a 38-row tile, then send a three-level frame
    stimulus.config(config_word(FILTER_53, 2, 128))
    stimulus.frame(make_rows(166, seed=45))
    stimulus.config(config_word(FILTER_53, 3, 128))
    stimulus.frame(make_rows(128, seed=46))


def case_level_increase(stimulus):
    # Raise the level count at a tile boundary inside each frame: one to two levels, then two to five levels in
    # a last tile of four rows
    stimulus.config(config_word(FILTER_97, 1, 64))
    frame_with_config(stimulus, make_rows(170, seed=47), 63, config_word(FILTER_53, 2, 128))
    frame_with_config(stimulus, make_rows(132, seed=48), 127, config_word(FILTER_53, 5, 64))


def case_level_increase_frame(stimulus):
    # Send the four-row five-level tile of level_increase as a frame of its own after a frame of one full tile
    stimulus.config(config_word(FILTER_97, 1, 64))
    frame_with_config(stimulus, make_rows(170, seed=47), 63, config_word(FILTER_53, 2, 128))
    rows = make_rows(132, seed=48)
    frame_with_config(stimulus, rows[:128], 127, config_word(FILTER_53, 5, 64))
    stimulus.frame(rows[128:])


def case_short_last_tile(stimulus):
    # End a 9/7 frame of four levels with a 6-row tile after a full 96-row tile
    stimulus.config(config_word(FILTER_97, 4, 96))
    frame_with_config(stimulus, make_rows(102, seed=49), 95, config_word(FILTER_97, 4, 256))


def case_short_last_tile53(stimulus):
    # End a one-level frame with a 9-row 5/3 tile after a full 160-row 9/7 tile
    stimulus.config(config_word(FILTER_97, 1, 160))
    frame_with_config(stimulus, make_rows(169, seed=50), 159, config_word(FILTER_53, 1, 224))


def case_ll_copy_levels(stimulus):
    # Follow a five-level 160-row tile with a one-level tile in the same frame, after a two-level frame, four
    # times over
    for repeat in range(4):
        stimulus.config(config_word(FILTER_97, 2, 64))
        stimulus.frame(make_rows(88, seed=51 + 2 * repeat))
        stimulus.config(config_word(FILTER_97, 5, 160))
        frame_with_config(stimulus, make_rows(244, seed=52 + 2 * repeat), 159, config_word(FILTER_97, 1, 96))


def case_ll_copy_rows(stimulus):
    # Send two one-row one-level frames after a five-level frame
    stimulus.config(config_word(FILTER_97, 5, 64))
    stimulus.frame(make_rows(64, seed=59))
    stimulus.config(config_word(FILTER_97, 1, 224))
    stimulus.frame(make_rows(1, seed=60))
    stimulus.config(config_word(FILTER_97, 1, 256))
    stimulus.frame(make_rows(1, seed=61))


def case_hold_stripe_free(stimulus):
    # Send a one-level frame, then a four-level frame
    stimulus.config(config_word(FILTER_97, 1, 128))
    stimulus.frame(make_rows(128, seed=62))
    stimulus.config(config_word(FILTER_97, 4, 128))
    stimulus.frame(make_rows(128, seed=63))


def case_full_tile_frames(stimulus):
    # Send three frames of one full tile each: 9/7 with one level, 5/3 with three levels, 9/7 with four levels
    stimulus.config(config_word(FILTER_97, 1, 128))
    stimulus.frame(make_rows(128, seed=64))
    stimulus.config(config_word(FILTER_53, 3, 128))
    stimulus.frame(make_rows(128, seed=65))
    stimulus.config(config_word(FILTER_97, 4, 128))
    stimulus.frame(make_rows(128, seed=66))


def case_slow_output_short_tile(stimulus):
    # End a five-level 9/7 frame with a 2-row tile, clear the output overrun flag, then send a 64-row 5/3 frame
    # of three levels
    stimulus.config(config_word(FILTER_97, 5, 128))
    stimulus.frame(make_rows(130, seed=67))
    stimulus.config(clear_word(0x2))
    stimulus.config(config_word(FILTER_53, 3, 64))
    stimulus.frame(make_rows(64, seed=68))


def case_short_tile_one_level(stimulus):
    # End a three-level 9/7 frame with a 30-row tile, clear the output overrun flag, then send a one-level 9/7
    # frame of a 64-row tile and a 9-row tile
    stimulus.config(config_word(FILTER_97, 3, 128))
    stimulus.frame(make_rows(158, seed=70))
    stimulus.config(clear_word(0x2))
    stimulus.config(config_word(FILTER_97, 1, 64))
    stimulus.frame(make_rows(73, seed=71))


def send_frames(stimulus, *frames):
    # Send each frame after its own configuration word, from (filter, levels, tile height, rows, seed)
    for filter, levels, height, rows, seed in frames:
        stimulus.config(config_word(filter, levels, height))
        stimulus.frame(make_rows(rows, seed=seed))


def case_level_rise_short_tile(stimulus):
    # Follow a four-level 9/7 frame of one 147-row tile at a tile height of 224 with a five-level 5/3 frame of two rows
    send_frames(stimulus, (FILTER_97, 4, 224, 147, 72), (FILTER_53, 5, 96, 2, 73))


def case_level_rise_one_row(stimulus):
    # Follow the 147-row frame of level_rise_short_tile with a five-level 5/3 frame of one row
    send_frames(stimulus, (FILTER_97, 4, 224, 147, 72), (FILTER_53, 5, 96, 1, 74))


def case_level_rise_three_four(stimulus):
    # Follow a three-level 9/7 frame of one 147-row tile at a tile height of 224 with a four-level 5/3 frame of two rows
    send_frames(stimulus, (FILTER_97, 3, 224, 147, 75), (FILTER_53, 4, 96, 2, 76))


def case_level_rise_one_two(stimulus):
    # Follow a one-level 9/7 frame of 35 rows at a tile height of 128 with a two-level 9/7 frame of two rows
    send_frames(stimulus, (FILTER_97, 1, 128, 35, 77), (FILTER_97, 2, 96, 2, 78))


def case_level_rise_two_three(stimulus):
    # Follow a two-level 9/7 frame of 36 rows at a tile height of 64 with a three-level 5/3 frame of four rows
    send_frames(stimulus, (FILTER_97, 2, 64, 36, 79), (FILTER_53, 3, 96, 4, 80))


def case_level_rise_four_five(stimulus):
    # Follow a four-level 9/7 frame of 34 rows at a tile height of 256 with a five-level 9/7 frame of one row
    send_frames(stimulus, (FILTER_97, 4, 256, 34, 81), (FILTER_97, 5, 96, 1, 82))


CASES = {
    "workload": case_workload,
    "capacity": case_capacity,
    "lossless53": case_lossless53,
    "l1_97": case_l1_97,
    "l5_97": case_l5_97,
    "cfgchange": case_cfgchange,
    "frame1080_short": case_frame1080_short,
    "frame1080_short53": case_frame1080_short53,
    "short_frames": case_short_frames,
    "badconfig": case_badconfig,
    "merge_odd": case_merge_odd,
    "odd_frames": case_odd_frames,
    "short_tile": case_short_tile,
    "one_row_tile": case_one_row_tile,
    "tile_then_row": case_tile_then_row,
    "frame_then_row": case_frame_then_row,
    "short_tile_levels": case_short_tile_levels,
    "one_row_level": case_one_row_level,
    "short_frame": case_short_frame,
    "frame1080": case_frame1080,
    "hold_short_tile": case_hold_short_tile,
    "short_tile_slow": case_short_tile_slow,
    "hold_short_levels": case_hold_short_levels,
    "level_increase": case_level_increase,
    "level_increase_frame": case_level_increase_frame,
    "short_last_tile": case_short_last_tile,
    "short_last_tile53": case_short_last_tile53,
    "ll_copy_levels": case_ll_copy_levels,
    "ll_copy_rows": case_ll_copy_rows,
    "hold_stripe_free": case_hold_stripe_free,
    "full_tile_frames": case_full_tile_frames,
    "slow_output_short_tile": case_slow_output_short_tile,
    "short_tile_one_level": case_short_tile_one_level,
    "level_rise_short_tile": case_level_rise_short_tile,
    "level_rise_one_row": case_level_rise_one_row,
    "level_rise_three_four": case_level_rise_three_four,
    "level_rise_one_two": case_level_rise_one_two,
    "level_rise_two_three": case_level_rise_two_three,
    "level_rise_four_five": case_level_rise_four_five,
}


def build(name):
    stimulus = Stimulus()

    # Use the entries that a case returns for the model, when the model cannot take the bus entries as sent
    model_entries = CASES[name](stimulus) or stimulus.entries
    chunks = run(model_entries, progress=lambda line: print(f"  {name} {line}"))
    errors = check_chunks(chunks)
    if errors:
        raise RuntimeError(f"{name}: model output fails its own check: {errors[:3]}")
    stimulus_text = f"{len(stimulus.entries):08x}\n" + "".join(
        f"{(kind << 24) | data:07x}\n" for kind, data in stimulus.entries)
    words = flatten(chunks)
    expected_text = f"{len(words):08x}\n" + "".join(f"{word:08x}\n" for word in words)
    return stimulus_text, expected_text, len(stimulus.entries), len(chunks), len(words)


def main():
    parser = argparse.ArgumentParser(description="Write or check the testbench vectors.")
    parser.add_argument("names", nargs="*", help="cases to build (default: all)")
    parser.add_argument("--out", type=pathlib.Path, default=CASES_DIRECTORY)
    parser.add_argument("--check", action="store_true", help="compare with the files instead of writing")
    arguments = parser.parse_args()

    failures = 0
    for name in arguments.names or list(CASES):
        if name not in CASES:
            parser.error(f"unknown case {name}")
        stimulus_text, expected_text, entries, chunks, words = build(name)
        directory = arguments.out / name
        files = {"stimulus.hex": stimulus_text, "expected.hex": expected_text}
        if arguments.check:
            for file_name, text in files.items():
                path = directory / file_name
                if not path.exists() or path.read_text() != text:
                    print(f"{name}: {file_name} differs from the model")
                    failures += 1
        else:
            directory.mkdir(parents=True, exist_ok=True)
            for file_name, text in files.items():
                (directory / file_name).write_text(text)
        print(f"{name}: {entries} entries, {chunks} chunks, {words} words")

    if failures:
        print(f"{failures} files differ")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
