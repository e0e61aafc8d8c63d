"""One-dimensional lifting tests."""

import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from model.lane_passes import PASSES_97, column_passes  # noqa: E402
from model.lifting import (  # noqa: E402
    ALPHA,
    FILTER_53,
    FILTER_97,
    forward_1d,
    level_shift,
    round_product,
    sat,
)


def inverse_53(low, high):
    # Undo the two 5/3 steps with the same mirrors
    def mirrored(sequence, index):
        return sequence[max(0, min(index, len(sequence) - 1))]

    if not high:
        return list(low)
    even = [low[i] - ((mirrored(high, i - 1) + mirrored(high, i) + 2) >> 2) for i in range(len(low))]
    odd = [high[i] + ((even[i] + mirrored(even, i + 1)) >> 1) for i in range(len(high))]
    samples = []
    for i, value in enumerate(even):
        samples.append(value)
        if i < len(odd):
            samples.append(odd[i])
    return samples


def test_rounding_and_saturation():
    assert round_product(ALPHA, 100) == -159
    assert round_product(13318, -1) == -1
    assert sat(40000) == 32767
    assert sat(-40000) == -32768


def test_level_shift():
    assert level_shift(0, FILTER_97) == -4096
    assert level_shift(4095, FILTER_97) == 4094
    assert level_shift(0, FILTER_53) == -2048
    assert level_shift(4095, FILTER_53) == 2047
    with pytest.raises(ValueError):
        level_shift(4096, FILTER_53)


@pytest.mark.parametrize(
    "samples, expected",
    [
        ([2, 2], ([2], [0])),
        ([100, 0], ([50], [-101])),
        # Saturates the first step after its first addition
        ([-16384, 16384], ([-17797], [-2826])),
        ([5], ([5], [])),
    ],
)
def test_97_hand_cases(samples, expected):
    print(f"9/7 {samples} -> {expected}")
    assert forward_1d(samples, FILTER_97) == expected


def test_97_constant_row():
    for length in (15, 16):
        low, high = forward_1d([1000] * length, FILTER_97)
        assert low == [1000] * ((length + 1) // 2)
        assert high == [0] * (length // 2)


@pytest.mark.parametrize(
    "samples, expected",
    [
        ([10, 20, 30, 40], ([10, 33], [0, 10])),
        ([0, -3, 0], ([-1, -1], [-3])),
        ([1, 0], ([1], [-1])),
        ([0, 0, -1], ([1, 0], [1])),
        ([-7], ([-7], [])),
    ],
)
def test_53_hand_cases(samples, expected):
    print(f"5/3 {samples} -> {expected}")
    assert forward_1d(samples, FILTER_53) == expected


def test_53_inverse():
    generator = random.Random(53)
    for length in range(1, 41):
        for trial in range(20):
            samples = [generator.randint(-2048, 2047) for _ in range(length)]
            low, high = forward_1d(samples, FILTER_53)
            assert len(low) == (length + 1) // 2
            assert len(high) == length // 2
            assert inverse_53(low, high) == samples
    print("5/3 inverse exact for lengths 1 to 40")


def test_53_inverse_sees_a_changed_coefficient():
    samples = [3, 1, 4, 1, 5, 9, 2, 6]
    low, high = forward_1d(samples, FILTER_53)
    high[1] += 1
    assert inverse_53(low, high) != samples


def test_rejects_wide_samples():
    with pytest.raises(ValueError):
        forward_1d([40000, 0], FILTER_97)
    with pytest.raises(ValueError):
        forward_1d([], FILTER_53)


def column_cases(limit, seed):
    generator = random.Random(seed)
    for length in range(1, 41):
        yield [limit - 1 if i % 2 else -limit for i in range(length)]
        for trial in range(30):
            yield [generator.randint(-limit, limit - 1) for _ in range(length)]


@pytest.mark.parametrize("filter, limit", [(FILTER_97, 32768), (FILTER_97, 4096), (FILTER_53, 16384)])
def test_lane_passes_match_transform(filter, limit):
    # The 5/3 lane forms differ only where d saturates, which 12-bit pixels never reach
    count = 0
    for samples in column_cases(limit, seed=limit + filter):
        assert column_passes(samples, filter) == forward_1d(samples, filter), samples
        count += 1
    print(f"filter {filter}: {count} columns of 1 to 40 samples match pass by pass")


def test_lane_passes_see_a_wrong_operand(monkeypatch):
    monkeypatch.setitem(PASSES_97["even"], "B", lambda m: ("F1", "A", "0"))
    mismatches = sum(column_passes(samples, FILTER_97) != forward_1d(samples, FILTER_97)
                     for samples in column_cases(4096, seed=1))
    print(f"{mismatches} columns differ with a wrong B operand")
    assert mismatches > 0
