#!/usr/bin/env python3
import argparse
import re
import sys

from layout_files import open_text, plain, read_def, read_lef_masters

results = []
unjudged = []


pending = set()
listed = []


def growth_key(level):
    """Each level keeps its own open item for the growth of its utilization."""
    return f"utilization-growth-{level}" if level else "utilization-growth"


def report(name, ok, detail, key=None):
    """An item that fails under a key of the open items (signoff/pending) is printed as pending and
    does not fail the report; one that passes under a listed key fails, so that the row is removed."""
    if key in pending:
        listed.append(key)
        if ok:
            results.append(False)
            print(f"FAIL {name}: {detail}; passes, so the open item {key} must leave signoff/pending")
        else:
            print(f"PENDING {name}: {detail} (open item {key} in signoff/pending)")
        return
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


# pin directions of every macro, which the layout files do not keep
def read_lef_directions(paths):
    directions = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            pins = directions.setdefault(macro.group(1), {})
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", macro.group(2), re.M | re.S):
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
                pins[pin.group(1)] = direction.group(1) if direction else ""
    return directions


# instance pins of every net, as (instance, pin) pairs
def read_nets(path):
    with open_text(path) as handle:
        text = handle.read()
    section = re.search(r"^\s*NETS\s+(\d+)\s*;(.*?)^\s*END\s+NETS", text, re.M | re.S)
    if section is None:
        raise ValueError(f"{path}: no NETS section")
    nets = {}
    for statement in section.group(2).split(";"):
        head = statement.split("+", 1)[0].split()
        if not head:
            continue
        if head[0] != "-" or len(head) < 2:
            raise ValueError(f"{path}: unparsed net: {statement.strip()[:120]}")
        nets[plain(head[1])] = [(plain(inst), pin) for inst, pin in
                                re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0])]
    if len(nets) != int(section.group(1)):
        raise ValueError(f"{path}: NETS gives {section.group(1)}, found {len(nets)}")
    return nets


def judge_repair_cells(layout, masters, directions, nets, args):
    hold = sorted(name for name in layout.components if name.startswith("hold"))
    report("hold buffers", len(hold) <= args.hold_max,
           f"{len(hold)} cells named hold* (at most {args.hold_max})")

    if args.sram_delays is None:
        not_judged("SRAM input delay cells", "no count given for a layout before the clock tree", False)
        return

    # Each SRAM input that a logic cell drives gets its own delay cell at the pin, and the SRAM
    # clock and the inputs that a tie cell holds get none.
    delays = {name for name in layout.components if name.startswith("sram_input_delay")}
    driven_by = {}
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            component = layout.components.get(inst)
            if component and directions.get(component.master, {}).get(pin) == "OUTPUT":
                driven_by[net] = inst

    served = {}
    problems = []
    inputs = 0
    for name, component in layout.components.items():
        if masters[component.master].kind != "BLOCK":
            continue
        for pin, direction in directions.get(component.master, {}).items():
            if direction != "INPUT" or pin == "clk" or (name, pin) not in net_of:
                continue
            driver = driven_by.get(net_of[(name, pin)])
            if driver is not None and layout.components[driver].master.startswith("TIE"):
                continue
            inputs += 1
            if driver not in delays:
                problems.append(f"{name}/{pin} driven by {driver or 'no cell'}")
            else:
                served.setdefault(driver, []).append(f"{name}/{pin}")
    shared = [f"{cell} drives {len(pins)} SRAM pins" for cell, pins in served.items() if len(pins) > 1]
    idle = sorted(delays - set(served))
    if idle:
        problems.append(f"{len(idle)} delay cells at no SRAM input, such as {idle[0]}")
    report("SRAM input delay cells",
           len(delays) == args.sram_delays and inputs == args.sram_delays and not problems and not shared,
           f"{len(delays)} cells named sram_input_delay* for {inputs} SRAM inputs driven by logic "
           f"(exactly {args.sram_delays}, one at each)"
           + ("; " + "; ".join((problems + shared)[:4]) if problems or shared else ""))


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
    parser.add_argument("--hold-max", type=int, required=True, help="largest number of hold buffers")
    parser.add_argument("--sram-delays", type=int, help="delay cells, one at each SRAM input, in a layout after the clock tree")
    parser.add_argument("--pending", help="open items (signoff/pending); an item under a listed key is pending")
    parser.add_argument("--level", help="the level judged, which names its own open items")
    parser.add_argument("--skew-max", type=float, required=True, help="ps")
    parser.add_argument("--insertion-max", type=float, required=True, help="ps")
    args = parser.parse_args()

    if args.pending:
        for line in open(args.pending):
            key = line.split()[0] if line.strip() and not line.startswith("#") else None
            if key and ":" not in key:
                pending.add(key)
    try:
        masters, sites = read_lef_masters(args.lef)
        floorplan = read_def(args.floorplan, sites)
        layout = read_def(args.layout, sites)
        start = area(floorplan, masters)
        placed = area(layout, masters)
        counts = vt_mix(layout, masters)
        directions = read_lef_directions(args.lef)
        nets = read_nets(args.layout)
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
           + ("" if same_core else "; the die or core differs from the floorplan's"),
           key=growth_key(args.level) if same_core else None)

    cells = sum(counts.values())
    share = 100.0 * counts["SL"] / cells if cells else 100.0
    report("threshold voltage mix", cells > 0 and share <= args.slvt_max,
           f"SLVT {counts['SL']} of {cells} cells, {share:.1f}% (at most {args.slvt_max}%), "
           f"LVT {counts['L']}, RVT {counts['R']}")

    try:
        judge_repair_cells(layout, masters, directions, nets, args)
    except Exception as error:
        report("repair cells", False, str(error))

    try:
        judge_clock(figures, args)
    except Exception as error:
        report("clock figures", False, str(error))

    failed = results.count(False)
    verdict = "PASS" if failed == 0 else "FAIL"
    line = f"layout_report: {verdict}, {len(results)} items judged, {failed} failed, on {args.layout}"
    if listed:
        line += f"; pending: {', '.join(sorted(set(listed)))}"
    if unjudged:
        line += f"; not judged: {', '.join(unjudged)}"
    print(line)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
