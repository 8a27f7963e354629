#!/usr/bin/env python3
# Local search for the estimate that gives an antenna the largest gain against the exact
# whitening, for each pivot floor setting and loading. Run from the repository root:
# python3 model/gain_search.py --seed 1 --starts 16 --steps 2000 --estimates semidefinite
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

from taveta_model import OFF_DIAGONAL, pair_field  # noqa: E402
from test_gain import (BOUNDED_SETTINGS, CASE_A, CASE_B, GAIN_BOUND, LIMIT, gain_ratios,  # noqa: E402
                       loaded_estimate, near_singular_estimates, reference_defined)

# With every stored diagonal at 2^18 or more, the floors of settings 8 and 9 lie above 8,191 in Q.4
# in every column, which only a floor register wider than 13 bits holds at 2^-F of the diagonal.
TOP_DIAGONAL = 1 << 18


def numbers(text):
    values = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        values.extend(range(int(first), int(last or first) + 1))
    return values


def to_fields(A):
    R = [0] * 16
    for j in range(4):
        R[j] = min(LIMIT, max(0, round(A[j, j].real)))
    for i, j in OFF_DIAGONAL:
        f = pair_field(i, j)
        R[f] = min(LIMIT, max(-LIMIT, round(A[i, j].real)))
        R[f + 1] = min(LIMIT, max(-LIMIT, round(A[i, j].imag)))
    return R


def smallest_eigenvalue(R):
    return numpy.linalg.eigvalsh(loaded_estimate(R, 0)).min()


def admissible(R, loading, semidefinite, top=False):
    if any(value < 0 for value in R[:4]) or any(abs(value) > LIMIT for value in R):
        return False
    if top and min(R[:4]) < TOP_DIAGONAL:
        return False
    if semidefinite:
        # margin for the rounding of eigvalsh, far below one LSB
        eigenvalues = numpy.linalg.eigvalsh(loaded_estimate(R, 0))
        if eigenvalues.min() < -1e-9 * max(1.0, eigenvalues.max()):
            return False
    return reference_defined(R, loading)


def score(R, loading, setting):
    ratios = gain_ratios(R, loading, setting)
    antenna = max(range(4), key=lambda j: ratios[j])
    return ratios[antenna], antenna


def complex_direction(generator, size):
    vector = numpy.array([complex(generator.gauss(0, 1), generator.gauss(0, 1)) for _ in range(size)])
    return vector / numpy.linalg.norm(vector)


def chained_estimate(generator):
    # each Cholesky row keeps a small share of its diagonal as pivot and mostly follows the
    # row before it, so that every later pivot is a small remainder, as in case A
    if generator.random() < 0.3:
        diagonals = [2.0 ** generator.uniform(17, 19) for _ in range(4)]
    else:
        diagonals = [2.0 ** generator.uniform(4, 19) for _ in range(4)]
    lower = numpy.zeros((4, 4), dtype=complex)
    lower[0, 0] = math.sqrt(diagonals[0])
    for j in range(1, 4):
        share = 2.0 ** -generator.uniform(0, 18)
        direction = complex_direction(generator, j)
        weights = numpy.array([2.0 ** -generator.uniform(0, 12) for _ in range(j)])
        if generator.random() < 0.5:
            weights[j - 1] = 1.0
        direction = direction * weights
        direction /= numpy.linalg.norm(direction)
        lower[j, :j] = math.sqrt((1 - share) * diagonals[j]) * direction
        lower[j, j] = math.sqrt(share * diagonals[j])
    return to_fields(lower @ lower.conj().T)


# D R D with a positive diagonal D keeps the estimate semidefinite and every pivot the same share
# of its diagonal. Each diagonal is taken to between 2^18 and the field's limit, mostly close to it.
def raised(generator, R):
    targets = [max(TOP_DIAGONAL, LIMIT - 2.0 ** generator.uniform(0, 18)) for _ in range(4)]
    scales = numpy.sqrt([target / max(R[j], 1) for j, target in enumerate(targets)])
    return to_fields(numpy.diag(scales) @ hermitian(R) @ numpy.diag(scales))


def start_estimate(generator, loading, semidefinite, top=False):
    while True:
        if generator.random() < 0.6:
            R = chained_estimate(generator)
        else:
            R, _ = near_singular_estimates(generator.randrange(1 << 30), 1)[0]
        if top:
            R = raised(generator, R)
        if admissible(R, loading, semidefinite, top):
            return R


def raised_origin(generator, R, loading, semidefinite):
    for _ in range(1000):
        candidate = raised(generator, R)
        if admissible(candidate, loading, semidefinite, True):
            return candidate
    return start_estimate(generator, loading, semidefinite, True)


def hermitian(R):
    return loaded_estimate(R, 0)


def move(generator, R, loading, semidefinite, top):
    candidate = list(R)
    kind = generator.randrange(4)

    # one field by a power of two
    if kind == 0:
        f = generator.randrange(16)
        size = max(1, abs(R[f])).bit_length() if generator.random() < 0.5 else 6
        candidate[f] += generator.choice([-1, 1]) * int(2.0 ** generator.uniform(0, size))

    # one off-diagonal entry scaled and turned
    elif kind == 1:
        f = pair_field(*generator.choice(OFF_DIAGONAL))
        step = 2.0 ** -generator.uniform(3, 20)
        factor = 1 + step * complex_direction(generator, 1)[0]
        value = complex(R[f], R[f + 1]) * factor
        candidate[f], candidate[f + 1] = round(value.real), round(value.imag)

    # one diagonal scaled
    elif kind == 2:
        j = generator.randrange(4)
        candidate[j] = round(R[j] * (1 + generator.choice([-1, 1]) * 2.0 ** -generator.uniform(3, 20)))

    # rank-one step along an eigenvector, mostly a small one, which moves the estimate
    # towards or away from singularity
    else:
        values, vectors = numpy.linalg.eigh(hermitian(R))
        k = min(3, int(generator.expovariate(1.0)))
        scale = max(abs(values[k]), loading, 1.0) * 2.0 ** -generator.uniform(0, 12)
        v = vectors[:, k]
        candidate = to_fields(hermitian(R) + generator.choice([-1, 1]) * scale * numpy.outer(v, v.conj()))

    if candidate == R or not admissible(candidate, loading, semidefinite, top):
        return None
    return candidate


def climb(job):
    seed, setting, loading, start, origin, screen, steps, semidefinite, top = job
    generator = random.Random((seed * 1009 + setting) * 1000003 + loading * 10007 + start)

    if origin is None:
        starts = [start_estimate(generator, loading, semidefinite, top) for _ in range(screen)]
        R = max(starts, key=lambda candidate: score(candidate, loading, setting)[0])
    elif top and not admissible(origin, loading, semidefinite, True):
        R = raised_origin(generator, origin, loading, semidefinite)
    else:
        R = list(origin)
    current, antenna = score(R, loading, setting)
    best = (current, antenna, R)

    for step in range(steps):
        candidate = move(generator, R, loading, semidefinite, top)
        if candidate is None:
            continue
        value, antenna = score(candidate, loading, setting)
        temperature = 0.004 * (1 - step / steps) + 1e-9
        if value >= current or generator.random() < math.exp((value - current) / temperature):
            R, current = candidate, value
            if value > best[0]:
                best = (value, antenna, R)
    return setting, loading, start, best


def origin_name(start, carried):
    if start < 2:
        return "case " + "AB"[start]
    if start < 2 + carried:
        return "carried"
    return "random"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--settings", default="8-12")
    parser.add_argument("--loadings", default="1,2,4,16")
    parser.add_argument("--starts", type=int, default=16, help="climbs for each setting and loading")
    parser.add_argument("--steps", type=int, default=2000, help="moves of each climb")
    parser.add_argument("--screen", type=int, default=50, help="random estimates behind a climb's start")
    parser.add_argument("--carry", type=int, default=3, help="best estimates of a setting that start the next")
    parser.add_argument("--estimates", choices=["semidefinite", "any"], default="semidefinite",
                        help="stored estimates searched, positive semidefinite ones or any")
    parser.add_argument("--diagonals", choices=["any", "top"], default="any",
                        help="any diagonals, or every diagonal from 2^18 up to the field's limit")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    semidefinite = args.estimates == "semidefinite"
    top = args.diagonals == "top"

    settings = sorted(numbers(args.settings), reverse=True)
    loadings = numbers(args.loadings)
    began = time.time()
    found = {}
    carried = {loading: [] for loading in loadings}

    # settings from the weakest floor down, each starting from cases A and B, the best estimates
    # of the setting before it and random starts
    with multiprocessing.Pool(args.jobs) as pool:
        for setting in settings:
            jobs = []
            for loading in loadings:
                origins = [CASE_A, CASE_B] + carried[loading]
                for start in range(args.starts):
                    origin = origins[start] if start < len(origins) else None
                    jobs.append((args.seed, setting, loading, start, origin, args.screen, args.steps,
                                 semidefinite, top))
            results = {loading: [] for loading in loadings}
            for _, loading, start, best in pool.imap_unordered(climb, jobs):
                results[loading].append((best[0], origin_name(start, len(carried[loading])), best[1], best[2]))
                if setting in BOUNDED_SETTINGS and best[0] > GAIN_BOUND:
                    print(f"over the bound: setting {setting} loading {loading} start {start} "
                          f"ratio {best[0]:.4f} antenna {best[1]} R {best[2]}", flush=True)
            for loading in loadings:
                ranked = sorted(results[loading], key=lambda item: -item[0])
                found[setting, loading] = ranked[0]
                carried[loading] = [R for _, _, _, R in ranked[:args.carry]]
            print(f"setting {setting} done after {time.time() - began:.0f} s", flush=True)

    print(f"seed {args.seed}, {args.starts} climbs of {args.steps} moves for each setting and loading, "
          f"{args.estimates} estimates, {args.diagonals} diagonals, bound {GAIN_BOUND}, "
          f"{time.time() - began:.0f} s")
    print("setting  loading  worst ratio  antenna  start")
    for setting in sorted(settings):
        for loading in loadings:
            ratio, origin, antenna, _ = found[setting, loading]
            print(f"{setting:7d}  {loading:7d}  {ratio:11.4f}  {antenna:7d}  {origin}")
    print("worst estimate of each setting")
    for setting in sorted(settings):
        loading = max(loadings, key=lambda value: found[setting, value][0])
        ratio, _, antenna, R = found[setting, loading]
        print(f"{setting:7d}  loading {loading}  ratio {ratio:.4f}  "
              f"smallest eigenvalue {smallest_eigenvalue(R):.4g}  R {R}")
    if any(found[setting, loading][0] > GAIN_BOUND
           for setting in settings if setting in BOUNDED_SETTINGS for loading in loadings):
        sys.exit(1)


if __name__ == "__main__":
    main()
