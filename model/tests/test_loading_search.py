import math
import random

import pytest

import loading_search
from taveta_model import (RESET_FLOOR, RESET_FORGET, RESET_LOADING, RESET_SCALE, Block, input_beat,
                          KIND_RESIDUAL)
from test_gain import GAIN_BOUND


def job(symbols, direction, moves=100, slots=40, settle=20, kind="search", level=60):
    return dict(seed=3, number=symbols, kind=kind, symbols=symbols, direction=direction, level=level,
                offset=1, slots=slots, settle=settle, moves=moves, residuals=24, forget=RESET_FORGET,
                scale=RESET_SCALE, loading=RESET_LOADING, floor=RESET_FLOOR)


@pytest.fixture(scope="module")
def four_symbols():
    return loading_search.trajectory(job(4, loading_search.NAMED_DIRECTIONS[2]))


def test_estimates_are_those_of_the_block():
    # the search's own updates against the block's stream of the same residuals
    generator = random.Random(31)
    estimate = loading_search.Estimate(RESET_FORGET, RESET_SCALE)
    block = Block()
    basis = loading_search.null_basis(loading_search.NAMED_DIRECTIONS[1])
    for slot in range(12):
        for symbol in range(4):
            residuals = []
            while len(residuals) < 24:
                r = loading_search.combine(basis, loading_search.random_coefficients(generator, 80, 2))
                if r is not None:
                    residuals.append(r)
            estimate.apply(residuals, symbol == 0)
            block.run([input_beat(KIND_RESIDUAL, r, rb=8 + n % 2, flag=int(symbol == 0 and n == 0),
                                  last=int(n == 23)) for n, r in enumerate(residuals)])
            assert block.estimate[4] == estimate.R
    assert not estimate.saturated


def test_search_pushes_the_estimate_below_zero(four_symbols):
    assert not four_symbols["saturated"]
    assert four_symbols["exact"] > -1e-6
    assert loading_search.derived_bound(4, RESET_FORGET) < four_symbols["lowest"] < -20


def test_reset_loading_keeps_the_search_in_the_domain(four_symbols):
    assert four_symbols["loaded"] >= 1
    assert four_symbols["worst_ratio"] <= GAIN_BOUND
    assert not loading_search.outside(four_symbols)


def test_loading_of_release_1_1_leaves_the_domain(four_symbols):
    loaded = loading_search.smallest_eigenvalue(four_symbols["R"], 16)
    assert loaded < 1
    assert loading_search.outside(dict(four_symbols, loaded=loaded))


def test_known_saturated_case_is_listed():
    item = loading_search.trajectory(job(1, None, kind="known", slots=3, settle=2))
    assert item["saturated"]
    assert item["lowest"] == pytest.approx(-217167, abs=1)
    assert loading_search.outside(item)


def test_required_loading():
    # five runs, four DMRS symbols and one split run, at the reset FORGET
    assert loading_search.required_loading(5, RESET_FORGET) == RESET_LOADING == 224
    assert loading_search.required_loading(4, RESET_FORGET) == 180
    assert loading_search.required_loading(1, RESET_FORGET) == 46
    assert [loading_search.required_loading(4, k) for k in (5, 7, 9, 12, 15)] == [348, 1354, 5380, 42960, 343594]
    for runs in range(1, 6):
        for forget in range(16):
            loading = loading_search.required_loading(runs, forget)
            assert loading - 2 < -loading_search.derived_bound(runs, forget) <= loading - 1
            assert loading < 1 << 20

    # 2.62 in place of 1/2 + 3/sqrt(2) leaves LOADING one LSB short at four runs and k = 5
    assert math.ceil(2.62 * 4 * (2 ** 5 + 1) + 1) == 347


def slots_of(residual, symbols, scale, slots=100):
    estimate = loading_search.Estimate(RESET_FORGET, scale)
    for _ in range(slots):
        for symbol in range(symbols):
            estimate.apply([residual] * 24, symbol == 0)
    return estimate


def test_reset_scale_keeps_four_symbols():
    # one interferer on two antennas at about a fifth of full scale, which saturated at SCALE 5
    residual = [(420, 0), (297, 297), (0, 0), (0, 0)]
    four = slots_of(residual, 4, RESET_SCALE)
    assert not four.saturated
    assert loading_search.smallest_eigenvalue(four.R, RESET_LOADING) == pytest.approx(213.92, abs=0.05)

    old = slots_of(residual, 4, 5)
    assert old.saturated
    assert old.R[0] == old.R[1] == loading_search.FIELD_LIMIT
    assert loading_search.smallest_eigenvalue(old.R, 180) == pytest.approx(-4757.17, abs=0.05)

    # twice the amplitude stays unsaturated at one DMRS symbol and saturates at four
    double = [(840, 0), (594, 594), (0, 0), (0, 0)]
    one = slots_of(double, 1, RESET_SCALE)
    assert not one.saturated
    assert loading_search.smallest_eigenvalue(one.R, RESET_LOADING) == pytest.approx(224.0, abs=0.05)
    assert slots_of(double, 4, RESET_SCALE).saturated


@pytest.mark.parametrize("symbols, level", [(1, 1672), (2, 1182), (3, 965), (4, 836)])
def test_largest_level_at_the_reset_scale(symbols, level):
    assert loading_search.largest_level(symbols, RESET_SCALE) == level
    for amplitude, saturated in ((level, False), (level + 1, True)):
        estimate = slots_of([(amplitude, 0), (0, 0), (0, 0), (0, 0)], symbols, RESET_SCALE, slots=30)
        assert estimate.saturated == saturated
