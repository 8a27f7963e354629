#!/usr/bin/env python3
# Worst gain ratio of each pivot floor setting over the near-singular residual sets of the gain
# test, for more seeds than the test itself takes. Run from the repository root:
# python3 model/gain_sweep.py --seeds 61,1-100 --settings 8-18
import argparse
import multiprocessing
import pathlib
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE / "tests"))

from test_gain import GAIN_BOUND, gain_ratios, near_singular_estimates  # noqa: E402


def numbers(text):
    values = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        values.extend(range(int(first), int(last or first) + 1))
    return values


def sweep_seed(job):
    seed, count, settings = job
    worst = {setting: (0.0, None, 0) for setting in settings}
    for case, (R, loading) in enumerate(near_singular_estimates(seed, count)):
        for setting in settings:
            ratio = max(gain_ratios(R, loading, setting))
            largest, where, over = worst[setting]
            if ratio > GAIN_BOUND:
                over += 1
            if ratio > largest:
                largest, where = ratio, case
            worst[setting] = (largest, where, over)
    return seed, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", default="61")
    parser.add_argument("--settings", default="8-12")
    parser.add_argument("--count", type=int, default=2000, help="sets for each seed")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    seeds = numbers(args.seeds)
    settings = numbers(args.settings)
    totals = {setting: (0.0, None, 0) for setting in settings}
    with multiprocessing.Pool(args.jobs) as pool:
        for seed, worst in pool.imap(sweep_seed, [(seed, args.count, settings) for seed in seeds]):
            for setting, (largest, where, over) in worst.items():
                best, place, total = totals[setting]
                if largest > best:
                    best, place = largest, (seed, where)
                totals[setting] = (best, place, total + over)

    print(f"{len(seeds)} seeds of {args.count} sets, bound {GAIN_BOUND}")
    print("setting  worst ratio  seed  case  sets over the bound")
    for setting in settings:
        best, (seed, case), over = totals[setting]
        print(f"{setting:7d}  {best:11.4f}  {seed:4d}  {case:4d}  {over:19d}")
    if any(totals[setting][0] > GAIN_BOUND for setting in settings):
        sys.exit(1)


if __name__ == "__main__":
    main()
