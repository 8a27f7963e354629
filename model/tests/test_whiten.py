import random

from taveta_model import identity_word, pack_factor, whiten, whiten_terms

LIMIT_Z = (1 << 23) - 1
LIMIT_OUT = (1 << 15) - 1


def test_identity_passes_samples_through():
    generator = random.Random(31)
    word = identity_word()
    for _ in range(200):
        y = [(generator.randrange(-2048, 2048), generator.randrange(-2048, 2048)) for _ in range(4)]
        assert whiten(y, word) == (y, 0)
    y = [(-2048, -2048), (2047, 2047), (-2048, 2047), (0, 0)]
    assert whiten(y, word) == (y, 0)


def test_single_coefficient():
    # M21 = 0.5 with e_M = 0: z2 = y2 - rne(y1 / 2)
    mantissas = [8192] + [0] * 11
    word = pack_factor(mantissas, [16384] * 4, 0, 14)
    x, t_exp = whiten([(3, -5), (10, 10), (0, 0), (0, 0)], word)
    assert x[1] == (10 - 2, 10 + 2)
    assert t_exp == 0


def test_complex_coefficient_order():
    # M21 close to 2j: M * z1 = (-2 im, 2 re)
    mantissas = [0, 16383] + [0] * 10
    word = pack_factor(mantissas, [16384] * 4, 1, 14)
    steps = whiten_terms([(100, 40), (0, 0), (0, 0), (0, 0)], word)
    assert steps["z2"] == (80, -200)


def test_chain_uses_updated_values():
    # M32 = 1 and M43 = 1 with e_M = 1 carry z2 into z3 and z3 into z4
    mantissas = [0] * 12
    mantissas[4] = 8192
    mantissas[10] = 8192
    word = pack_factor(mantissas, [16384] * 4, 1, 14)
    steps = whiten_terms([(0, 0), (7, 1), (2, 2), (1, 1)], word)
    assert steps["z3"] == (2 - 7, 2 - 1)
    assert steps["z4"] == (1 + 5, 1 + (-1))


def test_intermediate_saturation():
    mantissas = [16383] + [0] * 11
    word = pack_factor(mantissas, [1] * 4, 14, 14)
    steps = whiten_terms([(2047, 0), (-2048, 0), (0, 0), (0, 0)], word)
    assert steps["z2"] == (-LIMIT_Z, 0)
    steps = whiten_terms([(-2047, 0), (2047, 0), (0, 0), (0, 0)], word)
    assert steps["z2"] == (LIMIT_Z, 0)


def test_output_saturation_is_symmetric():
    word = pack_factor([0] * 12, [32767] * 4, 0, 14)
    x, _ = whiten([(2047, -2047), (-2048, 2047), (1000, -1000), (0, 1)], word)
    assert x[0] == (4094, -4094)
    word = pack_factor([16383] + [0] * 11, [32767] * 4, 14, 14)
    x, _ = whiten([(2047, 0), (-2048, 0), (0, 0), (0, 0)], word)
    assert x[1] == (-LIMIT_OUT, 0)
    x, _ = whiten([(-2047, 0), (2047, 0), (0, 0), (0, 0)], word)
    assert x[1] == (LIMIT_OUT, 0)


def test_scaling_rounds_to_even():
    # u = 0.5: 3 / 2 and 5 / 2 are ties
    word = pack_factor([0] * 12, [8192] * 4, 0, 14)
    x, _ = whiten([(3, 5), (-3, -5), (1, -1), (7, 0)], word)
    assert x == [(2, 2), (-2, -2), (0, 0), (4, 0)]


def test_exponent_of_the_reciprocals():
    word = pack_factor([0] * 12, [16384] * 4, 0, 13)
    assert whiten([(0, 0)] * 4, word)[1] == -1
    word = pack_factor([0] * 12, [16384] * 4, 0, 26)
    assert whiten([(0, 0)] * 4, word)[1] == 12
