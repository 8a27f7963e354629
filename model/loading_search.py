#!/usr/bin/env python3
# Adversarial search for the stored estimate that rounding and forgetting push furthest below
# zero, at the reset FORGET and SCALE and 1 to 4 DMRS symbols a slot, checked against the domain
# of the gain bound at the reset FLOOR and LOADING. Run from the repository root:
# python3 model/loading_search.py --seed 1
import argparse
import math
import multiprocessing
import pathlib
import random
import sys
import time

import numpy

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE / "tests"))

from taveta_model import (COV_BITS, OFF_DIAGONAL, RESET_FLOOR, RESET_FORGET, RESET_LOADING,  # noqa: E402
                          RESET_SCALE, SUM_BITS, accumulate, cov_update, outer_product, pair_field,
                          rne_shift, run_sums_to_S)
from test_gain import GAIN_BOUND, gain_ratios, loaded_estimate, reference_defined  # noqa: E402

FIELD_LIMIT = (1 << (COV_BITS - 1)) - 1
SUM_LIMIT = (1 << (SUM_BITS - 1)) - 1
SAMPLE_LOW = -2048
SAMPLE_HIGH = 2047
# the most that a rounding of 1/2 in every field part can take off the smallest eigenvalue
ROUNDING_SHIFT = 0.5 + 3 / 2 ** 0.5

# fixed null directions: equal phases, phases a quarter turn apart, phases an eighth turn apart
# and one pair of antennas
NAMED_DIRECTIONS = [
    [1, 1, 1, 1],
    [1, 1j, -1, -1j],
    [1, 1 + 1j, 2j, -1 + 1j],
    [1, -1, 0, 0],
]

# residual of the gain test's saturated estimate, whose R21 saturates in both parts
KNOWN_SATURATED = [(2047, 0), (1447, 1447), (0, 0), (0, 0)]


def numbers(text):
    values = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        values.extend(range(int(first), int(last or first) + 1))
    return values


def derived_bound(symbols, forget):
    return -ROUNDING_SHIFT * symbols * (2 ** forget + 1)


# the smallest LOADING that keeps the derived bound one LSB inside the domain
def required_loading(symbols, forget):
    return math.ceil(-derived_bound(symbols, forget)) + 1


# The largest amplitude of a residual repeated on one antenna, 24 times in each DMRS symbol, for
# which no diagonal field saturates: a slot's sum of |r|^2 stays within FIELD_LIMIT * 2^scale.
def largest_level(symbols, scale, residuals=24):
    return math.isqrt(FIELD_LIMIT * 2 ** scale // (residuals * symbols))


def smallest_eigenvalue(R, loading=0):
    return float(numpy.linalg.eigvalsh(loaded_estimate(R, loading)).min())


def ratio_of(R, loading, floor):
    if not reference_defined(R, loading):
        return None
    return max(gain_ratios(R, loading, floor))


# Residuals orthogonal to the direction v, whose conjugate parts are the Gaussian integers a.
# r = c_k (a_k e_p - a_p e_k) solves sum a_i r_i = 0, and so does e_k where a_k is 0, so the
# exact sums of such residuals keep v as a null vector and only rounding moves it.
def null_basis(a):
    basis = []
    pivot = next(i for i, value in enumerate(a) if value != 0)
    for k in range(4):
        if k == pivot:
            continue
        vector = [0j] * 4
        if a[k] == 0:
            vector[k] = 1
        else:
            vector[pivot] = a[k]
            vector[k] = -a[pivot]
        basis.append(vector)
    return basis


def random_direction(generator):
    while True:
        a = [complex(generator.randint(-2, 2), generator.randint(-2, 2)) for _ in range(4)]
        if generator.random() < 0.3:
            a[generator.randrange(4)] = 0
        if sum(value != 0 for value in a) >= 2:
            return a


# weights of the fields in v^H R v for a unit v
def weights_of(a):
    v = numpy.conj(numpy.array(a, dtype=complex))
    v = v / numpy.linalg.norm(v)
    weights = [0.0] * 16
    for j in range(4):
        weights[j] = abs(v[j]) ** 2
    for i, j in OFF_DIAGONAL:
        w = numpy.conj(v[i]) * v[j]
        f = pair_field(i, j)
        weights[f] = 2 * w.real
        weights[f + 1] = -2 * w.imag
    return weights


# Three coefficients of the null basis, then a small offset on each antenna. Without the offset
# fields that the basis ties together (A11, A22 and Re A21 for a pair) round alike and cancel.
def random_coefficients(generator, level, offset):
    return ([complex(generator.randint(-level, level), generator.randint(-level, level)) for _ in range(3)]
            + [complex(generator.randint(-offset, offset), generator.randint(-offset, offset)) for _ in range(4)])


def combine(basis, coefficients):
    parts = []
    for i in range(4):
        value = sum(c * vector[i] for c, vector in zip(coefficients, basis)) + coefficients[3 + i]
        re, im = int(value.real), int(value.imag)
        if not (SAMPLE_LOW <= re <= SAMPLE_HIGH and SAMPLE_LOW <= im <= SAMPLE_HIGH):
            return None
        parts.append((re, im))
    return parts


class Estimate:
    """One group's stored estimate through the model's updates, with the exact estimate beside it."""

    def __init__(self, forget, scale):
        self.forget = forget
        self.shift = scale
        self.R = [0] * 16
        self.exact = [0.0] * 16
        self.valid = 0
        self.fresh = 0
        self.saturated = False

    def candidate(self, sums, flag):
        S = run_sums_to_S(sums, self.shift)
        return cov_update(self.R, S, self.valid, self.fresh, flag, self.forget)[0]

    def apply(self, residuals, flag):
        sums = [0] * 16
        raw = [0] * 16
        for r in residuals:
            accumulate(sums, r)
            raw = [x + y for x, y in zip(raw, outer_product(r))]
        S = run_sums_to_S(sums, self.shift)

        # the same update without saturation, to find any field that saturated
        step = 2 ** -self.forget
        exact_S = [value / 2 ** self.shift for value in raw]
        if not self.valid:
            unclipped = [rne_shift(value, self.shift) for value in raw]
            self.exact = exact_S
        elif flag:
            unclipped = [r + rne_shift(s - r, self.forget) for r, s in zip(self.R, S)]
            self.exact = [r + (s - r) * step for r, s in zip(self.exact, exact_S)]
        elif self.fresh:
            unclipped = [r + s for r, s in zip(self.R, S)]
            self.exact = [r + s for r, s in zip(self.exact, exact_S)]
        else:
            unclipped = [r + rne_shift(s, self.forget) for r, s in zip(self.R, S)]
            self.exact = [r + s * step for r, s in zip(self.exact, exact_S)]
        clipped = any(abs(value) > SUM_LIMIT for value in raw)
        clipped |= any(abs(rne_shift(value, self.shift)) > FIELD_LIMIT for value in raw)
        clipped |= any(abs(value) > FIELD_LIMIT for value in unclipped)
        self.saturated |= clipped

        self.R, self.valid, self.fresh = cov_update(self.R, S, self.valid, self.fresh, flag, self.forget)


def choose_run(estimate, basis, weights, level, offset, count, moves, generator, flag):
    # hill climb over the run's residuals towards the lowest v^H R v after the update
    coefficients = []
    residuals = []
    while len(residuals) < count:
        c = random_coefficients(generator, level, offset)
        r = combine(basis, c)
        if r is not None:
            coefficients.append(c)
            residuals.append(r)
    products = [outer_product(r) for r in residuals]
    sums = [sum(column) for column in zip(*products)]

    def value(candidate_sums):
        R = estimate.candidate(candidate_sums, flag)
        return sum(w * x for w, x in zip(weights, R))

    current = value(sums)
    for _ in range(moves):
        n = generator.randrange(count)
        c = list(coefficients[n])
        pick = generator.random()
        if pick < 0.2:
            c = random_coefficients(generator, level, offset)
        elif pick < 0.6 or offset == 0:
            c[generator.randrange(3)] += generator.choice([1, -1, 1j, -1j])
        else:
            k = 3 + generator.randrange(4)
            moved = c[k] + generator.choice([1, -1, 1j, -1j])
            if max(abs(moved.real), abs(moved.imag)) > offset:
                continue
            c[k] = moved
        r = combine(basis, c)
        if r is None:
            continue
        product = outer_product(r)
        candidate_sums = [s - old + new for s, old, new in zip(sums, products[n], product)]
        candidate = value(candidate_sums)
        if candidate <= current:
            current = candidate
            sums = candidate_sums
            coefficients[n], residuals[n], products[n] = c, r, product
    return residuals


def trajectory(job):
    generator = random.Random(f"{job['seed']} {job['number']}")
    estimate = Estimate(job["forget"], job["scale"])
    loading, floor = job["loading"], job["floor"]
    if job["kind"] == "search":
        direction = job["direction"] or random_direction(generator)
        basis = null_basis(direction)
        weights = weights_of(direction)
    else:
        direction = None

    worst = None
    worst_ratio = 0.0
    for slot in range(job["slots"]):
        for symbol in range(job["symbols"]):
            if job["kind"] == "search":
                residuals = choose_run(estimate, basis, weights, job["level"], job["offset"], job["residuals"],
                                       job["moves"], generator, symbol == 0)
            else:
                residuals = [KNOWN_SATURATED] * job["residuals"]
            estimate.apply(residuals, symbol == 0)
        if slot < job["settle"]:
            continue
        lowest = smallest_eigenvalue(estimate.R)
        if worst is None or lowest < worst[0]:
            worst = (lowest, smallest_eigenvalue(estimate.exact), list(estimate.R), slot)
        if (slot - job["settle"]) % 10 == 0:
            ratio = ratio_of(estimate.R, loading, floor)
            if ratio is not None:
                worst_ratio = max(worst_ratio, ratio)

    lowest, exact, R, slot = worst
    ratio = ratio_of(R, loading, floor)
    return dict(job, direction=direction, lowest=lowest, exact=exact, R=R, slot=slot,
                loaded=smallest_eigenvalue(R, loading), ratio=ratio,
                worst_ratio=None if ratio is None else max(worst_ratio, ratio),
                saturated=estimate.saturated)


def outside(item):
    return item["loaded"] < 1 or item["ratio"] is None or item["worst_ratio"] > GAIN_BOUND


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--symbols", default="1-4", help="DMRS symbols in a slot")
    parser.add_argument("--directions", type=int, default=4, help="random null directions besides the named ones")
    parser.add_argument("--levels", default="60,200", help="largest coefficient of a residual")
    parser.add_argument("--offset", type=int, default=1, help="largest offset of a residual from the null space")
    parser.add_argument("--slots", type=int, default=100)
    parser.add_argument("--settle", type=int, default=60, help="slots before an estimate is judged")
    parser.add_argument("--moves", type=int, default=600, help="moves of each run's climb")
    parser.add_argument("--residuals", type=int, default=24, help="residuals of each run")
    parser.add_argument("--forget", type=int, default=RESET_FORGET)
    parser.add_argument("--scale", type=int, default=RESET_SCALE)
    parser.add_argument("--loading", type=int, default=RESET_LOADING)
    parser.add_argument("--floor", type=int, default=RESET_FLOOR)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    symbol_counts = numbers(args.symbols)
    common = dict(seed=args.seed, slots=args.slots, settle=args.settle, moves=args.moves,
                  residuals=args.residuals, forget=args.forget, scale=args.scale, loading=args.loading,
                  floor=args.floor, offset=args.offset)
    jobs = []
    for symbols in symbol_counts:
        for direction in NAMED_DIRECTIONS + [None] * args.directions:
            for level in numbers(args.levels):
                jobs.append(dict(common, number=len(jobs), kind="search", symbols=symbols, direction=direction,
                                 level=level))
        jobs.append(dict(common, number=len(jobs), kind="known", symbols=symbols, direction=None, level=None,
                         moves=0, slots=args.settle + 1))

    began = time.time()
    with multiprocessing.Pool(args.jobs) as pool:
        results = sorted(pool.imap_unordered(trajectory, jobs), key=lambda item: item["number"])

    print(f"seed {args.seed}, {len(jobs)} estimates, {args.slots} slots judged from slot {args.settle}, "
          f"{args.moves} moves a run, FORGET {args.forget}, SCALE {args.scale}, LOADING {args.loading}, "
          f"FLOOR {args.floor}, {time.time() - began:.0f} s")
    print("symbols  estimates  saturated  derived bound  smallest eigenvalue of R  of A     largest ratio")
    failures = []
    for symbols in symbol_counts:
        counted = [item for item in results if item["symbols"] == symbols]
        clean = [item for item in counted if not item["saturated"]]
        if not clean:
            print(f"{symbols:7d}  {len(counted):9d}  {len(counted):9d}  every estimate saturated")
            continue
        lowest = min(clean, key=lambda item: item["lowest"])
        ratios = [item["worst_ratio"] for item in clean if item["worst_ratio"] is not None]
        ratio = f"{max(ratios):13.4f}" if len(ratios) == len(clean) else "    undefined"
        print(f"{symbols:7d}  {len(counted):9d}  {len(counted) - len(clean):9d}  "
              f"{derived_bound(symbols, args.forget):13.1f}  {lowest['lowest']:24.2f}  {lowest['loaded']:7.2f}  "
              f"{ratio}")
        failures += [item for item in clean if outside(item)]

    print("lowest estimate without saturation, for each symbol count")
    for symbols in symbol_counts:
        clean = [item for item in results if item["symbols"] == symbols and not item["saturated"]]
        if clean:
            item = min(clean, key=lambda value: value["lowest"])
            print(f"  {symbols}: direction {item['direction']}, level {item['level']}, slot {item['slot']}, "
                  f"exact {item['exact']:.3g}, R {item['R']}")

    listed = [item for item in results if item["saturated"] and outside(item)]
    print(f"saturated estimates outside the domain or over the bound: {len(listed)}")
    for item in listed:
        kind = "known case" if item["kind"] == "known" else f"level {item['level']}"
        ratio = "undefined" if item["ratio"] is None else f"{item['worst_ratio']:.4f}"
        print(f"  {item['symbols']} symbols, {kind}: smallest eigenvalue of R {item['lowest']:.0f}, "
              f"of A {item['loaded']:.0f}, ratio {ratio}")

    for item in failures:
        print(f"OUTSIDE THE DOMAIN: {item['symbols']} symbols, direction {item['direction']}, level {item['level']}, "
              f"smallest eigenvalue of A {item['loaded']:.2f}, ratio {item['ratio']}, R {item['R']}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
