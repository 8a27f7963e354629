import random

from taveta_model import (Block, accumulate, config_beat, cov_update, input_beat, outer_product,
                          pack_cov, pair_field, run_shift, run_sums_to_S, sat, unpack_cov,
                          OFF_DIAGONAL, ADDR_FORGET, ADDR_SCALE, KIND_RESIDUAL, KIND_VECTOR, RESET_SCALE)


def random_residual(generator, bound=2048):
    return [(generator.randrange(-bound, bound), generator.randrange(-bound, bound))
            for _ in range(4)]


def test_outer_product_matches_complex_arithmetic():
    generator = random.Random(1)
    for _ in range(200):
        r = random_residual(generator)
        terms = outer_product(r)
        z = [complex(re, im) for re, im in r]
        for i in range(4):
            assert terms[i] == (z[i] * z[i].conjugate()).real
        for i, j in OFF_DIAGONAL:
            product = z[i] * z[j].conjugate()
            f = pair_field(i, j)
            assert (terms[f], terms[f + 1]) == (product.real, product.imag)


def test_field_order():
    assert [pair_field(i, j) for i, j in OFF_DIAGONAL] == [4, 6, 8, 10, 12, 14]
    assert OFF_DIAGONAL == [(1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2)]


def test_full_scale_residual():
    r = [(-2048, -2048)] * 4
    terms = outer_product(r)
    assert terms[0] == 2 * 2048 * 2048
    assert terms[4] == 2 * 2048 * 2048
    assert terms[5] == 0


def test_accumulate_saturates_at_36_bits():
    limit = (1 << 35) - 1
    sums = [limit - 5] * 16
    sums[5] = -limit + 3
    result = accumulate(sums, [(2047, 0), (2047, 0), (-2047, 0), (0, 2047)])
    assert result is sums
    assert sums[0] == limit
    assert sums[3] == limit


def test_sums_to_estimate_rounds_and_saturates():
    sums = [48, 16, -16, -48, 40, -40, 1 << 30, -(1 << 30)] + [0] * 8
    S = run_sums_to_S(sums, 5)
    assert S[:6] == [2, 0, 0, -2, 1, -1]
    assert S[6] == (1 << 19) - 1
    assert S[7] == -((1 << 19) - 1)


def test_update_table_rows():
    R = [1000, -1000, 7, 0] + [0] * 12
    S = [2000, 3000, 8, -4] + [0] * 12

    # not valid: take S
    assert cov_update(R, S, 0, 0, 0, 4) == (S, 1, 1)
    assert cov_update(R, S, 0, 0, 1, 4) == (S, 1, 1)

    # valid, fresh, later run of the first slot: plain sum
    assert cov_update(R, S, 1, 1, 0, 4) == ([3000, 2000, 15, -4] + [0] * 12, 1, 1)

    # first run of a slot: forgetting step
    expected = [1000 + 62, -1000 + 250, 7 + 0, 0 + 0] + [0] * 12
    assert cov_update(R, S, 1, 1, 1, 4) == (expected, 1, 0)
    assert cov_update(R, S, 1, 0, 1, 4) == (expected, 1, 0)

    # later run of a later slot (8 / 16 is a tie and rounds to 0)
    assert cov_update(R, S, 1, 0, 0, 4) == ([1125, -812, 7, 0] + [0] * 12, 1, 0)


def test_update_rounding_of_negative_difference():
    R = [24] + [0] * 15
    S = [0] * 16
    # (0 - 24) / 16 = -1.5 rounds to -2; (0 - 8) / 16 = -0.5 rounds to 0
    assert cov_update(R, S, 1, 0, 1, 4)[0][0] == 22
    R[0] = 8
    assert cov_update(R, S, 1, 0, 1, 4)[0][0] == 8


def test_update_saturates():
    limit = (1 << 19) - 1
    R = [limit] * 16
    S = [limit] * 16
    assert cov_update(R, S, 1, 1, 0, 4)[0] == [limit] * 16
    R = [-limit] * 16
    S = [-limit] * 16
    assert cov_update(R, S, 1, 1, 0, 4)[0] == [-limit] * 16


def test_update_with_k_zero_replaces_estimate():
    R = [5] * 16
    S = [9] * 16
    assert cov_update(R, S, 1, 0, 1, 0)[0] == S
    assert cov_update(R, S, 1, 0, 0, 0)[0] == [14] * 16


def test_group_136_shift():
    assert run_shift(135, 5) == 5
    assert run_shift(136, 5) == 4
    assert run_shift(136, 1) == 0
    assert run_shift(136, 0) == 0
    assert run_shift(0, 0) == 0


def run_of(group, residuals, flag, last=1):
    beats = []
    for n, r in enumerate(residuals):
        rb = 2 * group + (n % 2 if group < 136 else 0)
        beats.append(input_beat(KIND_RESIDUAL, r, rb=rb, flag=flag if n == 0 else 0,
                                last=last if n == len(residuals) - 1 else 0))
    return beats


def test_group_136_has_the_weight_of_two_rbs():
    generator = random.Random(3)
    residuals = [random_residual(generator, 512) for _ in range(12)]
    block = Block()
    block.run(run_of(135, residuals + residuals, 1) + run_of(136, residuals, 1))
    assert block.estimate[136] == block.estimate[135]


def test_group_136_with_scale_zero():
    residual = [(3, 0), (0, 0), (0, 0), (0, 0)]
    block = Block()
    block.run([config_beat(ADDR_SCALE, 0)] + run_of(136, [residual], 1))
    assert block.estimate[136][0] == 9


def test_stored_word_round_trip():
    generator = random.Random(5)
    limit = (1 << 19) - 1
    for _ in range(100):
        fields = [generator.randrange(-limit, limit + 1) for _ in range(16)]
        assert unpack_cov(pack_cov(fields)) == fields


def test_slots_through_the_stream():
    # three DMRS symbols a slot: the forgetting step is taken once, on the flagged run
    generator = random.Random(11)
    symbols = [[random_residual(generator, 300) for _ in range(24)] for _ in range(6)]
    flags = [1, 0, 0, 1, 0, 0]
    block = Block()
    block.run([config_beat(ADDR_FORGET, 2)])

    R = [0] * 16
    valid = fresh = 0
    for residuals, flag in zip(symbols, flags):
        block.run(run_of(7, residuals, flag))
        sums = [0] * 16
        for r in residuals:
            accumulate(sums, r)
        R, valid, fresh = cov_update(R, run_sums_to_S(sums, RESET_SCALE), valid, fresh, flag, 2)
        assert block.estimate[7] == R
        assert (block.valid[7], block.fresh[7]) == (valid, fresh)
    assert fresh == 0


def test_reset_between_two_dmrs_symbols():
    generator = random.Random(12)
    first = [random_residual(generator, 300) for _ in range(24)]
    second = [random_residual(generator, 300) for _ in range(24)]

    block = Block()
    block.run(run_of(9, first, 1))
    block.reset()
    assert block.valid[9] == 0 and block.fresh[9] == 0 and block.factor_valid[9] == 0
    block.run(run_of(9, second, 0))

    clean = Block()
    clean.run(run_of(9, second, 0))
    assert block.estimate[9] == clean.estimate[9]
    assert (block.valid[9], block.fresh[9]) == (1, 1)


def test_run_flag_is_the_first_residual_flag():
    generator = random.Random(13)
    residuals = [random_residual(generator, 300) for _ in range(4)]
    base = Block()
    base.run(run_of(2, residuals, 1))

    # second symbol with the flag on a later residual only: no forgetting step
    later = [input_beat(KIND_RESIDUAL, r, rb=4, flag=1 if n == 2 else 0, last=n == 3)
             for n, r in enumerate(residuals)]
    block = Block()
    block.run(run_of(2, residuals, 1) + later)
    assert block.fresh[2] == 1
    assert block.estimate[2] == [sat(2 * v, 20) for v in base.estimate[2]]


def test_vector_ends_the_run():
    generator = random.Random(14)
    residuals = [random_residual(generator, 300) for _ in range(4)]
    block = Block()
    block.run(run_of(2, residuals, 1, last=0))
    assert block.valid[2] == 0
    block.run([input_beat(KIND_VECTOR, rb=4)])
    assert block.valid[2] == 1
