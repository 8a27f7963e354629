#!/usr/bin/env python3
import argparse
import re
import sys

from layout_files import read_def, read_lef_masters

results = []
unjudged = []


def report(name, ok, detail):
    results.append(bool(ok))
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def not_judged(name, detail, required):
    if required:
        report(name, False, detail + "; a judgement was asked for")
    else:
        unjudged.append(name)
        print(f"OPEN {name}: {detail}")


# cells, taps and macros over the core, without fill and decap cells
def area(layout, masters):
    used = 0.0
    for component in layout.components.values():
        master = masters.get(component.master)
        if master is None:
            raise ValueError(f"{layout.path}: {component.master} is in no LEF")
        if master.kind != "CORE SPACER":
            used += master.width * master.height
    lx, ly, ux, uy = layout.core
    return 100.0 * used / ((ux - lx) * (uy - ly))


def vt_mix(layout, masters):
    counts = {"L": 0, "SL": 0, "R": 0}
    for component in layout.components.values():
        kind = masters[component.master].kind
        if kind == "BLOCK" or kind in ("CORE SPACER", "CORE WELLTAP") or kind.startswith(("PAD", "ENDCAP")):
            continue
        flavor = re.search(r"_ASAP7_75t_(L|SL|R)$", component.master)
        if flavor is None:
            raise ValueError(f"{layout.path}: no threshold voltage in the cell name {component.master}")
        counts[flavor.group(1)] += 1
    return counts


def read_clock(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(clock_\w+): (.*)$", line.strip())
            if match:
                figures[match.group(1)] = match.group(2)
    if "clock_tree" not in figures:
        raise ValueError(f"{path}: no clock_tree line")
    return figures


def judge_clock(figures, args):
    built = figures["clock_tree"].startswith("built")
    if not built:
        detail = f"cannot judge without a clock tree, {figures['clock_tree'].removeprefix('none, ')}"
        not_judged("clock skew", detail, args.judge_clock)
        not_judged("clock insertion delay", detail, args.judge_clock)
        return

    for key in ("clock_parasitics", "clock_sinks", "clock_unreached", "clock_flop_latest_ps", "clock_flop_earliest_ps"):
        if key not in figures:
            raise ValueError(f"{args.clock}: no {key} line")
    flops, macros = (int(value) for value in figures["clock_sinks"].split())
    unreached = int(figures["clock_unreached"].split()[0])

    def arrival(key):
        value, pin = figures[key].split(maxsplit=1)
        return float(value), pin

    latest, latest_pin = arrival("clock_flop_latest_ps")
    earliest, earliest_pin = arrival("clock_flop_earliest_ps")
    skew = latest - earliest
    missing = f"; {unreached} clock pins unreached" if unreached else ""
    report("clock skew", skew <= args.skew_max and unreached == 0,
           f"{skew:.1f} ps over {flops} flop clock pins (at most {args.skew_max} ps), {earliest:.1f} ps at "
           f"{earliest_pin} to {latest:.1f} ps at {latest_pin}, parasitics {figures['clock_parasitics']}{missing}")

    detail = ""
    if macros:
        if "clock_macro_latest_ps" not in figures or "clock_macro_earliest_ps" not in figures:
            raise ValueError(f"{args.clock}: no SRAM clock arrivals")
        macro_latest, macro_pin = arrival("clock_macro_latest_ps")
        macro_earliest, _ = arrival("clock_macro_earliest_ps")
        detail = f"; {macros} SRAM clock pins from {macro_earliest:.1f} to {macro_latest:.1f} ps"
        if macro_latest > latest:
            latest, latest_pin = macro_latest, macro_pin
    report("clock insertion delay", latest <= args.insertion_max and unreached == 0,
           f"{latest:.1f} ps (at most {args.insertion_max} ps) at {latest_pin}{detail}{missing}")


def main():
    parser = argparse.ArgumentParser(description="Utilization, threshold-voltage mix and clock tree of a layout.")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan with its scan registers")
    parser.add_argument("--layout", required=True, help="placed or final DEF")
    parser.add_argument("--clock", required=True, help="clock figures of the same layout")
    parser.add_argument("--judge-clock", action="store_true", help="fail where the clock tree cannot be judged")
    parser.add_argument("--utilization", type=float, required=True, help="starting utilization, percent")
    parser.add_argument("--utilization-tolerance", type=float, required=True, help="points either way")
    parser.add_argument("--utilization-growth", type=float, required=True, help="points from floorplan to layout")
    parser.add_argument("--slvt-max", type=float, required=True, help="largest SLVT share of cells, percent")
    parser.add_argument("--skew-max", type=float, required=True, help="ps")
    parser.add_argument("--insertion-max", type=float, required=True, help="ps")
    args = parser.parse_args()

    try:
        masters, sites = read_lef_masters(args.lef)
        floorplan = read_def(args.floorplan, sites)
        layout = read_def(args.layout, sites)
        start = area(floorplan, masters)
        placed = area(layout, masters)
        counts = vt_mix(layout, masters)
        figures = read_clock(args.clock)
    except Exception as error:
        print(f"FAIL inputs: {error}")
        print("layout_report: FAIL, inputs unreadable")
        return 1

    report("floorplan utilization", abs(start - args.utilization) <= args.utilization_tolerance,
           f"{start:.2f}% of the core (target {args.utilization}% +-{args.utilization_tolerance}) in {args.floorplan}")
    same_core = floorplan.core == layout.core and floorplan.die == layout.die
    report("layout utilization", same_core and start <= placed <= start + args.utilization_growth,
           f"{placed:.2f}% of the core (from {start:.2f}% to {start + args.utilization_growth:.2f}%)"
           + ("" if same_core else "; the die or core differs from the floorplan's"))

    cells = sum(counts.values())
    share = 100.0 * counts["SL"] / cells if cells else 100.0
    report("threshold voltage mix", cells > 0 and share <= args.slvt_max,
           f"SLVT {counts['SL']} of {cells} cells, {share:.1f}% (at most {args.slvt_max}%), "
           f"LVT {counts['L']}, RVT {counts['R']}")

    try:
        judge_clock(figures, args)
    except Exception as error:
        report("clock figures", False, str(error))

    failed = results.count(False)
    verdict = "PASS" if failed == 0 else "FAIL"
    line = f"layout_report: {verdict}, {len(results)} items judged, {failed} failed, on {args.layout}"
    if unjudged:
        line += f"; not judged: {', '.join(unjudged)}"
    print(line)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
