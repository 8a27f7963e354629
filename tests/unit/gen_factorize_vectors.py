#!/usr/bin/env python3
"""Write the factorize unit bench's cases from the reference model.

Each line of factorize_vectors.hex holds the group, the loading, the stall flags (bit 0 holds
b_ready low at random, bit 1 w_ready, bit 2 leaves idle cycles before the next request), the
320-bit estimate and the expected 256-bit factor word. factorize_count.hex holds the number of
cases.
"""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

import taveta_model as model  # noqa: E402

FIELD_MAX = (1 << 19) - 1
LOADING_MAX = (1 << 20) - 1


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
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--output", required=True, help="folder for the two files")
    parser.add_argument("--random", type=int, default=3000, help="random estimates after the directed ones")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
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
        cases.append((R, loading))

    lines = []
    for n, (R, loading) in enumerate(cases):
        word = model.factorize(R, loading)
        u_mantissas = model.unpack_factor(word)["u_mant"]
        if 0 in u_mantissas:
            raise SystemExit(f"case {n}: a reciprocal mantissa is 0")
        # the first cases run without stalls so that the bench measures the plain latency
        flags = 0 if n < 40 else rng.randint(0, 7)
        group = n % 137
        line = f"{group:02x}{loading:05x}{flags:01x}{model.pack_cov(R):080x}{word:064x}"
        lines.append(line)

    folder = pathlib.Path(args.output)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "factorize_vectors.hex").write_text("\n".join(lines) + "\n")
    (folder / "factorize_count.hex").write_text(f"{len(lines):08x}\n")


if __name__ == "__main__":
    main()
