#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import random
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
FLAVORS = ("L", "SL")


# length of each chain; the header must state that every register inverts
def read_chains(path):
    chains = collections.defaultdict(dict)
    header = ""
    seen = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                header += line
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            chain, position, register = int(fields[0]), int(fields[1]), fields[2]
            if position in chains[chain]:
                raise ValueError(f"{path}:{number}: chain {chain} has position {position} twice")
            if register in seen:
                raise ValueError(f"{path}:{number}: {register} is also on chain {seen[register]}")
            chains[chain][position] = register
            seen[register] = chain
    if not re.search(r"inverted once per register", " ".join(header.split())):
        raise ValueError(f"{path}: the header does not state the inversion of a register")
    lengths = {}
    for chain, positions in chains.items():
        if sorted(positions) != list(range(len(positions))):
            raise ValueError(f"{path}: chain {chain} has gaps in its positions")
        lengths[chain] = len(positions)
    return lengths


def kit_cells(cells_dir):
    paths = sorted(glob.glob(os.path.join(cells_dir, "asap7sc7p5t_*_RVT_TT_*.v")))
    paths.append(os.path.join(cells_dir, "empty.v"))
    missing = [path for path in paths if not os.path.isfile(path)]
    if len(paths) < 2 or missing:
        raise FileNotFoundError(f"kit cell models missing in {cells_dir}")
    return paths


def prepare(args):
    lengths = read_chains(args.chains)
    if sorted(lengths) != list(range(args.expected_chains)):
        raise ValueError(f"{args.chains}: chains {sorted(lengths)}, expected 0 to {args.expected_chains - 1}")
    os.makedirs(args.work, exist_ok=True)

    # The kit models only the RVT cells. The LVT and SLVT cells have the same functions and pins, so
    # each model is copied under their names.
    text = ""
    for path in kit_cells(args.cells):
        with open(path) as handle:
            source = handle.read()
        for flavor in FLAVORS:
            text += re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", source) + "\n"
    defined = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    with open(os.path.join(args.work, "cells.v"), "w") as handle:
        handle.write(text)

    with open(args.netlist) as handle:
        netlist = handle.read()
    used = {cell for cell, _ in INSTANCE.findall(netlist) if cell not in KEYWORDS}
    netlist_modules = set(re.findall(r"^\s*module\s+(\w+)", netlist, re.M))
    with open(args.sram_model) as handle:
        sram_modules = set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    unknown = sorted(used - defined - netlist_modules - sram_modules)
    if unknown:
        raise ValueError(f"no model for {len(unknown)} cells of the netlist, such as {', '.join(unknown[:5])}")

    cycles = 2 * max(lengths.values()) + 64
    generator = random.Random(args.seed)
    with open(os.path.join(args.work, "patterns.hex"), "w") as handle:
        for _ in range(cycles):
            handle.write(f"{generator.getrandbits(16):04x}\n")

    with open(os.path.join(args.work, "sources.f"), "w") as handle:
        for path in (os.path.join(args.work, "cells.v"), args.sram_model, args.netlist, args.tb):
            handle.write(os.path.abspath(path) + "\n")
    with open(os.path.join(args.work, "run.args"), "w") as handle:
        handle.write(f"+patterns={os.path.abspath(os.path.join(args.work, 'patterns.hex'))} "
                     f"+trace={os.path.abspath(os.path.join(args.work, 'trace.hex'))} +cycles={cycles}\n")
    print(f"scan_shift: {len(lengths)} chains of {min(lengths.values())} to {max(lengths.values())} registers, "
          f"{cycles} shift cycles, sources in {args.work}")
    return 0


def read_words(path, count=None):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not re.fullmatch(r"[0-9a-fA-FxXzZ]{4}", line):
                raise ValueError(f"{path}:{number}: unparsed word: {line}")
            words.append(line.lower())
    if count is not None and len(words) != count:
        raise ValueError(f"{path}: {len(words)} words, expected {count}")
    return words


# one chain's bit of a hex word, None where the simulator gave x or z
def bit(word, chain):
    digit = word[3 - chain // 4]
    if digit in "xz":
        return None
    return (int(digit, 16) >> (chain % 4)) & 1


def judge(args):
    results = []

    def report(name, ok, detail):
        results.append(bool(ok))
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    try:
        lengths = read_chains(args.chains)
        patterns = read_words(args.patterns)
        trace = read_words(args.trace, len(patterns))
    except Exception as error:
        print(f"FAIL inputs: {error}")
        print("scan_shift: FAIL, inputs unreadable")
        return 1

    report("chain count", sorted(lengths) == list(range(args.expected_chains)),
           f"{len(lengths)} chains recorded, {args.expected_chains} expected")

    cycles = len(patterns)
    for chain in range(args.expected_chains):
        length = lengths.get(chain, 0)
        sent = [bit(word, chain) for word in patterns]
        seen = [bit(word, chain) for word in trace]

        def mismatches(delay, inverted):
            return sum(1 for k in range(cycles - delay) if seen[k + delay] is None or seen[k + delay] != sent[k] ^ inverted)

        compared = cycles - length
        if length == 0 or compared < 64:
            report(f"chain {chain}", False, f"{length} registers recorded, too few shift cycles to measure")
            continue
        expected = length & 1
        wrong = mismatches(length, expected)
        unknown = sum(1 for value in seen[length:] if value is None)
        if wrong == 0:
            report(f"chain {chain}", True,
                   f"{length} registers recorded and measured, scan_out gives scan_in "
                   f"{'inverted' if expected else 'true'} after {length} cycles, {compared} bits compared")
            continue

        # find the length and polarity that the chain shows instead
        measured = [(delay, inverted) for delay in range(1, cycles - 64) for inverted in (0, 1)
                    if mismatches(delay, inverted) == 0]
        found = (f"it shows {measured[0][0]} registers, {'inverted' if measured[0][1] else 'true'}"
                 if measured else "no length and polarity fit what it shows")
        report(f"chain {chain}", False,
               f"{length} registers recorded, {wrong} of {compared} bits wrong"
               + (f" ({unknown} unknown)" if unknown else "") + f"; {found}")

    failed = results.count(False)
    print(f"scan_shift: {'PASS' if failed == 0 else 'FAIL'}, {len(results)} items, {failed} failed, "
          f"on {args.netlist}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Shift simulation through every scan chain of a netlist.")
    steps = parser.add_subparsers(dest="step", required=True)

    first = steps.add_parser("prepare", help="write the cell models, patterns and source list")
    first.add_argument("--netlist", required=True)
    first.add_argument("--chains", required=True, help="chain position register, as stitched")
    first.add_argument("--cells", required=True, help="folder of the kit's cell models")
    first.add_argument("--sram-model", required=True)
    first.add_argument("--tb", required=True)
    first.add_argument("--work", required=True)
    first.add_argument("--seed", type=int, default=1)
    first.add_argument("--expected-chains", type=int, default=16)

    second = steps.add_parser("judge", help="compare the simulated scan outputs with the patterns")
    second.add_argument("--netlist", required=True, help="named in the verdict")
    second.add_argument("--chains", required=True)
    second.add_argument("--patterns", required=True)
    second.add_argument("--trace", required=True)
    second.add_argument("--expected-chains", type=int, default=16)

    args = parser.parse_args()
    if args.step == "prepare":
        try:
            return prepare(args)
        except Exception as error:
            print(f"FAIL inputs: {error}")
            print("scan_shift: FAIL, inputs unreadable")
            return 1
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
