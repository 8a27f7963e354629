#!/usr/bin/env python3
"""Cells, registers, area and SLVT share of a flat netlist, by unit (the leading instance names)."""
import argparse
import collections
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def liberty_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            area = re.search(r"\barea\s*:\s*([\d.eE+-]+)", text[match.end():match.end() + 20000])
            flop = re.search(r"\bff\s*\(", text[match.end():match.end() + 200000].split("\n  cell", 1)[0])
            cells[match.group(1)] = (float(area.group(1)) if area else 0.0, bool(flop))
    return cells


def unit_of(name):
    parts = name.lstrip("\\").split(".")
    unit = []
    for part in parts[:-1]:
        unit.append(part)
        if not part.startswith(("g_", "gen")):
            break
    return ".".join(unit) or "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--max-slvt", type=float, default=None, help="largest SLVT share of cells, percent")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    library = liberty_cells(args.liberty)
    text = open(args.netlist).read()
    module = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\b(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"cell_report: no module {args.top} in {args.netlist}")

    units = collections.defaultdict(lambda: collections.Counter())
    unknown = set()
    for cell, name in INSTANCE.findall(module.group(1)):
        if cell in KEYWORDS:
            continue
        if cell not in library:
            unknown.add(cell)
            continue
        area, flop = library[cell]
        counts = units[unit_of(name)]
        if cell.startswith("fakeram"):
            counts["macros"] += 1
            counts["macro_area"] += area
            continue
        counts["cells"] += 1
        counts["area"] += area
        counts["registers"] += flop
        counts["slvt"] += cell.endswith("_SL")
    if unknown:
        sys.exit(f"cell_report: cells without Liberty: {', '.join(sorted(unknown))}")

    total = collections.Counter()
    print(f"{'unit':32} {'cells':>8} {'registers':>10} {'area_um2':>10} {'slvt_pct':>9} {'macros':>7}")
    for unit in sorted(units):
        counts = units[unit]
        total.update(counts)
        share = 100.0 * counts["slvt"] / counts["cells"] if counts["cells"] else 0.0
        print(f"{unit:32} {counts['cells']:8d} {counts['registers']:10d} {counts['area']:10.1f} {share:9.1f} {counts['macros']:7d}")
    share = 100.0 * total["slvt"] / total["cells"] if total["cells"] else 0.0
    print(f"{'total':32} {total['cells']:8d} {total['registers']:10d} {total['area']:10.1f} {share:9.1f} {total['macros']:7d}")
    print(f"macro area {total['macro_area']:.1f} um2; SLVT {total['slvt']} of {total['cells']} cells, {share:.1f}%")
    if args.max_slvt is not None and share > args.max_slvt:
        print(f"cell_report: SLVT share {share:.1f}% is over {args.max_slvt:g}%")
        sys.exit(1)


if __name__ == "__main__":
    main()
