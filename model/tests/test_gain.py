import functools
import random

import numpy
import pytest

from taveta_model import (FLOOR_HIGH, FLOOR_LOW, OFF_DIAGONAL, RESET_FLOOR, RESET_FORGET,
                          RESET_LOADING, accumulate, factor_terms, factorize, pair_field, pivot_floor,
                          run_sums_to_S, whiten)

# the specification's bound on the gain of every antenna against the exact whitening
GAIN_BOUND = 1.27
# the legal range of FLOOR, which keeps the bound on semidefinite estimates; every other setting
# has a listed estimate that exceeds it
BOUNDED_SETTINGS = range(FLOOR_LOW, FLOOR_LOW + 1)
LIMIT = (1 << 19) - 1
PROBE = 2047

# chained cancellations, eigenvalues 0.0196 to 578,831 estimate LSBs
CASE_A = [297078, 242272, 33176, 6759, 252591, -89813, -89649, -42506, -63419, -63313,
          20698, 38760, 5806, 39382, -11826, -8713]
# full scale, smallest eigenvalue 0.99
CASE_B = [299399, 520026, 185345, 307119, 296522, 257960, -229083, -50949, -272875, 147979,
          -265660, 140512, -142948, 371328, 180996, -154265]
# near case A, smallest eigenvalue 1.199, the worst the gain search found at setting 10
CASE_C = [297217, 242272, 33198, 6699, 252464, -89754, -89640, -42529, -63419, -63331,
          20719, 38759, 5793, 39397, -11833, -8722]
# smallest eigenvalue 0.409, the worst the gain search found at setting 11, worse still at 12
CASE_D = [270471, 136619, 146307, 441468, 122924, 147743, -6014, -198736, -111341, -87014,
          15, -125, -1412, -2739, -3658, 5961]


def loaded_estimate(R, loading):
    A = numpy.zeros((4, 4), dtype=complex)
    for j in range(4):
        A[j, j] = R[j] + loading
    for i, j in OFF_DIAGONAL:
        f = pair_field(i, j)
        A[i, j] = complex(R[f], R[f + 1])
        A[j, i] = complex(R[f], -R[f + 1])
    return A


def probe_outputs(R, loading, floor=RESET_FLOOR):
    # a probe on antenna j alone leaves z_j = y_j, so output j shows the gain of that antenna
    lower = numpy.linalg.cholesky(loaded_estimate(R, loading))
    word = factorize(R, loading, floor)
    outputs = []
    for j in range(4):
        y = [(0, 0)] * 4
        y[j] = (PROBE, 0)
        x, t_exp = whiten(y, word)
        exact = numpy.linalg.solve(lower, numpy.array([complex(*value) for value in y]))
        outputs.append((abs(complex(*x[j])) * 2.0 ** -t_exp, abs(exact[j]), 2.0 ** -t_exp))
    return outputs


def gain_ratios(R, loading, floor=RESET_FLOOR):
    """Gain of each antenna against the exact whitening of A = R + loading I.

    g_j = (|x_j| - 1/2) 2^-t_exp sqrt(delta_j) / 2047, where x_j is output j for an input of 2047
    on the real part of antenna j alone and delta_j is pivot j of the exact LDL factorization of A
    in estimate LSBs. Half an output LSB is taken off, because a small output is mostly its own
    rounding.
    """
    return [(value - lsb / 2) / exact for value, exact, lsb in probe_outputs(R, loading, floor)]


def reference_defined(R, loading):
    # the floating-point reference needs some distance from a singular estimate
    eigenvalues = numpy.linalg.eigvalsh(loaded_estimate(R, loading))
    return eigenvalues.min() > 1e-12 * eigenvalues.max()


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


def complex_gauss(generator, spread):
    return complex(generator.gauss(0, spread), generator.gauss(0, spread))


def chained_residual(generator, amplitude, spread, follow):
    # antenna 1 opposes antenna 0, antenna 2 follows their small difference and antenna 3 the
    # remainder of antenna 2, so each later pivot is a small remainder of its diagonal
    u = [complex_gauss(generator, amplitude) for _ in range(3)]
    return [u[0], -u[0] + spread * u[1], follow * u[1] + spread * u[2], follow * u[2]]


def rank_one_residual(generator, amplitude, direction):
    return [generator.uniform(0.5, 1.0) * amplitude * value for value in direction]


def paired_residual(generator, amplitude, first, second):
    a = complex_gauss(generator, amplitude)
    b = complex_gauss(generator, amplitude)
    return [a * x + b * y for x, y in zip(first, second)]


def near_singular_estimates(seed, count):
    generator = random.Random(seed)
    cases = []
    while len(cases) < count:
        amplitude = 2047 * 2.0 ** -generator.uniform(0, 8)
        spread = 2.0 ** -generator.uniform(0, 11)
        follow = generator.uniform(0.1, 1.0)
        noise = generator.choice([0.0, 0.3, 1.0])
        direction = [complex_gauss(generator, 1.0) for _ in range(4)]
        largest = max(abs(value) for value in direction)
        direction = [value / largest for value in direction]
        second = [value + spread * complex_gauss(generator, 1.0) for value in direction]
        kind = generator.randrange(3)
        residuals = []
        for _ in range(generator.choice([1, 4, 12, 24, 48])):
            if kind == 0:
                r = chained_residual(generator, amplitude, spread, follow)
            elif kind == 1:
                r = rank_one_residual(generator, amplitude, direction)
            else:
                r = paired_residual(generator, amplitude, direction, second)
            residuals.append([quantize(value + noise * complex_gauss(generator, 1.0)) for value in r])
        R = residual_estimate(residuals, generator.choice([0, 2, 5, 8]))
        loading = generator.choice([1, 1, 2, 16, generator.randint(1, 4096), generator.randint(1, (1 << 20) - 1)])
        if reference_defined(R, loading):
            cases.append((R, loading))
    return cases


SETTINGS = range(FLOOR_LOW, FLOOR_HIGH + 1)


@functools.lru_cache(maxsize=None)
def cached_estimates(seed, count):
    return near_singular_estimates(seed, count)


@pytest.mark.parametrize("floor", SETTINGS)
@pytest.mark.parametrize("loading", [1, 16])
def test_full_scale_opposite_pair(loading, floor):
    ratios = gain_ratios(opposite_pair(), loading, floor)
    assert max(ratios) <= GAIN_BOUND, ratios


@pytest.mark.parametrize("floor", SETTINGS)
@pytest.mark.parametrize("scale", [LIMIT >> 8, 2048, 64])
def test_small_scale_opposite_pair(scale, floor):
    for loading in (1, 16):
        ratios = gain_ratios(opposite_pair(scale), loading, floor)
        assert max(ratios) <= GAIN_BOUND, (scale, loading, ratios)


@pytest.mark.parametrize("floor", SETTINGS)
def test_near_singular_residual_sets(floor):
    worst = 0.0
    for R, loading in cached_estimates(61, 2000):
        worst = max(worst, max(gain_ratios(R, loading, floor)))
    assert worst <= GAIN_BOUND, worst


# Of the 202,000 sets of seeds 61 and 1 to 100, case 947 of seed 39 is the only one above the
# bound at setting 13, the first setting past the range. It stays within the bound at setting 12.
def test_first_setting_past_the_range_exceeds_the_bound():
    R, loading = cached_estimates(39, 948)[947]
    assert max(gain_ratios(R, loading, FLOOR_HIGH)) <= GAIN_BOUND
    assert max(gain_ratios(R, loading, FLOOR_HIGH + 1)) > GAIN_BOUND


def test_gain_of_a_well_conditioned_estimate_is_exact():
    R = [40000, 30000, 20000, 10000] + [0] * 12
    R[4] = 5000
    for value, exact, lsb in probe_outputs(R, 16):
        assert abs(value - exact) <= lsb / 2 + 2e-3 * exact


SEMIDEFINITE_CASES = {"A": CASE_A, "B": CASE_B, "C": CASE_C, "D": CASE_D}

# worst ratio at settings 8 to 12 and LOADING 1
SEMIDEFINITE_RATIOS = {
    "A": [0.9902, 0.9902, 0.9819, 1.7148, 2.4258],
    "B": [0.9982, 0.9982, 0.9940, 0.9940, 1.3572],
    "C": [0.9904, 0.9821, 1.3288, 1.3288, 1.3288],
    "D": [0.9964, 0.9964, 0.9924, 6.4826, 6.4855],
}

# Stored estimates that rounding left indefinite by almost the loading, so the loaded estimate
# is nearly singular. Every setting exceeds the bound on them, 1.0's setting 12 included.
OUTSIDE_THE_DOMAIN = [
    ([2, 1, 3, 19, 1, -1, 1, 0, 1, 2, 0, -1, 2, -2, 1, 0], 1,
     [1.5114, 1.5114, 1.5114, 1.5114, 1.5114]),
    ([2090, 33, 3796, 60571, -18, 258, 16, -108, 20, 74, -79, -26, -116, -12, 80, 74], 1,
     [3.5757, 3.5892, 3.5892, 3.5892, 3.5892]),
    ([114, 16, 144, 968, 25, -24, 18, -95, 45, -22, 0, 3, 9, -1, -2, -18], 2,
     [7.1069, 8.1157, 8.1157, 8.1157, 8.1157]),
    ([446055, 35, 44, 4185, -457, -2707, 351, 338, 42, -2, 412, 153, -12, -16, 9, 38], 16,
     [5.8164, 5.8797, 5.8797, 5.8797, 5.8797]),
]


# Found by the gain search with --diagonals top when the floor was held to 13 bits (8,191 in Q.4):
# smallest eigenvalue 2.628, every diagonal within 2,386 LSBs of the field's limit. With that limit
# d2 came out 14,905 (exact 10,738) and the error carried to the last column left d4 at 8,194
# against an exact 31,756, 1.968 times the exact gain of antenna 3 at every setting. The floors of
# settings 8 and 9 are now 2^-F of the loaded diagonals and set d2 above that error, so setting 9
# keeps the bound on this estimate as well, though it misses on ABOVE_THE_FLOOR_OF_SETTING_9.
NEAR_THE_LIMIT = [524150, 524260, 524242, 521901, 210328, -479794, -358795, 380216, -492680, -176019,
                  -1324, -469, -59, -2485, -23691, -20163]
NEAR_THE_LIMIT_RATIOS = {8: 0.9975, 9: 0.9892}
NEAR_THE_LIMIT_D = {8: [32766, 42534, 1874699], 9: [16383, 35467, 378904]}
# settings 10 to 12 still leave d2 to the offset and exceed the bound
PAST_THE_RANGE_RATIO = 1.9679


def lowered(R, amount):
    return [value - amount for value in R[:4]] + R[4:]


def smallest_eigenvalue(R, loading=0):
    return numpy.linalg.eigvalsh(loaded_estimate(R, loading)).min()


@pytest.mark.parametrize("name", SEMIDEFINITE_CASES)
def test_named_cases_are_semidefinite(name):
    assert smallest_eigenvalue(SEMIDEFINITE_CASES[name]) > 0


@pytest.mark.parametrize("floor", BOUNDED_SETTINGS)
@pytest.mark.parametrize("loading", [1, 2, 4, 16])
@pytest.mark.parametrize("name", SEMIDEFINITE_CASES)
def test_named_cases_keep_the_bound_in_the_range(name, loading, floor):
    ratios = gain_ratios(SEMIDEFINITE_CASES[name], loading, floor)
    assert max(ratios) <= GAIN_BOUND, ratios


# Settings 9 to 12 are stored but lie past the range. These figures measure how far past.
@pytest.mark.parametrize("name", SEMIDEFINITE_CASES)
def test_named_cases_across_the_settings(name):
    R = SEMIDEFINITE_CASES[name]
    measured = [max(gain_ratios(R, 1, floor)) for floor in SETTINGS]
    assert measured == pytest.approx(SEMIDEFINITE_RATIOS[name], abs=1e-4)


def test_settings_past_the_range_exceed_the_bound():
    listed = dict(SEMIDEFINITE_CASES, above_the_floor=ABOVE_THE_FLOOR_OF_SETTING_9)
    above = {name: [floor for floor in SETTINGS if max(gain_ratios(R, 1, floor)) > GAIN_BOUND]
             for name, R in listed.items()}
    assert above == {"A": [11, 12], "B": [12], "C": [10, 11, 12], "D": [11, 12],
                     "above_the_floor": [9, 10, 11, 12]}
    assert sorted(set().union(*above.values())) == [floor for floor in SETTINGS if floor not in BOUNDED_SETTINGS]


@pytest.mark.parametrize("R, loading, ratios", OUTSIDE_THE_DOMAIN)
def test_indefinite_estimates_exceed_the_bound_at_every_setting(R, loading, ratios):
    assert -loading < smallest_eigenvalue(R) < 0
    assert smallest_eigenvalue(R, loading) < 0.1
    measured = [max(gain_ratios(R, loading, floor)) for floor in SETTINGS]
    assert measured == pytest.approx(ratios, abs=1e-4)
    assert min(measured) > GAIN_BOUND


# R - 179 I at LOADING 180 and R - 223 I at LOADING 224 give the same loaded estimate as
# NEAR_THE_LIMIT at LOADING 1, within the rounding bounds of four and five runs that these
# loadings are sized for
NEAR_THE_LIMIT_LOADINGS = [(NEAR_THE_LIMIT, 1, 4), (lowered(NEAR_THE_LIMIT, 179), 180, 4),
                           (lowered(NEAR_THE_LIMIT, 223), 224, 5)]


@pytest.mark.parametrize("R, loading, runs", NEAR_THE_LIMIT_LOADINGS)
def test_near_the_limit_is_in_the_domain(R, loading, runs):
    from loading_search import derived_bound

    assert smallest_eigenvalue(R) >= derived_bound(runs, RESET_FORGET)
    assert smallest_eigenvalue(R, loading) >= 1
    assert smallest_eigenvalue(NEAR_THE_LIMIT) >= 0
    for floor in NEAR_THE_LIMIT_RATIOS:
        diagonals = [(R[j] + loading) << 4 for j in range(4)]
        floors = [pivot_floor(a_jj, floor) for a_jj in diagonals]
        assert floors == [a_jj >> floor for a_jj in diagonals]
        assert min(floors) > (1 << 13) - 1


@pytest.mark.parametrize("floor", NEAR_THE_LIMIT_RATIOS)
@pytest.mark.parametrize("R, loading, runs", NEAR_THE_LIMIT_LOADINGS)
def test_near_the_limit_keeps_the_bound_at_settings_8_and_9(R, loading, runs, floor):
    ratios = gain_ratios(R, loading, floor)
    assert max(ratios) <= GAIN_BOUND
    assert max(ratios) == pytest.approx(NEAR_THE_LIMIT_RATIOS[floor], abs=1e-4)
    assert factor_terms(R, loading, floor)["d"][1:] == NEAR_THE_LIMIT_D[floor]


@pytest.mark.parametrize("floor", [10, 11, 12])
@pytest.mark.parametrize("R, loading, runs", NEAR_THE_LIMIT_LOADINGS)
def test_near_the_limit_exceeds_the_bound_past_the_range(R, loading, runs, floor):
    ratios = gain_ratios(R, loading, floor)
    assert max(ratios) == pytest.approx(PAST_THE_RANGE_RATIO, abs=1e-4)
    assert ratios.index(max(ratios)) == 3
    assert factor_terms(R, loading, floor)["d"][1:] == [14905, 34063, 8194]


# Found by the gain search with --diagonals top at the 17-bit floor (seed 1, commit ba77661):
# smallest eigenvalue 3.870, every diagonal within 35,028 LSBs of the field's limit. At setting 9
# the offset leaves d2 at 17,727 in Q.4 (exact 14,350), just above its floor of 16,382, and the
# error carried to the last column leaves d4 at 15,299 against an exact 42,967. Setting 8, the
# reset value and the legal range, floors d2 at 32,765 and keeps the bound. This is the listed
# miss of setting 9, and the test holds the measured ratios.
ABOVE_THE_FLOOR_OF_SETTING_9 = [524263, 524250, 524236, 489259, 210298, -479740, -358735, 380199, -492732,
                                -176008, -492, -549, 321, -1606, -22917, -19535]
ABOVE_THE_FLOOR_RATIOS = [0.9976, 1.6752, 1.6752, 1.6752, 1.6752]


@pytest.mark.parametrize("R, loading, runs", [(ABOVE_THE_FLOOR_OF_SETTING_9, 1, 4),
                                              (lowered(ABOVE_THE_FLOOR_OF_SETTING_9, 179), 180, 4),
                                              (lowered(ABOVE_THE_FLOOR_OF_SETTING_9, 223), 224, 5)])
def test_estimate_above_the_floor_of_setting_9_exceeds_the_bound(R, loading, runs):
    from loading_search import derived_bound

    assert smallest_eigenvalue(R) >= derived_bound(runs, RESET_FORGET)
    assert smallest_eigenvalue(R, loading) >= 1
    measured = [max(gain_ratios(R, loading, floor)) for floor in SETTINGS]
    assert measured == pytest.approx(ABOVE_THE_FLOOR_RATIOS, abs=1e-4)
    assert measured[0] <= GAIN_BOUND < measured[1]
    assert max(gain_ratios(R, loading)) == measured[0]
    assert factor_terms(R, loading, 9)["d"][1:] == [17727, 32303, 15299]


# Real and imaginary parts saturate separately, so |R21| can reach sqrt(2) times the saturated
# diagonals and leave the estimate indefinite by far more than any LOADING.
@pytest.mark.parametrize("scale", [5, 7])
def test_saturated_fields_leave_the_estimate_indefinite(scale):
    residual = [(2047, 0), (1447, 1447), (0, 0), (0, 0)]
    R = residual_estimate([residual] * 24, scale)
    assert R[:2] == [LIMIT, LIMIT] and R[4:6] == [LIMIT, LIMIT]
    assert smallest_eigenvalue(R) == pytest.approx(-217167, abs=1)
