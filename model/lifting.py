"""One-dimensional lifting of Runnel-DWT.

Use: ``low, high = forward_1d([level_shift(p, FILTER_97) for p in row], FILTER_97)``.
"""

FILTER_97 = 0
FILTER_53 = 1

SAMPLE_MIN = -32768
SAMPLE_MAX = 32767

ALPHA = -25987
BETA = -868
GAMMA = 14466
DELTA = 7266
K = 20155
INVERSE_K = 13318


def sat(value):
    return min(max(value, SAMPLE_MIN), SAMPLE_MAX)


def round_product(constant, value):
    # Python's >> on a negative int is the arithmetic shift
    return (constant * value + 8192) >> 14


def step(constant, partial, earlier, later):
    return sat(sat(partial + round_product(constant, earlier)) + round_product(constant, later))


def level_shift(pixel, filter):
    if not 0 <= pixel <= 4095:
        raise ValueError(f"pixel {pixel} is not a 12-bit value")
    if filter == FILTER_97:
        return (pixel - 2048) * 2
    return pixel - 2048


def _mirrored(sequence, index):
    # Replace a missing neighbour by the first or the last existing one
    if index < 0:
        return sequence[0]
    if index >= len(sequence):
        return sequence[-1]
    return sequence[index]


def forward_97(samples):
    even = list(samples[0::2])
    odd = list(samples[1::2])
    if not odd:
        return even, []

    # Lift in four steps
    d1 = [step(ALPHA, odd[i], even[i], _mirrored(even, i + 1)) for i in range(len(odd))]
    s1 = [step(BETA, even[i], _mirrored(d1, i - 1), _mirrored(d1, i)) for i in range(len(even))]
    d2 = [step(GAMMA, d1[i], s1[i], _mirrored(s1, i + 1)) for i in range(len(odd))]
    s2 = [step(DELTA, s1[i], _mirrored(d2, i - 1), _mirrored(d2, i)) for i in range(len(even))]

    # Scale
    low = [sat(round_product(INVERSE_K, value)) for value in s2]
    high = [sat(round_product(K, value)) for value in d2]
    return low, high


def forward_53(samples):
    even = list(samples[0::2])
    odd = list(samples[1::2])
    if not odd:
        return even, []

    high = [sat(odd[i] - ((even[i] + _mirrored(even, i + 1)) >> 1)) for i in range(len(odd))]
    low = [sat(even[i] + ((_mirrored(high, i - 1) + _mirrored(high, i) + 2) >> 2)) for i in range(len(even))]
    return low, high


def forward_1d(samples, filter):
    if len(samples) == 0:
        raise ValueError("empty sequence")
    for value in samples:
        if not SAMPLE_MIN <= value <= SAMPLE_MAX:
            raise ValueError(f"sample {value} is not a 16-bit value")
    if filter == FILTER_97:
        return forward_97(samples)
    if filter == FILTER_53:
        return forward_53(samples)
    raise ValueError(f"unknown filter {filter}")
