import math
import random

import numpy
import pytest

from taveta_model import OFF_DIAGONAL, accumulate, factorize, pair_field, run_sums_to_S, whiten

# the specification's bound on the gain of every antenna against the exact whitening
GAIN_BOUND = 1.23
LIMIT = (1 << 19) - 1
PROBE = 2047


def loaded_estimate(R, loading):
    A = numpy.zeros((4, 4), dtype=complex)
    for j in range(4):
        A[j, j] = R[j] + loading
    for i, j in OFF_DIAGONAL:
        f = pair_field(i, j)
        A[i, j] = complex(R[f], R[f + 1])
        A[j, i] = complex(R[f], -R[f + 1])
    return A


def gain_ratios(R, loading):
    # A probe on antenna j alone leaves z_j = y_j, so output j shows the gain of that antenna.
    # Half an output LSB is taken off first, because a small output is mostly its own rounding.
    lower = numpy.linalg.cholesky(loaded_estimate(R, loading))
    word = factorize(R, loading)
    ratios = []
    for j in range(4):
        y = [(0, 0)] * 4
        y[j] = (PROBE, 0)
        x, t_exp = whiten(y, word)
        exact = numpy.linalg.solve(lower, numpy.array([complex(*value) for value in y]))
        ratios.append((abs(complex(*x[j])) - 0.5) * 2.0 ** -t_exp / abs(exact[j]))
    return ratios


def opposite_pair(scale=LIMIT):
    R = [scale, scale, 0, 0] + [0] * 12
    R[4] = -scale
    return R


def residual_estimate(residuals, shift):
    sums = [0] * 16
    for r in residuals:
        accumulate(sums, r)
    return run_sums_to_S(sums, shift)


def quantize(value):
    return (max(-2047, min(2047, round(value.real))), max(-2047, min(2047, round(value.imag))))


def near_singular_estimates(seed, count):
    # an interferer seen on two antennas with opposite sign, a third antenna that follows the
    # difference of the two, and little or no noise: each later pivot is a small remainder
    generator = random.Random(seed)
    cases = []
    while len(cases) < count:
        amplitude = 2047 * 2.0 ** -generator.uniform(0, 8)
        spread = 2.0 ** -generator.uniform(0, 11)
        follow = generator.uniform(0.1, 1.0)
        noise = generator.choice([0.0, 0.3, 1.0])
        residuals = []
        for _ in range(generator.choice([1, 4, 12, 24])):
            u = [complex(generator.gauss(0, amplitude), generator.gauss(0, amplitude)) for _ in range(3)]
            r = [u[0], -u[0] + spread * u[1], follow * u[1] + spread * u[2], follow * u[2]]
            residuals.append([quantize(value + noise * complex(generator.gauss(0, 1), generator.gauss(0, 1)))
                              for value in r])
        R = residual_estimate(residuals, generator.choice([0, 2, 5]))
        loading = generator.choice([1, 1, 2, 16, generator.randint(1, 4096)])
        if numpy.linalg.eigvalsh(loaded_estimate(R, loading)).min() > 0:
            cases.append((R, loading))
    return cases


@pytest.mark.parametrize("loading", [1, 16])
def test_full_scale_opposite_pair(loading):
    ratios = gain_ratios(opposite_pair(), loading)
    assert max(ratios) <= GAIN_BOUND, ratios


@pytest.mark.parametrize("scale", [LIMIT >> 8, 2048, 64])
def test_small_scale_opposite_pair(scale):
    for loading in (1, 16):
        ratios = gain_ratios(opposite_pair(scale), loading)
        assert max(ratios) <= GAIN_BOUND, (scale, loading, ratios)


def test_near_singular_residual_sets():
    worst = 0.0
    for R, loading in near_singular_estimates(61, 300):
        worst = max(worst, max(gain_ratios(R, loading)))
    assert worst <= GAIN_BOUND, worst


def test_gain_of_a_well_conditioned_estimate_is_exact():
    R = [40000, 30000, 20000, 10000] + [0] * 12
    R[4] = 5000
    for ratio in gain_ratios(R, 16):
        assert math.isclose(ratio, 1.0, abs_tol=1e-3)
