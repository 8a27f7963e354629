import math
import random

import pytest

from taveta_model import (RSQRT_TABLE, newton_step, reciprocal, rsqrt, rsqrt_index,
                          rsqrt_normalize, rsqrt_table)

# Both results lie below their exact values by these relative ranges. A Y of 16384 (x near 4)
# has one LSB of 6.1e-5, and xq drops up to 3.1e-5 of d above 2^16.
ROOT_RANGE = (1.7e-4, 3.2e-4)
RECIPROCAL_RANGE = (3.4e-4, 6.9e-4)


def relative_errors(d):
    Y, p = rsqrt(d)
    exact = 1.0 / math.sqrt(d / 16.0)
    root_error = (exact - Y * 2.0 ** (-13 - p)) / exact
    yy = reciprocal(Y)
    reciprocal_error = (exact * exact - yy * 2.0 ** (-11 - 2 * p)) / (exact * exact)
    return root_error, reciprocal_error


def within(errors):
    root_error, reciprocal_error = errors
    return (ROOT_RANGE[0] < root_error < ROOT_RANGE[1]
            and RECIPROCAL_RANGE[0] < reciprocal_error < RECIPROCAL_RANGE[1])


def test_table_formula():
    table = rsqrt_table()
    assert len(table) == 64
    for idx, value in enumerate(table):
        if idx < 32:
            center = (idx + 32.5) / 32
        else:
            center = (idx + 0.5) / 16
        assert value == math.floor(32768 / math.sqrt(center) + 0.5)
        assert 0 < value < 1 << 16
    assert all(a > b for a, b in zip(table, table[1:]))


def test_table_end_points():
    table = rsqrt_table()
    assert table[0] == 32515
    assert table[31] == 23262
    assert table[32] == 22992
    assert table[63] == 16448


def test_index_covers_every_normalized_input():
    seen = set()
    for xq in range(16384, 65536):
        seen.add(rsqrt_index(xq))
    assert seen == set(range(64))


def test_normalize():
    for d in (1, 2, 3, 4, 15, 16, 17, 65535, 65536, (1 << 27) - 1):
        xq, p = rsqrt_normalize(d)
        assert 4 ** p <= d < 4 ** (p + 1)
        assert 16384 <= xq <= 65535
    assert rsqrt_normalize((1 << 18) - 1) == (65535, 8)


def test_error_falls_with_each_step():
    worst = [0.0, 0.0, 0.0]
    for xq in range(16384, 65536):
        exact = 32768 / math.sqrt(xq / 16384)
        Y = RSQRT_TABLE[rsqrt_index(xq)]
        for step in range(3):
            worst[step] = max(worst[step], abs(Y - exact) / exact)
            Y = newton_step(Y, xq)
    assert worst[0] < 1 / 128
    assert worst[1] < 2e-4
    assert worst[2] < 1e-4


def test_accuracy_every_normalized_input():
    # d = xq for p = 7, so this walks every table interval at full resolution
    for d in range(16384, 65536):
        assert within(relative_errors(d)), d


def test_accuracy_small_inputs():
    for d in range(1, 16384):
        assert within(relative_errors(d)), d


def test_accuracy_large_inputs():
    generator = random.Random(7)
    samples = [generator.randrange(65536, 1 << 27) for _ in range(20000)]
    for p in range(8, 14):
        samples += [4 ** p, 4 ** p + 1, 4 ** (p + 1) - 1, 2 * 4 ** p - 1, 2 * 4 ** p]
    for d in samples:
        assert within(relative_errors(d)), d


def test_rejects_non_positive():
    with pytest.raises(ValueError):
        rsqrt(0)
