import random

import pytest

import taveta_model
from taveta_model import (ADDR_FLOOR, ADDR_FORGET, ADDR_LOADING, ADDR_SCALE, KIND_COLUMN, KIND_CONFIG,
                          KIND_RESIDUAL, KIND_VECTOR, RESET_FLOOR, RESET_LOADING, RESET_SCALE, Block, accumulate,
                          config_beat, cov_update, factor_terms, factorize, identity_word, input_beat, pivot_floor,
                          make_tag, pack_output, run_sums_to_S, unpack_output, unpack_tag, whiten)


def random_samples(generator, bound=2048):
    return [(generator.randrange(-bound, bound), generator.randrange(-bound, bound))
            for _ in range(4)]


def residual_run(group, residuals, flag=1, last=1):
    beats = []
    for n, r in enumerate(residuals):
        beats.append(input_beat(KIND_RESIDUAL, r, rb=min(2 * group + n % 2, 272),
                                flag=flag if n == 0 else 0,
                                last=last if n == len(residuals) - 1 else 0))
    return beats


def expected_estimate(runs, k=4, m=RESET_SCALE):
    R, valid, fresh = [0] * 16, 0, 0
    for residuals, flag in runs:
        sums = [0] * 16
        for r in residuals:
            accumulate(sums, r)
        R, valid, fresh = cov_update(R, run_sums_to_S(sums, m), valid, fresh, flag, k)
    return R


def test_vector_before_any_refresh_uses_identity():
    generator = random.Random(41)
    y = random_samples(generator)
    beat = input_beat(KIND_VECTOR, y, rb=17, subcarrier=3, free=0x1ABC, last=1)
    [(tdata, tuser, tlast)] = Block().run([beat])
    samples, t_exp, tag = unpack_output(tdata, tuser)
    assert samples == y
    assert t_exp == 0
    assert tag == make_tag(KIND_VECTOR, rb=17, subcarrier=3, free=0x1ABC)
    assert tlast == 1


def test_output_beat_layout():
    samples = [(1, -1), (-32767, 32767), (2, 3), (-4, 5)]
    tdata, tuser = pack_output(samples, -1, 0xDEADBEEF)
    assert tdata & 0xFFFF == 1
    assert (tdata >> 16) & 0xFFFF == 0xFFFF
    assert (tdata >> 32) & 0xFFFF == 0x8001
    assert tuser == 0xDEADBEEF << 8 | 0xFF
    assert unpack_output(tdata, tuser) == (samples, -1, 0xDEADBEEF)


def test_input_beat_layout():
    tdata, _ = input_beat(KIND_COLUMN, [(-1, 1), (0, 0), (0, 0), (2047, -2048)], rb=272,
                          column=3, subcarrier=11, flag=1, free=0x1FFF)
    assert tdata >> 125 == KIND_COLUMN
    assert (tdata >> 116) & 0x1FF == 272
    assert (tdata >> 114) & 3 == 3
    assert (tdata >> 110) & 0xF == 11
    assert (tdata >> 109) & 1 == 1
    assert (tdata >> 96) & 0x1FFF == 0x1FFF
    assert tdata & 0xFFFFFF == 0x001FFF
    assert (tdata >> 72) & 0xFFFFFF == 0x8007FF


def test_vector_sees_the_refresh_of_the_run_before_it():
    generator = random.Random(42)
    residuals = [random_samples(generator, 400) for _ in range(24)]
    y = random_samples(generator)
    block = Block()
    outputs = block.run(residual_run(3, residuals, last=0) + [input_beat(KIND_VECTOR, y, rb=7)])
    word = factorize(expected_estimate([(residuals, 1)]), RESET_LOADING, RESET_FLOOR)
    assert len(outputs) == 1
    assert unpack_output(outputs[0][0], outputs[0][1])[:2] == whiten(y, word)


def test_other_groups_keep_identity():
    generator = random.Random(43)
    block = Block()
    block.run(residual_run(3, [random_samples(generator, 400) for _ in range(24)]))
    y = random_samples(generator)
    [(tdata, tuser, _)] = block.run([input_beat(KIND_COLUMN, y, rb=8, column=2)])
    assert unpack_output(tdata, tuser)[:2] == (y, 0)


def test_run_ends_at_another_group_and_at_tlast():
    generator = random.Random(44)
    first = [random_samples(generator, 400) for _ in range(6)]
    second = [random_samples(generator, 400) for _ in range(6)]
    block = Block()
    block.run(residual_run(0, first, last=0) + residual_run(1, second, last=1))
    assert block.refresh_count == 2
    assert block.estimate[0] == expected_estimate([(first, 1)])
    assert block.estimate[1] == expected_estimate([(second, 1)])
    assert block.run_group is None


def test_split_run_gives_two_updates():
    generator = random.Random(45)
    residuals = [random_samples(generator, 400) for _ in range(24)]
    block = Block()
    block.run(residual_run(4, residuals[:10], flag=1, last=1)
              + residual_run(4, residuals[10:], flag=0, last=1))
    assert block.refresh_count == 2
    assert block.estimate[4] == expected_estimate([(residuals[:10], 1), (residuals[10:], 0)])


def test_missing_tlast_joins_runs_of_one_group():
    generator = random.Random(46)
    first = [random_samples(generator, 400) for _ in range(8)]
    second = [random_samples(generator, 400) for _ in range(8)]
    block = Block()
    block.run(residual_run(5, first, flag=1, last=0))
    assert block.refresh_count == 0
    block.run(residual_run(5, second, flag=1, last=1))
    assert block.refresh_count == 1
    assert block.estimate[5] == expected_estimate([(first + second, 1)])


def test_missing_tlast_closes_at_the_next_beat():
    generator = random.Random(47)
    residuals = [random_samples(generator, 400) for _ in range(8)]
    block = Block()
    block.run(residual_run(136, residuals, last=0))
    assert block.valid[136] == 0
    block.run([config_beat(0x55, 0)])
    assert block.valid[136] == 1
    assert block.estimate[136] == expected_estimate([(residuals, 1)], m=RESET_SCALE - 1)


def test_discarded_beats_have_no_effect():
    generator = random.Random(48)
    residuals = [random_samples(generator, 400) for _ in range(8)]
    discarded = [
        (input_beat(4, random_samples(generator), rb=10)[0], 1),
        (input_beat(7, random_samples(generator), rb=10)[0], 1),
        (input_beat(KIND_RESIDUAL, random_samples(generator), rb=273)[0], 1),
        (input_beat(KIND_VECTOR, random_samples(generator), rb=511)[0], 1),
        (input_beat(KIND_COLUMN, random_samples(generator), rb=300)[0], 1),
        ((5 << 125) | (ADDR_FORGET << 96) | 1, 1),
    ]
    block = Block()
    outputs = block.run(residual_run(5, residuals[:4], last=0) + discarded
                        + residual_run(5, residuals[4:], flag=0, last=1))
    assert outputs == []
    assert block.refresh_count == 1
    assert block.forget == 4
    assert block.estimate[5] == expected_estimate([(residuals, 1)])


def test_rb_272_is_group_136():
    generator = random.Random(49)
    residuals = [random_samples(generator, 400) for _ in range(12)]
    y = random_samples(generator)
    block = Block()
    outputs = block.run(residual_run(136, residuals) + [input_beat(KIND_VECTOR, y, rb=272)])
    word = factorize(expected_estimate([(residuals, 1)], m=RESET_SCALE - 1), RESET_LOADING, RESET_FLOOR)
    assert unpack_output(outputs[0][0], outputs[0][1])[:2] == whiten(y, word)


def test_configuration_registers():
    block = Block()
    assert (block.forget, block.scale, block.loading, block.floor) == (4, 7, 224, 8)
    block.run([config_beat(ADDR_FORGET, 0xFFFFFFF3), config_beat(ADDR_SCALE, 0x15),
               config_beat(ADDR_LOADING, 0xFFF12345)])
    assert (block.forget, block.scale, block.loading) == (3, 5, 0x12345)
    block.run([config_beat(ADDR_LOADING, 0x00100000)])
    assert block.loading == 1
    block.run([config_beat(ADDR_LOADING, 0)])
    assert block.loading == 1
    block.run([config_beat(0x03, 9), config_beat(0xFF, 9)])
    assert (block.forget, block.scale, block.loading) == (3, 5, 1)


@pytest.mark.parametrize("value, stored", [
    (8, 8), (12, 12), (9, 9), (11, 11), (7, 8), (0, 8), (13, 12), (15, 12),
    (0xFFFFFFF9, 9), (0x1C, 12), (0x10, 8), (0xA7, 8), (0x3F, 12),
])
def test_floor_register(value, stored):
    block = Block()
    assert block.floor == 8
    block.run([config_beat(ADDR_FLOOR, value)])
    assert (block.floor, block.forget, block.scale, block.loading) == (stored, 4, 7, 224)
    block.reset()
    assert block.floor == 8


def test_floor_applies_at_the_next_refresh():
    # opposite full-scale samples on antennas 0 and 1 leave d2 to the floor at settings 8 and 9
    opposite = [(2047, 2047), (-2047, -2047), (0, 0), (0, 0)]
    R = expected_estimate([([opposite], 1)])
    assert factor_terms(R, 16, 8)["d"][1] == ((R[1] + 16) << 4) >> 8 == 4093
    assert factor_terms(R, 16, 9)["d"][1] == 2046
    assert factorize(R, 16, 10) == factorize(R, 16, 12)
    y = [(1000, 1000), (900, 1100), (0, 0), (0, 0)]
    block = Block()
    outputs = block.run([config_beat(ADDR_LOADING, 16), config_beat(ADDR_FLOOR, 12)]
                        + residual_run(3, [opposite], last=1)
                        + [config_beat(ADDR_FLOOR, 8), input_beat(KIND_VECTOR, y, rb=6)]
                        + residual_run(3, [opposite], flag=0, last=0)
                        + [input_beat(KIND_VECTOR, y, rb=7)])
    old, new = (unpack_output(tdata, tuser)[:2] for tdata, tuser, _ in outputs)
    assert old == whiten(y, factorize(R, 16, 12))
    assert new == whiten(y, factorize(block.estimate[3], 16, 8))
    assert old != whiten(y, factorize(R, 16, 8))
    assert new != whiten(y, factorize(block.estimate[3], 16, 12))


def test_configuration_ignores_the_rb_range():
    tdata, last = config_beat(ADDR_SCALE, 2)
    tdata |= 0x1FF << 116
    block = Block()
    assert block.run([(tdata, 1)]) == []
    assert block.scale == 2


def test_configuration_applies_after_the_run_it_ends():
    generator = random.Random(50)
    residuals = [random_samples(generator, 400) for _ in range(24)]
    y = random_samples(generator)
    block = Block()
    outputs = block.run(residual_run(6, residuals, last=0)
                        + [config_beat(ADDR_SCALE, 0), config_beat(ADDR_LOADING, 5000)]
                        + [input_beat(KIND_VECTOR, y, rb=12)])
    R = expected_estimate([(residuals, 1)])
    assert block.estimate[6] == R
    assert unpack_output(outputs[0][0], outputs[0][1])[:2] == whiten(y, factorize(R, RESET_LOADING, RESET_FLOOR))


def test_outputs_keep_input_order_and_tags():
    generator = random.Random(51)
    beats = []
    tags = []
    for n in range(40):
        kind = KIND_VECTOR if n % 5 == 0 else KIND_COLUMN
        rb = generator.randrange(0, 273)
        beat = input_beat(kind, random_samples(generator), rb=rb, column=n % 4,
                          subcarrier=n % 12, free=n, last=n % 5 == 4)
        beats.append(beat)
        tags.append((beat[0] >> 96, beat[1]))
        if n % 7 == 3:
            beats.append(config_beat(0x40, n))
    outputs = Block().run(beats)
    assert [(tuser >> 8, tlast) for _, tuser, tlast in outputs] == tags


def test_run_matches_step_by_step():
    generator = random.Random(52)
    beats = []
    for symbol in range(2):
        for group in range(0, 6):
            count = 24 if group < 5 else 12
            beats += residual_run(group, [random_samples(generator, 300) for _ in range(count)],
                                  flag=symbol == 0, last=group == 5)
        for _ in range(20):
            beats.append(input_beat(KIND_VECTOR, random_samples(generator),
                                    rb=generator.randrange(0, 12)))
    stepped = Block()
    expected = []
    for beat in beats:
        expected.extend(stepped.step(beat))
    assert Block().run(beats) == expected
    assert len(expected) == 40


def test_reset_restores_every_register_and_bit():
    generator = random.Random(53)
    block = Block()
    block.run([config_beat(ADDR_FORGET, 1), config_beat(ADDR_SCALE, 2),
               config_beat(ADDR_LOADING, 3), config_beat(ADDR_FLOOR, 11)]
              + residual_run(2, [random_samples(generator, 400) for _ in range(4)], last=0))
    assert (block.forget, block.scale, block.loading, block.floor) == (1, 2, 3, 11)
    block.reset()
    clean = Block()
    assert (block.forget, block.scale, block.loading, block.floor) == (4, 7, 224, 8)
    assert block.valid == clean.valid and block.fresh == clean.fresh
    assert block.factor_valid == clean.factor_valid
    assert block.run_group is None
    y = random_samples(generator)
    assert block.run([input_beat(KIND_VECTOR, y, rb=4)])[0][1] & 0xFF == 0
    assert block.factor_word(2) == identity_word()


def test_first_dmrs_slot_after_reset():
    generator = random.Random(54)
    symbols = [[random_samples(generator, 300) for _ in range(24)] for _ in range(3)]
    block = Block()
    block.run(residual_run(8, symbols[0], flag=1))
    block.reset()
    block.run(residual_run(8, symbols[1], flag=0) + residual_run(8, symbols[2], flag=1))
    assert block.estimate[8] == expected_estimate([(symbols[1], 0), (symbols[2], 1)])
    assert (block.valid[8], block.fresh[8]) == (1, 0)


def test_configuration_beat_has_no_output():
    assert Block().run([config_beat(ADDR_FORGET, 2, last=1)]) == []
    assert KIND_CONFIG == 3


def test_reset_values_reach_the_first_refresh():
    # Group 10 gets its second pivot from the floor of setting 8, group 11 the loading alone.
    # Eight residuals at SCALE 7 give the estimate that two gave at SCALE 5.
    close = [[(2047, 2047), (1433, 1433), (300, -200), (-100, 50)],
             [(2047, 2047), (1433, 1433), (-250, 100), (80, 90)]] * 4
    zero = [(0, 0)] * 4
    y = [(2047, 0), (-2048, 2047), (1500, -700), (-900, 300)]
    block = Block()
    outputs = block.run(residual_run(10, close) + residual_run(11, [zero] * 4)
                        + [input_beat(KIND_VECTOR, y, rb=20), input_beat(KIND_VECTOR, y, rb=22)])
    floored, plain = (unpack_output(tdata, tuser)[:2] for tdata, tuser, _ in outputs)

    R = expected_estimate([(close, 1)], m=7)
    assert block.estimate[10] == R != expected_estimate([(close, 1)], m=5)
    terms = factor_terms(R, 224, 8)
    assert terms["d"][1] == ((R[1] + 224) << 4) >> 8 == 16056
    assert floored == whiten(y, factorize(R, 224, 8))
    for loading, floor in ((224, 9), (224, 10), (16, 12), (180, 8), (225, 8)):
        assert floored != whiten(y, factorize(R, loading, floor))

    assert plain == whiten(y, factorize([0] * 16, 224, 8))
    for loading in (16, 180, 223, 225, 96):
        assert plain != whiten(y, factorize([0] * 16, loading, 8))


# writes that give the outputs of earlier releases from the reset values of release 3.1
RELEASE_1_1_WRITES = [(ADDR_SCALE, 5), (ADDR_LOADING, 16), (ADDR_FLOOR, 12)]
RELEASE_3_0_WRITES = [(ADDR_SCALE, 5), (ADDR_LOADING, 180), (ADDR_FLOOR, 9)]


def release_1_1_block():
    block = Block()
    block.scale, block.loading, block.floor = 5, 16, 12
    return block


def release_3_0_block(monkeypatch):
    # release 3.0 held every pivot floor at 8,191 in Q.4
    monkeypatch.setattr(taveta_model, "pivot_floor", lambda a_jj, floor: min(8191, max(16, a_jj >> floor)))
    block = Block()
    block.scale, block.loading, block.floor = 5, 180, 9
    return block


def random_slots(generator, smallest_shift=0):
    beats = []
    for slot in range(6):
        for symbol in range(1 + slot % 4):
            for group in (0, 1, 2, 136):
                residuals = [random_samples(generator, 2047 >> generator.randrange(smallest_shift, 8))
                             for _ in range(generator.choice([1, 4, 24]))]
                beats += residual_run(group, residuals, flag=int(symbol == 0), last=int(group == 136))
            for _ in range(6):
                beats.append(input_beat(KIND_VECTOR, random_samples(generator), rb=generator.choice([0, 2, 5, 272])))
        if slot == 3:
            beats.append(config_beat(ADDR_FORGET, 2))
    return beats


def written(writes):
    return [config_beat(address, value) for address, value in writes]


def test_writes_of_the_old_values_give_release_1_1_outputs():
    beats = random_slots(random.Random(55))
    expected = release_1_1_block().run(beats)
    assert Block().run(written(RELEASE_1_1_WRITES) + beats) == expected
    assert Block().run(beats) != expected
    for count in range(3):
        assert Block().run(written(RELEASE_1_1_WRITES[:count]) + beats) != expected


def floored_above_the_old_limit(R, loading, floor):
    terms = factor_terms(R, loading, floor)
    return any(terms["d"][j] == pivot_floor(terms["a"][(j, j)], floor) > 8191 for j in range(1, 4))


def test_writes_of_the_release_3_0_values_give_its_outputs(monkeypatch):
    # Opposite full-scale samples saturate A11, A22 and A21 of group 3 at SCALE 5. Setting 9
    # then floors d2 at 16,389 in Q.4, which release 3.0 held at 8,191, below the computed d2.
    opposite = [(2047, 2047), (-2047, -2047), (0, 0), (0, 0)]
    y = [(1000, 1000), (900, 1100), (0, 0), (0, 0)]
    beats = (random_slots(random.Random(56)) + residual_run(3, [opposite] * 24)
             + [input_beat(KIND_VECTOR, y, rb=6)])

    # only the vectors of groups whose factor has a pivot on a floor above 8,191 differ
    block = Block()
    block.run(written(RELEASE_3_0_WRITES))
    ours = []
    floored = []
    for beat in beats:
        for output in block.step(beat):
            group = unpack_tag(unpack_output(*output[:2])[2])["rb"] >> 1
            ours.append(output)
            floored.append(bool(block.factor_valid[group])
                           and floored_above_the_old_limit(block.estimate[group], 180, 9))
    theirs = release_3_0_block(monkeypatch).run(beats)
    assert len(ours) == len(theirs)
    assert [new != old for new, old in zip(ours, theirs)] == floored
    assert floored[-1] and sum(floored) < len(floored) // 2


def test_kept_segments_are_the_outputs_of_release_1_1():
    import gen_cases

    # each segment writes these ahead of its own beats, which are those of release 1.1
    segments = {
        "extremes_1": (gen_cases.case_extremes()[0], [(ADDR_FLOOR, 12)]),
        "dmrs3_1": (gen_cases.case_dmrs3()[0], RELEASE_1_1_WRITES),
    }
    assert sorted(segments) == sorted(gen_cases.KEPT_OUTPUTS)
    for name, ((reset_before, stream), writes) in segments.items():
        assert reset_before
        ahead = stream.beats[:len(writes)]
        assert [((tdata >> 96) & 0xFF, tdata & 0xFFFFFFFF) for tdata, _ in ahead] == writes
        assert all(tdata >> 125 == KIND_CONFIG for tdata, _ in ahead)
        outputs = Block().run(stream.beats)
        assert outputs == release_1_1_block().run(stream.beats[len(writes):])
        lines = (gen_cases.CASE_DIR / f"{name}.out.hex").read_text().splitlines()[1:]
        assert [int(line, 16) for line in lines] == [(last << 168) | (tuser << 128) | tdata
                                                     for tdata, tuser, last in outputs]


# Group 3 with 24 residuals of (100, 0, 0, 0), so R = diag(1875, 0, 0, 0) at the reset SCALE of 7
# and diag(7500, 0, 0, 0) at 5, and its probe, whitened at the reset values (SCALE 7, FLOOR 8,
# LOADING 224), at those of 1.1 (SCALE 5, FLOOR 12, LOADING 16) and at LOADING 16 and FLOOR 12
# alone, which reset_3 writes
SINGLE = [(100, 0), (0, 0), (0, 0), (0, 0)]
PROBE = [(200, 0), (0, 200), (100, -100), (-50, 0)]
AT_RESET_VALUES = ([(70, 0), (0, 214), (107, -107), (-53, 0)], 4)
AT_OLD_VALUES = ([(18, 0), (0, 400), (200, -200), (-100, 0)], 3)
AT_WRITES_OF_RESET_3 = ([(37, 0), (0, 400), (200, -200), (-100, 0)], 3)


def test_old_values_need_every_write_ahead_of_the_first_run():
    run = residual_run(3, [SINGLE] * 24)
    probe = [input_beat(KIND_VECTOR, PROBE, rb=6)]

    def seen(writes, beats):
        outputs = Block().run(written(writes) + beats)
        return [unpack_output(tdata, tuser)[:2] for tdata, tuser, _ in outputs]

    old = RELEASE_1_1_WRITES
    assert seen(old, run + probe) == [AT_OLD_VALUES]
    assert seen([], run + probe) == [AT_RESET_VALUES]
    assert seen([(ADDR_FLOOR, 12)], run + probe) == [AT_RESET_VALUES]
    assert seen(old[1:], run + probe) == [AT_WRITES_OF_RESET_3]

    # A run that ends ahead of the writes keeps the reset values until its group's next refresh.
    # SCALE acts on the runs that end after its write, so the estimate of the run before it is
    # still at the reset SCALE in the next refresh, and that probe differs from AT_OLD_VALUES.
    assert seen([], run + written(old[1:]) + probe + run + probe) == [AT_RESET_VALUES, AT_WRITES_OF_RESET_3]
    assert seen([], run + written(old) + probe + run + probe)[1] not in (AT_OLD_VALUES, AT_RESET_VALUES)


def test_runs_ahead_of_the_writes_in_reset_3():
    import gen_cases

    reset_before, stream = gen_cases.case_reset()[2]
    assert reset_before
    outputs = Block().run(stream.beats)
    written_block = Block()
    written_block.loading, written_block.floor = 16, 12
    expected = written_block.run(stream.beats)
    assert len(outputs) == len(expected) == 4 * len(gen_cases.WINDOW_GROUPS)

    # only the vectors of the two groups refreshed ahead of the writes differ, up to the next slot
    groups = [unpack_tag(unpack_output(tdata, tuser)[2])["rb"] >> 1 for tdata, tuser, _ in outputs]
    changed = [n for n, (new, old) in enumerate(zip(outputs, expected)) if new != old]
    assert changed == [0, 1, 2, 3]
    assert [groups[n] for n in changed] == [62, 62, 63, 63]
    assert unpack_output(*outputs[0][:2])[:2] == AT_RESET_VALUES
    assert unpack_output(*expected[0][:2])[:2] == AT_WRITES_OF_RESET_3
