#!/usr/bin/env python3
"""Vectors for the horizontal lifting unit testbench.

Use: ``python3 tb/unit/gen_hlift_vectors.py`` writes every case under build/hlift_unit.
Expected samples come from the one-dimensional transform of the reference model.
"""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import lifting  # noqa: E402

SAMPLE_MIN = lifting.SAMPLE_MIN
SAMPLE_MAX = lifting.SAMPLE_MAX
LEVEL_PAIRS = {1: 128, 2: 64, 3: 32, 4: 16, 5: 8}
NO_RELEASE = 0xFFFFFF


class ClipCounter:
    """Count the saturations of the model while it computes the expected samples."""

    def __init__(self):
        self.count = 0
        self.plain = lifting.sat

    def __call__(self, value):
        if value < SAMPLE_MIN or value > SAMPLE_MAX:
            self.count += 1
        return self.plain(value)


CLIPS = ClipCounter()
lifting.sat = CLIPS


def make_tag(level, row_valid, row, last, filter, bank, close, close_row, close_filter, close_bank):
    return (
        (level << 27)
        | (row_valid << 26)
        | (row << 18)
        | (last << 17)
        | (filter << 16)
        | (bank << 14)
        | (close << 12)
        | (close_row << 4)
        | (close_filter << 3)
        | (close_bank << 1)
    )


def random_tag(generator, level, row_valid, filter):
    close = generator.randrange(3) if row_valid else generator.randrange(1, 3)
    return make_tag(
        level,
        row_valid,
        generator.randrange(256),
        generator.randrange(2),
        filter,
        generator.randrange(4),
        close,
        generator.randrange(256),
        generator.randrange(2),
        generator.randrange(4),
    )


def make_row(generator, pattern, width, filter):
    """Return ``width`` samples of one row following a named pattern."""
    if pattern == "full":
        return [generator.randint(SAMPLE_MIN, SAMPLE_MAX) for _ in range(width)]
    if pattern == "pixels":
        return [lifting.level_shift(generator.randrange(4096), filter) for _ in range(width)]
    if pattern == "ramp":
        start = generator.randint(-3000, 3000)
        slope = generator.randint(-40, 40)
        return [min(max(start + slope * c + generator.randint(-3, 3), SAMPLE_MIN), SAMPLE_MAX) for c in range(width)]
    if pattern == "maximum":
        return [SAMPLE_MAX] * width
    if pattern == "minimum":
        return [SAMPLE_MIN] * width
    if pattern == "alternate":
        return [SAMPLE_MAX if c % 2 == 0 else SAMPLE_MIN for c in range(width)]
    if pattern == "alternate_inverse":
        return [SAMPLE_MIN if c % 2 == 0 else SAMPLE_MAX for c in range(width)]
    if pattern == "pair_blocks":
        return [SAMPLE_MAX if (c // 2) % 2 == 0 else SAMPLE_MIN for c in range(width)]
    if pattern == "impulse":
        row = [0] * width
        row[generator.randrange(width)] = generator.choice([SAMPLE_MAX, SAMPLE_MIN])
        return row
    if pattern == "round_ties":

        # Use multiples of 2048, whose products with the constants often land exactly halfway,
        # and samples whose product with alpha lies just below a half
        below = (8191 * pow(lifting.ALPHA, -1, 16384)) % 16384
        choices = [k * 2048 for k in range(-16, 16)] + [below + k * 16384 for k in range(-2, 2)]
        return [generator.choice(choices) for _ in range(width)]
    if pattern == "extreme_random":
        return [generator.choice([SAMPLE_MAX, SAMPLE_MIN, SAMPLE_MAX - 1, SAMPLE_MIN + 1]) for _ in range(width)]
    raise ValueError(f"unknown pattern {pattern}")


EXTREME_PATTERNS = [
    "maximum",
    "minimum",
    "alternate",
    "alternate_inverse",
    "pair_blocks",
    "impulse",
    "extreme_random",
    "round_ties",
]


class Builder:
    """Collect the input lines and the expected output slots of one case."""

    def __init__(self, seed):
        self.generator = random.Random(seed)
        self.lines = []
        self.expected = []
        self.segment = 0
        self.passes = 0
        self.closing_passes = 0
        self.cut_passes = 0

    def junk_line(self, reset):
        # Drive random values on every field of an idle cycle, which the unit must ignore
        generator = self.generator
        return (
            reset,
            0,
            generator.randrange(2),
            generator.randrange(128),
            generator.randrange(1 << 30),
            generator.randrange(1 << 16),
            generator.randrange(1 << 16),
        )

    def reset(self, cycles):
        self.segment += 1
        for _ in range(cycles):
            self.lines.append(self.junk_line(1))

    def idle(self, cycles):
        for _ in range(cycles):
            self.lines.append(self.junk_line(0))

    def row_pass(self, tag, samples, idle_probability=0.0, gap_probability=0.0, cut_after=None):
        """Send one pass of pairs and record its output slots."""
        pairs = len(samples) // 2
        row_valid = (tag >> 26) & 1
        filter = (tag >> 16) & 1
        if row_valid:
            low, high = lifting.forward_1d(samples, filter)
            self.passes += 1
        else:
            samples = [0] * (2 * pairs)
            low, high = [0] * pairs, [0] * pairs
            self.closing_passes += 1
        sent = pairs if cut_after is None else cut_after

        # Present the pairs with idle cycles inside the pass
        pair_lines = []
        for i in range(sent):
            if i > 0 and self.generator.random() < idle_probability:
                self.idle(self.generator.randint(1, 3))
            if i > 0 and self.generator.random() < gap_probability:
                self.idle(self.generator.randint(10, 40))
            pair_lines.append(len(self.lines))
            even = samples[2 * i] & 0xFFFF
            odd = samples[2 * i + 1] & 0xFFFF
            final = 1 if i == pairs - 1 else 0
            self.lines.append((0, 1, final, i, tag, even, odd))

        # Each output waits for pair i+2 of its pass, or for the final pair
        for i in range(pairs):
            release_pair = min(i + 2, pairs - 1)
            release = pair_lines[release_pair] if release_pair < sent else NO_RELEASE
            self.expected.append((self.segment, release, i, tag, low[i] & 0xFFFF, high[i] & 0xFFFF))
        if cut_after is not None:
            self.cut_passes += 1

    def write(self, directory, name):
        stimulus_path = directory / f"{name}.stimulus.hex"
        expected_path = directory / f"{name}.expected.hex"
        count_path = directory / f"{name}.count.hex"
        with stimulus_path.open("w") as stream:
            for reset, valid, final, index, tag, even, odd in self.lines:
                word = (reset << 71) | (valid << 70) | (final << 69) | (index << 62) | (tag << 32) | (even << 16) | odd
                stream.write(f"{word:018x}\n")
        with expected_path.open("w") as stream:
            for segment, release, column, tag, low, high in self.expected:
                word = (segment << 96) | (release << 72) | (column << 64) | (tag << 32) | (low << 16) | high
                stream.write(f"{word:026x}\n")
        with count_path.open("w") as stream:
            stream.write(f"{len(self.lines):08x}\n{len(self.expected):08x}\n")


def random_pass(builder, level, filter, pattern, row_valid=1, **options):
    generator = builder.generator
    width = 2 * LEVEL_PAIRS[level]
    tag = random_tag(generator, level, row_valid, filter)
    builder.row_pass(tag, make_row(generator, pattern, width, filter), **options)


def case_lengths(builder):
    # Run every row length with both filters, back to back
    for filter in (lifting.FILTER_97, lifting.FILTER_53):
        for level in (1, 2, 3, 4, 5):
            for pattern in ("full", "pixels"):
                random_pass(builder, level, filter, pattern)


def case_extremes(builder):
    # Drive full-scale patterns that saturate the lifting steps
    for filter in (lifting.FILTER_97, lifting.FILTER_53):
        for level in (1, 2, 3, 4, 5):
            for pattern in EXTREME_PATTERNS:
                random_pass(builder, level, filter, pattern)


def case_closing(builder):
    # Put closing slots between row passes, back to back and with gaps
    generator = builder.generator
    for repeat in range(24):
        level = generator.randint(1, 5)
        filter = generator.randrange(2)
        random_pass(builder, level, filter, generator.choice(["full", "pixels", "ramp"]))
        for _ in range(generator.randint(1, 2)):
            random_pass(builder, generator.randint(1, 5), generator.randrange(2), "full", row_valid=0)
        if repeat % 3 == 2:
            builder.idle(generator.randint(1, 6))


def case_idle(builder):
    # Insert random idle cycles and long gaps inside and between passes
    generator = builder.generator
    for repeat in range(40):
        level = generator.randint(1, 5)
        filter = generator.randrange(2)
        pattern = generator.choice(["full", "pixels", "ramp", "alternate", "extreme_random"])
        random_pass(builder, level, filter, pattern, idle_probability=0.3, gap_probability=0.03)
        if generator.random() < 0.5:
            builder.idle(generator.randint(1, 20))


def case_mixed(builder):
    # Follow a scheduler-like order of levels and filters with closing passes
    generator = builder.generator
    for _ in range(160):
        level = generator.choice([1, 1, 1, 1, 2, 2, 3, 4, 5])
        filter = generator.randrange(2)
        row_valid = 0 if generator.random() < 0.15 else 1
        pattern = generator.choice(["full", "pixels", "ramp", "pixels"] + EXTREME_PATTERNS[:3])
        random_pass(builder, level, filter, pattern, row_valid=row_valid, idle_probability=0.05)
        if generator.random() < 0.2:
            builder.idle(generator.randint(1, 4))


def case_shortest(builder):
    # Send the shortest passes back to back, which keeps three passes in flight
    generator = builder.generator
    for _ in range(48):
        row_valid = 0 if generator.random() < 0.25 else 1
        random_pass(builder, 5, generator.randrange(2), generator.choice(["full", "pixels", "alternate"]), row_valid=row_valid)


def case_reset(builder):
    # Reset in mid-pass and send a pair in the first cycle after each reset
    generator = builder.generator
    for repeat in range(6):
        for _ in range(generator.randint(1, 4)):
            random_pass(builder, generator.randint(1, 5), generator.randrange(2), "full", idle_probability=0.1)
        level = generator.randint(1, 5)
        cut = generator.randint(1, LEVEL_PAIRS[level] - 1)
        random_pass(builder, level, generator.randrange(2), "pixels", cut_after=cut)
        builder.reset(generator.randint(1, 3))
    random_pass(builder, 5, lifting.FILTER_97, "full")


CASES = {
    "lengths": (case_lengths, 1),
    "extremes": (case_extremes, 2),
    "closing": (case_closing, 3),
    "idle": (case_idle, 4),
    "mixed": (case_mixed, 5),
    "shortest": (case_shortest, 7),
    "reset": (case_reset, 6),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=str(ROOT / "build" / "hlift_unit"), help="output directory")
    arguments = parser.parse_args()
    directory = pathlib.Path(arguments.out)
    directory.mkdir(parents=True, exist_ok=True)

    for name, (build, seed) in CASES.items():
        CLIPS.count = 0
        builder = Builder(seed)
        builder.reset(4)
        build(builder)
        builder.idle(4)
        builder.write(directory, name)
        print(
            f"{name}: {len(builder.lines)} cycles, {builder.passes} row passes, "
            f"{builder.closing_passes} closing passes, {builder.cut_passes} cut by reset, "
            f"{len(builder.expected)} slots, {CLIPS.count} saturations in the model"
        )


if __name__ == "__main__":
    main()
