#!/usr/bin/env python3
"""Writes the command list and the expected estimates for the cov_accum and cov_store bench, and the
reset values of the configuration registers for the packet decode bench.

Generated files (not committed), in the folder given as the first argument:
  front_cov.cmd.hex        one command a line, 120 bits:
                           {kind 4, k 4, m 4, flag 4, group 8, residual 96}, kind 0 residual, 1 run end
  front_cov.exp.hex        one line a run end, 328 bits: {group 8, estimate word 320}
  front_cov.cnt.hex        number of commands, number of run ends
  front_decode.reset.hex   FORGET, SCALE, LOADING and the FLOOR setting less 8, one a line
"""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from taveta_model import (FLOOR_LOW, GROUPS, LAST_GROUP, RESET_FLOOR, RESET_FORGET,  # noqa: E402
                          RESET_LOADING, RESET_SCALE, accumulate, cov_update, pack_cov, pack_samples,
                          run_shift, run_sums_to_S)


class Stimulus:
    def __init__(self):
        self.commands = []
        self.expected = []
        self.estimate = [[0] * 16 for _ in range(GROUPS)]
        self.valid = [0] * GROUPS
        self.fresh = [0] * GROUPS

    def run(self, group, residuals, flag, k, m):
        sums = [0] * 16
        for r in residuals:
            accumulate(sums, r)
            self.commands.append((0, k, m, flag, group, pack_samples(r, 12, 24)))
        self.commands.append((1, k, m, flag, group, 0))
        S = run_sums_to_S(sums, run_shift(group, m))
        R, self.valid[group], self.fresh[group] = cov_update(
            self.estimate[group], S, self.valid[group], self.fresh[group], flag, k)
        self.estimate[group] = R
        self.expected.append((group, pack_cov(R)))

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        with open(folder / "front_cov.cmd.hex", "w") as out:
            for kind, k, m, flag, group, data in self.commands:
                word = kind << 116 | k << 112 | m << 108 | flag << 104 | group << 96 | data
                out.write(f"{word:030x}\n")
        with open(folder / "front_cov.exp.hex", "w") as out:
            for group, word in self.expected:
                out.write(f"{group << 320 | word:082x}\n")
        with open(folder / "front_cov.cnt.hex", "w") as out:
            out.write(f"{len(self.commands):x}\n{len(self.expected):x}\n")


def residual(generator, bound):
    return [(generator.randrange(-bound, bound), generator.randrange(-bound, bound))
            for _ in range(4)]


def main():
    folder = pathlib.Path(sys.argv[1])
    generator = random.Random(20261219)
    stimulus = Stimulus()

    # update table on one group: new, fresh add, forgetting step, slow add, new slot
    for flag in (1, 0, 1, 0, 0, 1):
        stimulus.run(3, [residual(generator, 512) for _ in range(24)], flag, 4, 5)

    # group 136 scaling, including m = 0 and m = 1
    for m in (5, 1, 0, 15):
        stimulus.run(LAST_GROUP, [residual(generator, 2048) for _ in range(12)], 0, 2, m)

    # rounding ties: small values at small shifts
    for _ in range(300):
        group = generator.randrange(GROUPS)
        count = generator.randrange(1, 4)
        stimulus.run(group, [residual(generator, 3) for _ in range(count)],
                     generator.randrange(2), generator.randrange(0, 4), generator.randrange(0, 4))

    # run sums saturate at 36 bits, with both signs
    full = [(-2048, -2048), (2047, 2047), (-2048, 2047), (2047, -2048)]
    stimulus.run(10, [full] * 4200, 1, 3, 15)
    stimulus.run(10, [full] * 4200, 0, 3, 0)

    # S and the estimate saturate at 20 bits
    for flag in (0, 0, 0, 1):
        stimulus.run(11, [residual(generator, 2048) for _ in range(30)], flag, 0, 0)

    # one-residual runs back to back fill the refresh queue
    for group in range(40, 80):
        stimulus.run(group, [residual(generator, 2048)], generator.randrange(2), 1, 2)

    # random runs over every group and setting
    for _ in range(1500):
        group = generator.randrange(GROUPS)
        count = generator.choice([1, 2, 5, 24, generator.randrange(1, 40)])
        bound = generator.choice([4, 64, 2048])
        stimulus.run(group, [residual(generator, bound) for _ in range(count)],
                     generator.randrange(2), generator.randrange(16), generator.randrange(16))

    stimulus.write(folder)
    resets = [RESET_FORGET, RESET_SCALE, RESET_LOADING, RESET_FLOOR - FLOOR_LOW]
    (folder / "front_decode.reset.hex").write_text("".join(f"{value:x}\n" for value in resets))


if __name__ == "__main__":
    main()
