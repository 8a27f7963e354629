from fractions import Fraction

import pytest

from taveta_model import bitlen, cshift, rne_shift, sat, to_field, to_signed


@pytest.mark.parametrize("x, s, expected", [
    (1, 1, 0), (3, 1, 2), (5, 1, 2), (7, 1, 4),
    (-1, 1, 0), (-3, 1, -2), (-5, 1, -2), (-7, 1, -4),
    (6, 2, 2), (10, 2, 2), (-6, 2, -2), (-10, 2, -2),
    (7, 2, 2), (-7, 2, -2), (9, 2, 2), (-9, 2, -2), (-11, 2, -3),
    (0, 5, 0), (123, 0, 123), (-123, 0, -123),
])
def test_rne_shift_cases(x, s, expected):
    assert rne_shift(x, s) == expected


def test_rne_shift_matches_exact_rounding():
    for s in range(0, 8):
        for x in range(-700, 701):
            assert rne_shift(x, s) == round(Fraction(x, 1 << s)), (x, s)


def test_rne_shift_large_values():
    x = (1 << 60) + (1 << 19)
    assert rne_shift(x, 20) == 1 << 40
    assert rne_shift(-x, 20) == -(1 << 40)
    assert rne_shift(x + (1 << 20), 20) == (1 << 40) + 2


def test_rne_shift_rejects_negative_shift():
    with pytest.raises(ValueError):
        rne_shift(5, -1)


def test_cshift():
    assert cshift(5, -3) == 40
    assert cshift(-5, -1) == -10
    assert cshift(6, 2) == 2
    assert cshift(-6, 2) == -2


@pytest.mark.parametrize("bits", [8, 15, 16, 20, 24, 28, 30, 36])
def test_sat_is_symmetric(bits):
    limit = (1 << (bits - 1)) - 1
    assert sat(1 << (bits - 1), bits) == limit
    assert sat(-(1 << (bits - 1)), bits) == -limit
    assert sat(1 << 70, bits) == limit
    assert sat(-(1 << 70), bits) == -limit
    for x in (0, 1, -1, limit, -limit, limit - 1, -limit + 1):
        assert sat(x, bits) == x
    for x in range(-limit - 20, limit + 20, max(1, limit // 50)):
        assert sat(-x, bits) == -sat(x, bits)


def test_bitlen():
    assert bitlen(0) == 0
    assert bitlen(1) == 1
    assert bitlen(65535) == 16
    assert bitlen(65536) == 17
    with pytest.raises(ValueError):
        bitlen(-1)


def test_field_round_trip():
    for bits in (8, 12, 15, 16, 20):
        for x in (-(1 << (bits - 1)), -1, 0, 1, (1 << (bits - 1)) - 1):
            assert to_signed(to_field(x, bits), bits) == x
