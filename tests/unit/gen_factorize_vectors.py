#!/usr/bin/env python3
"""Write the factorize unit bench's cases from the reference model.

Each line of factorize_vectors.hex holds the group, the loading, the stall flags (bit 0 holds
b_ready low at random, bit 1 w_ready, bit 2 leaves idle cycles before the next request), the
FLOOR setting less 8, the 320-bit estimate and the expected 256-bit factor word.
factorize_count.hex holds the number of cases. floor_vectors.hex and floor_count.hex hold, in the
same form, the cases of settings 8 and 9 whose pivots are set by a floor above 13 bits.
"""

import argparse
import collections
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "model" / "tests"))

import taveta_model as model  # noqa: E402
from test_gain import NEAR_THE_LIMIT_D, NEAR_THE_LIMIT_LOADINGS  # noqa: E402

FIELD_MAX = (1 << 19) - 1
LOADING_MAX = (1 << 20) - 1
SETTINGS = range(model.FLOOR_LOW, model.FLOOR_HIGH + 1)
# the directed cases and half the random ones keep the one floor of release 1.0
RELEASE_1_0_SETTING = 12
# release 3.0 held every pivot floor to 13 bits, 8,191 in Q.4
RELEASE_3_0_FLOOR_LIMIT = (1 << 13) - 1
WIDE_SETTINGS = (8, 9)
LOADED_LIMIT = FIELD_MAX + LOADING_MAX


def residual(levels, directions, rng):
    # interferers with their own spatial signature plus white noise on every antenna
    r = [[0.0, 0.0] for _ in range(4)]
    for level, direction in zip(levels, directions):
        a = rng.gauss(0, level)
        b = rng.gauss(0, level)
        for i in range(4):
            dr, di = direction[i]
            r[i][0] += a * dr - b * di
            r[i][1] += a * di + b * dr
    noise = rng.choice([0.0, 1.0, 4.0, 30.0])
    result = []
    for i in range(4):
        re = int(round(r[i][0] + rng.gauss(0, noise)))
        im = int(round(r[i][1] + rng.gauss(0, noise)))
        result.append((max(-2047, min(2047, re)), max(-2047, min(2047, im))))
    return result


def psd_estimate(rng):
    count = rng.randint(1, 48)
    interferers = rng.randint(0, 3)
    levels = [2.0 ** rng.uniform(0, 10) for _ in range(interferers)]
    directions = []
    for _ in range(interferers):
        gains = [2.0 ** -rng.uniform(0, 8) for _ in range(4)]
        directions.append([(g * rng.uniform(-1, 1), g * rng.uniform(-1, 1)) for g in gains])
    sums = [0] * 16
    for _ in range(count):
        model.accumulate(sums, residual(levels, directions, rng))
    shift = rng.randint(0, 8)
    S = model.run_sums_to_S(sums, shift)
    if rng.random() < 0.3:
        R = model.run_sums_to_S(sums, rng.randint(0, 8))
        R, _, _ = model.cov_update(R, S, 1, 0, rng.randint(0, 1), rng.randint(0, 15))
        return R
    return S


def rank_one(rng, scale):
    r = [(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(4)]
    sums = model.accumulate([0] * 16, r)
    return model.run_sums_to_S(sums, 0)


def arbitrary(rng):
    return [rng.randint(-FIELD_MAX, FIELD_MAX) for _ in range(16)]


def skewed(samples):
    # A11 saturates with A21, A31 and A41 beside smaller diagonals, so the floors set d2 to d4
    return model.run_sums_to_S(model.accumulate([0] * 16, samples), 0)


def directed():
    cases = []
    cases.append(([0] * 16, 1))

    for scale in (1, 40, 700, 2047):
        rng = random.Random(scale)
        cases.append((rank_one(rng, scale), 1))

    saturated = [0] * 16
    saturated[0] = FIELD_MAX
    saturated[1] = FIELD_MAX
    saturated[4] = -FIELD_MAX
    cases.append((saturated, 1))
    cases.append(([FIELD_MAX] * 4 + [-FIELD_MAX] * 12, 1))
    cases.append(([FIELD_MAX] * 16, 1))
    cases.append(([-FIELD_MAX] * 16, 1))

    mixed = [0] * 16
    mixed[0] = 64
    mixed[1] = 262144
    mixed[2] = 300000
    mixed[3] = 64
    mixed[4] = 3072
    for loading in (1, 16):
        cases.append((mixed, loading))

    rng = random.Random(7)
    for _ in range(4):
        cases.append((psd_estimate(rng), LOADING_MAX))
        cases.append((arbitrary(rng), LOADING_MAX))
    cases.append(([0] * 16, LOADING_MAX))
    cases.append(([-FIELD_MAX] * 4 + [0] * 12, LOADING_MAX))
    cases = [(R, loading, RELEASE_1_0_SETTING) for R, loading in cases]

    # every setting on floors from 16 up to beyond 13 bits, and on saturated estimates
    estimates = [
        skewed([(2047, 2047), (300, 0), (250, 0), (200, 0)]),
        skewed([(2047, 2047), (400, 0), (60, 0), (1, 0)]),
        skewed([(2047, -2047), (-2047, 0), (2047, 2047), (900, -900)]),
        skewed([(2047, 2047), (40, 0), (30, 0), (20, 0)]),
        skewed([(-2047, 2047), (0, 0), (1000, 1000), (0, 0)]),
        [FIELD_MAX] * 4 + [-FIELD_MAX] * 12,
        saturated,
    ]
    for R in estimates:
        for loading in (1, 16, 40000, LOADING_MAX):
            for setting in SETTINGS:
                cases.append((R, loading, setting))

    # cterm sums that end exactly halfway are rare in random data but common with small fields
    rng = random.Random(11)
    ties = 0
    while ties < 8:
        R = [rng.randint(0, 300) for _ in range(4)] + [rng.randint(-200, 200) for _ in range(12)]
        events = collections.Counter()
        count_events(R, 1, RELEASE_1_0_SETTING, events)
        if events["cterm tie"]:
            cases.append((R, 1, RELEASE_1_0_SETTING))
            ties += 1
    return cases


# cterms of the factorization as (M, W, both parts); the others take the real part alone
CTERMS = [
    ((1, 0), (1, 0), False), ((2, 0), (1, 0), True), ((3, 0), (1, 0), True),
    ((2, 0), (2, 0), False), ((3, 0), (3, 0), False), ((3, 0), (2, 0), True),
    ((2, 1), (2, 1), False), ((3, 1), (2, 1), True), ((3, 1), (3, 1), False),
    ((3, 2), (3, 2), False),
]


def is_tie(value, s):
    return s > 0 and value % (1 << s) == 1 << (s - 1)


def count_events(R, loading, setting, events):
    # the rounding ties, saturations and floors that the bench must meet at least once
    terms = model.factor_terms(R, loading, setting)
    M, W = terms["M"], terms["W"]
    for m_key, w_key, both in CTERMS:
        (mr, mi), (wr, wi) = M[m_key], W[w_key]
        sums = [mr * wr + mi * wi] + ([mi * wr - mr * wi] if both else [])
        events["cterm tie"] += sum(is_tie(value, 16) for value in sums)
    for key, (wr, wi) in W.items():
        events["W saturated"] += sum(abs(v) == (1 << 27) - 1 for v in (wr, wi))
    for j, d in enumerate(terms["d"]):
        floor = model.pivot_floor(terms["a"][(j, j)], setting)
        events["d at floor"] += j > 0 and d == floor
        events["d at shifted floor"] += j > 0 and d == floor > model.D_FLOOR
        events["d at floor above 13 bits"] += j > 0 and d == floor > (1 << 13) - 1
        events[f"d at floor of setting {setting}"] += j > 0 and d == floor > model.D_FLOOR
        p = terms["roots"][j][1]
        if p > 7:
            events["xq clamped"] += model.rne_shift(d, 2 * p - 14) > 65535
            events["xq tie"] += is_tie(d, 2 * p - 14)
        if j < 3:
            yy = terms["yy"][j]
            for i in range(j + 1, 4):
                for w in W[(i, j)]:
                    events["mscale tie"] += is_tie(w * yy, 2 * p - 1)
    parts = [value for key in model.FACTOR_ORDER for value in M[key]]
    events["M saturated"] += sum(abs(v) == (1 << 29) - 1 for v in parts)
    e_m = min(max(model.bitlen(max(abs(v) for v in parts)) - 16, 0), 14)
    for value in parts:
        events["mantissa tie"] += is_tie(value, 2 + e_m)
        events["mantissa saturated"] += abs(model.rne_shift(value, 2 + e_m)) > 16383
    p_min = min(p for _, p in terms["roots"])
    for y, p in terms["roots"]:
        events["reciprocal tie"] += is_tie(y, p - p_min)


def release_3_0_word(R, loading, setting):
    clamped = model.pivot_floor
    model.pivot_floor = lambda a_jj, floor: min(RELEASE_3_0_FLOOR_LIMIT, clamped(a_jj, floor))
    try:
        return model.factorize(R, loading, setting)
    finally:
        model.pivot_floor = clamped


def wide_floors(R, loading, setting):
    """The columns (2 to 4) whose pivot is set by a floor above 13 bits, with those floors."""
    terms = model.factor_terms(R, loading, setting)
    found = {}
    for j in range(1, 4):
        floor = model.pivot_floor(terms["a"][(j, j)], setting)
        if terms["d"][j] == floor > RELEASE_3_0_FLOOR_LIMIT:
            found[j + 1] = floor
    return found


def split(loaded, loading=1):
    """The stored diagonal and LOADING that give a loaded diagonal, with the loading raised where
    the field alone cannot reach it."""
    loading = max(loading, loaded - FIELD_MAX)
    return loaded - loading, loading


def opposed(diagonals):
    # every off-diagonal part at -FIELD_MAX leaves A indefinite, so the floors set d2 to d4
    return list(diagonals) + [-FIELD_MAX] * 12


def floor_cases(rng):
    cases = []
    for setting in WIDE_SETTINGS:
        shift = setting - 4
        onset = 1 << (setting + 9)
        highest = LOADED_LIMIT >> shift

        # every loaded diagonal alike, at floors from the onset of the old limit to the field's limit
        floors = [1 << 13, (1 << 13) + 1, 0x3FFF, 0x4000, 0x7FFF, 0x8000, 0xFFFF, 0x10000, highest]
        for floor in sorted({value for value in floors if value <= highest}):
            for low in (0, (1 << shift) - 1):
                loaded = min(LOADED_LIMIT, floor << shift | low)
                for loading in (1, model.RESET_LOADING):
                    stored, loading = split(loaded, loading)
                    if stored >= -FIELD_MAX:
                        cases.append((opposed([stored] * 4), loading, setting))

        # one column above the onset at a time, the others at the last floor that 13 bits hold
        below = RELEASE_3_0_FLOOR_LIMIT << shift
        for column in (1, 2, 3):
            for loaded in (onset, 0x8000 << shift, 0x10000 << shift):
                if loaded > LOADED_LIMIT:
                    continue
                stored, loading = split(loaded)
                diagonals = [below - loading] * 4
                diagonals[column] = stored
                cases.append((opposed(diagonals), loading, setting))

        # the gain test's estimate near the field's limit, with the loadings that it is kept at
        for R, loading, _ in NEAR_THE_LIMIT_LOADINGS:
            if model.factor_terms(R, loading, setting)["d"][1:] != NEAR_THE_LIMIT_D[setting]:
                raise SystemExit(f"gen_factorize_vectors: the estimate near the limit moved at setting {setting}")
            cases.append((list(R), loading, setting))

    # random diagonals from the onset to the field's limit beside large off-diagonal parts
    kept = 0
    while kept < 120:
        setting = rng.choice(WIDE_SETTINGS)
        loading = rng.choice([1, model.RESET_LOADING, rng.randint(1, LOADING_MAX)])
        lowest = max(1 << (setting + 9), loading - FIELD_MAX)
        diagonals = [rng.randint(lowest, FIELD_MAX + loading) - loading for _ in range(4)]
        parts = [rng.choice((-1, 1)) * rng.randint(FIELD_MAX // 2, FIELD_MAX) for _ in range(12)]
        R = diagonals + parts
        if wide_floors(R, loading, setting):
            cases.append((R, loading, setting))
            kept += 1
    return cases


def write_cases(folder, name, cases, rng, plain):
    lines = []
    for n, (R, loading, setting) in enumerate(cases):
        word = model.factorize(R, loading, setting)
        u_mantissas = model.unpack_factor(word)["u_mant"]
        if 0 in u_mantissas:
            raise SystemExit(f"{name} case {n}: a reciprocal mantissa is 0")
        # the first cases run without stalls so that the bench measures the plain latency
        flags = 0 if n < plain else rng.randint(0, 7)
        group = n % 137
        line = f"{group:02x}{loading:05x}{flags:01x}{setting - model.FLOOR_LOW:01x}{model.pack_cov(R):080x}{word:064x}"
        lines.append(line)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / f"{name}_vectors.hex").write_text("\n".join(lines) + "\n")
    (folder / f"{name}_count.hex").write_text(f"{len(lines):08x}\n")


def check_floor_cases(cases):
    """Every case must set a pivot by a floor above 13 bits and so give another word than release 3.0."""
    events = collections.Counter()
    for n, (R, loading, setting) in enumerate(cases):
        found = wide_floors(R, loading, setting)
        if not found:
            raise SystemExit(f"gen_factorize_vectors: floor case {n} sets no pivot by a floor above 13 bits")
        if model.factorize(R, loading, setting) == release_3_0_word(R, loading, setting):
            raise SystemExit(f"gen_factorize_vectors: floor case {n} gives the word of release 3.0")
        loaded = [R[j] + loading for j in range(4)]
        for column, floor in found.items():
            events[f"setting {setting} column {column}"] += 1
            for bit in range(13, model.FLOOR_BITS):
                events[f"setting {setting} bit {bit}"] += floor >> bit & 1
            events[f"setting {setting} onset"] += loaded[column - 1] == 1 << (setting + 9)
            events[f"setting {setting} limit"] += loaded[column - 1] == LOADED_LIMIT
        events[f"setting {setting} near the limit"] += R in [list(near) for near, _, _ in NEAR_THE_LIMIT_LOADINGS]
    names = []
    for setting in WIDE_SETTINGS:
        highest = (LOADED_LIMIT >> (setting - 4)).bit_length()
        names += [f"setting {setting} column {column}" for column in (2, 3, 4)]
        names += [f"setting {setting} bit {bit}" for bit in range(13, highest)]
        names += [f"setting {setting} {name}" for name in ("onset", "limit", "near the limit")]
    print(f"gen_factorize_vectors: {len(cases)} floor cases, " + ", ".join(f"{name} {events[name]}" for name in names))
    missing = [name for name in names if events[name] == 0]
    if missing:
        raise SystemExit("gen_factorize_vectors: no floor case has " + ", ".join(missing))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--output", required=True, help="folder for the files")
    parser.add_argument("--random", type=int, default=3000, help="random estimates after the directed ones")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    # settings come from their own generator, so the estimates are those of the bench before FLOOR
    setting_rng = random.Random(f"settings {args.seed}")
    cases = directed()
    for _ in range(args.random):
        choice = rng.random()
        if choice < 0.75:
            R = psd_estimate(rng)
        elif choice < 0.85:
            R = rank_one(rng, rng.choice([3, 50, 900, 2047]))
        else:
            R = arbitrary(rng)
        loading = rng.choice([1, 1, 16, rng.randint(1, 4096), rng.randint(1, LOADING_MAX)])
        setting = RELEASE_1_0_SETTING if setting_rng.random() < 0.5 else setting_rng.choice(SETTINGS)
        cases.append((R, loading, setting))

    events = collections.Counter()
    for R, loading, setting in cases:
        count_events(R, loading, setting, events)
    names = ["cterm tie", "mscale tie", "xq tie", "mantissa tie", "reciprocal tie", "d at floor",
             "d at shifted floor", "d at floor above 13 bits", "W saturated", "M saturated", "mantissa saturated",
             "xq clamped"] + [f"d at floor of setting {setting}" for setting in SETTINGS]
    print("gen_factorize_vectors: " + ", ".join(f"{name} {events[name]}" for name in names))
    missing = [name for name in names if events[name] == 0]
    if missing:
        raise SystemExit("gen_factorize_vectors: no case has " + ", ".join(missing))

    folder = pathlib.Path(args.output)
    write_cases(folder, "factorize", cases, rng, 40)

    # the floor cases draw from their own generator, so the cases above stay as they were
    floor_rng = random.Random(f"floors {args.seed}")
    floors = floor_cases(floor_rng)
    check_floor_cases(floors)
    write_cases(folder, "floor", floors, floor_rng, 10)


if __name__ == "__main__":
    main()
