"""Vertical lane passes of Runnel-DWT.

Use: ``low, high = column_passes(column, FILTER_97)`` runs one column pass by pass, as the lane does.
"""

from model.lifting import (
    ALPHA,
    BETA,
    DELTA,
    FILTER_97,
    GAMMA,
    INVERSE_K,
    K,
    round_product,
    sat,
)

# Operands (P, U, V) of each 9/7 stage, by pass kind and the case of m
PASSES_97 = {
    "odd": {
        "A": lambda m: ("x", "F0", "0"),
        "B": lambda m: ("F0", "F1", "0") if m >= 1 else ("F0", "0", "0"),
        "G": lambda m: ("F1", "F2", "0") if m >= 1 else None,
        "D": lambda m: ("F2", "F3", "0") if m >= 2 else ("F2", "0", "0") if m == 1 else None,
    },
    "odd_last": {
        "A": lambda m: ("x", "F0", "F0"),
        "B": lambda m: ("F0", "F1", "A") if m >= 1 else ("F0", "A", "A"),
        "G": lambda m: ("F1", "F2", "B") if m >= 1 else None,
        "D": lambda m: ("F2", "F3", "G") if m >= 2 else ("F2", "G", "G") if m == 1 else None,
    },
    "even": {
        "A": lambda m: ("F0", "x", "0"),
        "B": lambda m: ("F1", "A", "0") if m >= 1 else ("F1", "A", "A"),
        "G": lambda m: ("F2", "B", "0") if m >= 1 else None,
        "D": lambda m: ("F3", "G", "0") if m >= 2 else ("F3", "G", "G") if m == 1 else None,
    },
    "close1_even": {
        "G": lambda m: ("F1", "F2", "F2"),
        "D": lambda m: ("F2", "F3", "G") if m >= 1 else ("F2", "G", "G"),
    },
    "close1_odd": {
        "B": lambda m: ("F0", "F1", "F1"),
        "G": lambda m: ("F1", "F2", "B"),
        "D": lambda m: ("F2", "F3", "G") if m >= 1 else ("F2", "G", "G"),
    },
    "close2": {
        "D": lambda m: ("F2", "F3", "F3"),
    },
}

# Fields written back from stage results, by pass kind
WRITES_97 = {
    "odd": {"F0": "A", "F1": "B", "F2": "G", "F3": "D"},
    "odd_last": {"F1": "A", "F2": "B", "F3": "G"},
    "even": {"F0": "x", "F1": "A", "F2": "B", "F3": "G"},
    "close1_even": {},
    "close1_odd": {"F2": "B", "F3": "G"},
    "close2": {},
}

CONSTANTS_97 = {"A": ALPHA, "B": BETA, "G": GAMMA, "D": DELTA}


def _emit(outputs, index, value, name):
    if index in outputs:
        raise AssertionError(f"{name}[{index}] emitted twice")
    outputs[index] = value


def _pass_97(kind, m, x, fields):
    values = {"x": x, "0": 0}
    values.update(fields)
    for stage in ("A", "B", "G", "D"):
        rule = PASSES_97[kind].get(stage)
        operands = rule(m) if rule else None
        if operands is None:
            values[stage] = None
            continue
        partial, earlier, later = (values[name] for name in operands)
        if None in (partial, earlier, later):
            raise AssertionError(f"{kind} pass, m = {m}: stage {stage} reads an unset operand {operands}")
        values[stage] = sat(sat(partial + round_product(CONSTANTS_97[stage], earlier))
                            + round_product(CONSTANTS_97[stage], later))

    # Read every field before writing any
    written = {}
    for field, source in WRITES_97[kind].items():
        if values[source] is not None:
            written[field] = values[source]
    fields.update(written)
    return values


def _low_high_97(values):
    low = sat(round_product(INVERSE_K, values["D"]))
    high = None if values["G"] is None else sat(round_product(K, values["G"]))
    return low, high


def _column_97(samples):
    n = len(samples)
    fields = {"F0": None, "F1": None, "F2": None, "F3": None}
    low = {}
    high = {}
    for r, x in enumerate(samples):
        if r == 0:
            fields["F0"] = x
            if n == 1:
                _emit(low, 0, x, "L")
            continue
        last = r == n - 1
        if r % 2:
            m = (r - 1) // 2
            kind = "odd_last" if last else "odd"
        else:
            m = (r - 2) // 2
            kind = "even"
        values = _pass_97(kind, m, x, fields)
        if kind != "odd" and m >= 1:
            l_value, h_value = _low_high_97(values)
            _emit(low, m - 1, l_value, "L")
            _emit(high, m - 1, h_value, "H")

    # Close the column
    if n >= 2 and n % 2 == 0:
        m = (n - 2) // 2
        l_value, h_value = _low_high_97(_pass_97("close1_even", m, None, fields))
        _emit(low, m, l_value, "L")
        _emit(high, m, h_value, "H")
    elif n >= 3:
        m = (n - 3) // 2
        l_value, h_value = _low_high_97(_pass_97("close1_odd", m, None, fields))
        _emit(low, m, l_value, "L")
        _emit(high, m, h_value, "H")
        l_value, _ = _low_high_97(_pass_97("close2", m, None, fields))
        _emit(low, (n - 1) // 2, l_value, "L")
    return low, high


def _join(high_word, low_word):
    return (high_word << 16) | (low_word & 0xFFFF)


def _split(value):
    # Keep the two 16-bit fields of a 32-bit partial sum
    value &= 0xFFFFFFFF
    low_word = value & 0xFFFF
    high_word = value >> 16
    return (low_word - 0x10000 if low_word & 0x8000 else low_word,
            high_word - 0x10000 if high_word & 0x8000 else high_word)


def _column_53(samples):
    n = len(samples)
    fields = {"F0": None, "F1": None, "F2": None, "F3": None}
    low = {}
    high = {}
    for r, x in enumerate(samples):
        if r == 0:
            fields["F0"] = x
            if n == 1:
                _emit(low, 0, x, "L")
            continue
        if r % 2:
            m = (r - 1) // 2
            f0 = fields["F0"]
            if r == n - 1:
                d = x - f0
                s = (4 * f0 + 2 + (fields["F1"] if m >= 1 else d) + d) >> 2
                _emit(low, m, sat(s), "L")
                _emit(high, m, sat(d), "H")
            else:
                p = 2 * x - f0 + 1
                q = 4 * f0 + 2 + (fields["F1"] if m >= 1 else 0)
                fields["F0"], fields["F1"] = _split(p)
                fields["F2"], fields["F3"] = _split(q)
        else:
            m = r // 2 - 1
            p = _join(fields["F1"], fields["F0"])
            q = _join(fields["F3"], fields["F2"])
            d = (p - x) >> 1
            s = (q + d + (d if m == 0 else 0)) >> 2
            fields["F0"] = x
            fields["F1"] = sat(d)
            _emit(low, m, sat(s), "L")
            _emit(high, m, sat(d), "H")

    # Close the column
    if n >= 3 and n % 2:
        s = fields["F0"] + ((2 * fields["F1"] + 2) >> 2)
        _emit(low, (n - 1) // 2, sat(s), "L")
    return low, high


def column_passes(samples, filter):
    low, high = _column_97(samples) if filter == FILTER_97 else _column_53(samples)
    n = len(samples)
    if sorted(low) != list(range((n + 1) // 2)) or sorted(high) != list(range(n // 2)):
        raise AssertionError(f"column of {n} emits L {sorted(low)} and H {sorted(high)}")
    return [low[j] for j in range(len(low))], [high[j] for j in range(len(high))]
