#!/usr/bin/env python3
"""Write the event list for the back-end path testbench, with expected outputs from the reference model.

One line per event, 144 hex digits, fields from bit 0 up:
exp_data[127:0], exp_user[39:0], exp_last, word[255:0], samples[95:0], tag[31:0], last,
group[7:0], kind[3:0] (0 end, 1 vector, 2 factor update), burst flag.
A vector line carries its expected output; an update line carries the new factor word of its group.
"""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import taveta_model as model  # noqa: E402

GROUPS = 137


def random_word(rng):
    mant = [rng.randint(-16383, 16383) for _ in range(12)]
    u = [rng.randint(0, 32767) for _ in range(4)]
    return model.pack_factor(mant, u, rng.randint(0, 14), rng.randint(13, 26))


def random_samples(rng):
    return [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(4)]


def line(kind, group=0, last=0, tag=0, samples=None, word=0, expected=None, burst=0):
    value = burst
    value = (value << 4) | kind
    value = (value << 8) | group
    value = (value << 1) | last
    value = (value << 32) | tag
    value = (value << 96) | (model.pack_samples(samples, 12, 24) if samples else 0)
    value = (value << 256) | word
    exp_data, exp_user, exp_last = expected if expected else (0, 0, 0)
    value = (value << 1) | exp_last
    value = (value << 40) | exp_user
    value = (value << 128) | exp_data
    return f"{value:0144x}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    words = {}
    lines = []

    def vector(group, burst=0):
        samples = random_samples(rng)
        tag = rng.getrandbits(32)
        last = rng.getrandbits(1)
        word = words.get(group, model.identity_word())
        x, t_exp = model.whiten(samples, word)
        expected = (model.pack_samples(x, 16, 32), (tag << 8) | (t_exp & 0xFF), last)
        lines.append(line(1, group, last, tag, samples, 0, expected, burst))

    def update(group):
        words[group] = random_word(rng)
        lines.append(line(2, group, word=words[group]))

    # every group still on the identity factor
    for _ in range(60):
        vector(rng.randrange(GROUPS))

    # updates mixed with vectors of a few groups, often right behind a vector of the same group
    hot = [0, 5, 77, 135, 136]
    for _ in range(400):
        group = rng.choice(hot) if rng.random() < 0.7 else rng.randrange(GROUPS)
        if rng.random() < 0.2:
            update(group)
        vector(group)
        if rng.random() < 0.1:
            update(group)
            vector(group)

    # sustained burst with a group change on every vector
    for group in range(0, GROUPS, 3):
        update(group)
    for n in range(300):
        vector((7 * n) % GROUPS, burst=1)

    lines.append(line(0))
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{len(lines)} path events written to {args.out}")


if __name__ == "__main__":
    main()
