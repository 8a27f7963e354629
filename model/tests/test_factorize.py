import math
import random

import pytest

from floating import complex_samples, condition, decoded_factor, float_whiten, hermitian, ldl
from taveta_model import (FACTOR_ORDER, FLOOR_BITS, accumulate, factor_terms, factorize, identity_word,
                          pack_factor, pivot_floor, rne_shift, rsqrt, run_sums_to_S, unpack_factor, whiten)

M_BOUND = 1e-3
# the low reciprocal adds up to 0.07% of each pivot to the later columns, as extra loading
U_BOUND = 3e-3
WHITEN_BOUND = 4e-3
CONDITION_LIMIT = 30


def random_estimate(generator, count=24, spread=300, coupling=0.3):
    sums = [0] * 16
    for _ in range(count):
        base = [complex(generator.gauss(0, spread), generator.gauss(0, spread)) for _ in range(4)]
        r = []
        for value in base:
            value += coupling * base[0]
            r.append((max(-2048, min(2047, round(value.real))),
                      max(-2048, min(2047, round(value.imag)))))
        accumulate(sums, r)
    return run_sums_to_S(sums, 5)


def well_conditioned_cases(seed, count):
    generator = random.Random(seed)
    cases = []
    while len(cases) < count:
        spread = generator.choice([20, 100, 300, 500])
        coupling = generator.choice([0.0, 0.3, 0.7])
        loading = generator.choice([1, 16, 1000])
        R = random_estimate(generator, spread=spread, coupling=coupling)
        if condition(hermitian(R, loading)) <= CONDITION_LIMIT:
            cases.append((R, loading))
    return cases


def test_factor_against_floating_ldl():
    for R, loading in well_conditioned_cases(21, 200):
        L, d = ldl(hermitian(R, loading))
        M, u = decoded_factor(factorize(R, loading))
        scale = max(1.0, max(abs(L[i][j]) for i, j in FACTOR_ORDER))
        for i, j in FACTOR_ORDER:
            assert abs(M[(i, j)] - L[i][j]) / scale < M_BOUND
        for j in range(4):
            assert abs(u[j] * math.sqrt(d[j]) - 1) < U_BOUND


def test_whitening_against_floating_solve():
    generator = random.Random(22)
    for R, loading in well_conditioned_cases(23, 100):
        L, d = ldl(hermitian(R, loading))
        word = factorize(R, loading)
        for _ in range(4):
            y = [(generator.randrange(-2048, 2048), generator.randrange(-2048, 2048))
                 for _ in range(4)]
            x, t_exp = whiten(y, word)
            expected = float_whiten(L, d, complex_samples(y))
            got = [complex(re, im) * 2.0 ** -t_exp for re, im in x]
            norm = math.sqrt(sum(abs(value) ** 2 for value in expected))
            assert max(abs(a - b) for a, b in zip(got, expected)) / norm < WHITEN_BOUND


def test_zero_estimate_with_minimum_loading():
    terms = factor_terms([0] * 16, 1)
    assert terms["d"] == [16] * 4
    factor = unpack_factor(factorize([0] * 16, 1))
    assert factor["mant"] == [0] * 12
    assert factor["u_mant"] == [32760] * 4
    assert (factor["e_m"], factor["e_u"]) == (0, 15)


def test_loading_below_one_is_rejected():
    with pytest.raises(ValueError):
        factorize([0] * 16, 0)


def test_d_floor_on_a_matrix_that_is_not_positive():
    R = [100, 100, 100, 100] + [0] * 12
    R[4] = 524287
    terms = factor_terms(R, 1)
    assert terms["d"][1] == 16
    assert terms["roots"][1] == rsqrt(16)
    factor = unpack_factor(factorize(R, 1))
    assert all(value > 0 for value in factor["u_mant"])


def test_full_scale_collinear_estimate_keeps_its_pivot():
    # The exact d2 is 32, 2e-6 of the diagonal. The low reciprocal of d1 leaves d2 above it, by
    # at most 0.069% of A22, and the floor of A22 >> 12 = 2048 at setting 12 lies below that.
    limit = (1 << 19) - 1
    R = [limit, limit, limit, limit] + [0] * 12
    R[4] = -limit
    terms = factor_terms(R, 1, 12)
    assert terms["d"][0] == terms["d"][2] == terms["d"][3] == 1 << 23
    assert 2048 < terms["d"][1] <= 32 + 6.9e-4 * (1 << 23)
    factor = unpack_factor(factorize(R, 1, 12))
    assert all(value > 0 for value in factor["u_mant"])


def test_pivot_floor_scales_with_the_diagonal():
    # A21 of full magnitude in both parts leaves d2 far below zero, so the floor sets it
    limit = (1 << 19) - 1
    R = [limit, limit, 0, 0] + [0] * 12
    R[4] = R[5] = limit
    assert factor_terms(R, 1, 12)["d"][1] == ((limit + 1) << 4) >> 12
    R[1] = 100000
    assert factor_terms(R, 1, 12)["d"][1] == 390
    R[1] = 4351
    assert factor_terms(R, 1, 12)["d"][1] == 17
    R[1] = 4350
    assert factor_terms(R, 1, 12)["d"][1] == 16

    # the same at the reset setting 8, above 8,191 in Q.4 as well
    R[1] = 100000
    assert factor_terms(R, 1)["d"][1] == 6250
    R[1] = limit
    assert factor_terms(R, 1)["d"][1] == 32768
    assert factor_terms(R, 1, 9)["d"][1] == 16384
    R[1] = 271
    assert factor_terms(R, 1)["d"][1] == 17
    R[1] = 270
    assert factor_terms(R, 1)["d"][1] == 16


def test_widest_floor_fills_its_register():
    # setting 8 at the largest loaded diagonal, 2^19 - 1 + 2^20 - 1 LSBs
    widest = pivot_floor(((1 << 19) - 1 + (1 << 20) - 1) << 4, 8)
    assert widest == 98303
    assert widest.bit_length() == FLOOR_BITS == 17
    with pytest.raises(ValueError):
        pivot_floor(1 << 25, 8)


def test_single_residual_on_a_fresh_group():
    sums = [0] * 16
    accumulate(sums, [(2047, 0), (0, 2047), (-2047, 0), (1000, -1000)])
    R = run_sums_to_S(sums, 5)
    terms = factor_terms(R, 16)
    assert all(value >= 1 for value in terms["d"])
    factor = unpack_factor(factorize(R, 16))
    assert all(value > 0 for value in factor["u_mant"])


def test_mixed_levels_keep_every_reciprocal():
    R = [64, 262144, 300000, 64] + [0] * 12
    R[4] = 3072
    word = factorize(R, 16)
    factor = unpack_factor(word)
    assert min(factor["u_mant"]) >= 256
    assert factor["e_m"] == 6
    assert factor["e_u"] == 18

    L, d = ldl(hermitian(R, 16))
    M, u = decoded_factor(word)
    assert abs(M[(1, 0)] - L[1][0]) / abs(L[1][0]) < M_BOUND
    for j in range(4):
        assert abs(u[j] * math.sqrt(d[j]) - 1) < U_BOUND


def test_widest_exponent_spread():
    # smallest pivot 1 LSB, largest at full scale with full loading: p spans 2 to 12
    limit = (1 << 19) - 1
    R = [0, limit, 0, limit] + [0] * 12
    for loading in (1, (1 << 20) - 1):
        factor = unpack_factor(factorize(R, loading))
        assert min(factor["u_mant"]) >= 2
    terms = factor_terms(R, 1)
    assert [p for _, p in terms["roots"]] == [2, 11, 2, 11]
    assert unpack_factor(factorize(R, 1))["u_mant"][1] == rne_shift(terms["roots"][1][0], 9)


def test_identity_word():
    factor = unpack_factor(identity_word())
    assert factor == {"mant": [0] * 12, "u_mant": [16384] * 4, "e_m": 0, "e_u": 14}


def test_factor_word_layout():
    mantissas = [(-1) ** k * (k + 1) for k in range(12)]
    word = pack_factor(mantissas, [1, 2, 3, 32767], 5, 20)
    assert word >> 248 == 20
    assert (word >> 240) & 0xFF == 5
    assert (word >> 225) & 0x7FFF == 32767
    assert (word >> 180) & 0x7FFF == 1
    assert word & 0x7FFF == 1
    assert (word >> 15) & 0x7FFF == 0x7FFE
    assert unpack_factor(word) == {"mant": mantissas, "u_mant": [1, 2, 3, 32767],
                                   "e_m": 5, "e_u": 20}


def test_conjugate_estimate_gives_conjugate_factor():
    generator = random.Random(24)
    for _ in range(50):
        R = random_estimate(generator, spread=400, coupling=0.7)
        conjugate = R[:4] + [value if n % 2 == 0 else -value for n, value in enumerate(R[4:])]
        first = unpack_factor(factorize(R, 16))
        second = unpack_factor(factorize(conjugate, 16))
        assert second["mant"][0::2] == first["mant"][0::2]
        assert second["mant"][1::2] == [-value for value in first["mant"][1::2]]
        assert second["u_mant"] == first["u_mant"]
