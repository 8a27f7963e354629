#!/usr/bin/env python3
"""Write whitening cases for the lane testbench, with expected results from the reference model.

Each output line is one vector, 144 hex digits:
{4'b0, gap[7:0], 3'b0, last, tag[31:0], samples[95:0], word[255:0], 3'b0, exp_last,
 exp_user[39:0], exp_data[127:0], 4'b0}
gap is the number of cycles from the previous load to this one.
"""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import taveta_model as model  # noqa: E402

# entry distances that collide on the lane's shared multipliers, or break the 4-cycle slot
FORBIDDEN = {1, 2, 3, 6, 9}


def random_word(rng, e_m=None, mant_range=16383, u_range=32767):
    mant = [rng.randint(-mant_range, mant_range) for _ in range(12)]
    u = [rng.randint(0, u_range) for _ in range(4)]
    if e_m is None:
        e_m = rng.randint(0, 14)
    e_u = rng.randint(13, 26)
    return model.pack_factor(mant, u, e_m, e_u)


def random_samples(rng, full=False):
    if full:
        pick = (-2048, -2047, 2047, -1, 0, 1)
        return [(rng.choice(pick), rng.choice(pick)) for _ in range(4)]
    return [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(4)]


def vector_sets(rng):
    # identity factor
    for _ in range(40):
        yield model.identity_word(), random_samples(rng)
    yield model.identity_word(), [(-2048, -2048), (2047, 2047), (-2048, 2047), (2047, -2048)]

    # saturation of z and x: full-scale mantissas and gains with sh = 0
    for _ in range(60):
        mant = [rng.choice((-16383, 16383, -16382, 16383)) for _ in range(12)]
        u = [32767] * 4
        yield model.pack_factor(mant, u, 14, rng.randint(13, 26)), random_samples(rng, full=True)

    # e_M = 0 and e_M = 14
    for e_m in (0, 14):
        for _ in range(80):
            yield random_word(rng, e_m=e_m), random_samples(rng)

    # small mantissas with a large e_M, near-identity with e_M = 0
    for _ in range(40):
        yield random_word(rng, e_m=rng.randint(10, 14), mant_range=64), random_samples(rng)
    for _ in range(40):
        yield random_word(rng, e_m=0, mant_range=3), random_samples(rng)

    # general
    for _ in range(400):
        yield random_word(rng), random_samples(rng, full=rng.random() < 0.2)


def gaps(rng, count):
    history = []
    time = 0
    for n in range(count):
        if n < 150:
            gap = 4
        else:
            gap = rng.choice((4, 4, 4, 5, 7, 8, 10, 11, 13, 20))
        while any((time + gap - t) in FORBIDDEN for t in history if time + gap - t <= 9):
            gap += 1
        time += gap
        history = [t for t in history + [time] if time - t <= 9]
        yield gap


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    vectors = list(vector_sets(rng))
    lines = []
    for (word, samples), gap in zip(vectors, gaps(rng, len(vectors))):
        tag = rng.getrandbits(32)
        last = rng.getrandbits(1)
        x, t_exp = model.whiten(samples, word)
        data = model.pack_samples(samples, 12, 24)
        expected = model.pack_samples(x, 16, 32)
        user = (tag << 8) | (t_exp & 0xFF)
        value = gap
        value = (value << 4) | last
        value = (value << 32) | tag
        value = (value << 96) | data
        value = (value << 256) | word
        value = (value << 4) | last
        value = (value << 40) | user
        value = (value << 128) | expected
        value = value << 4
        lines.append(f"{value:0144x}")

    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{len(lines)} lane cases written to {args.out}")


if __name__ == "__main__":
    main()
