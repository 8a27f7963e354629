#!/usr/bin/env python3
import argparse
import collections
import math
import sys

from layout_files import read_def, read_lef_masters

results = []


def report(name, ok, detail):
    results.append(bool(ok))
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def read_slots(path):
    slots = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 7:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            name, x, y, orient, lane = fields[0], float(fields[1]), float(fields[2]), fields[3], int(fields[4])
            if name in slots:
                raise ValueError(f"{path}:{number}: {name} has a second slot")
            slots[name] = (x, y, orient, lane)
    if not slots:
        raise ValueError(f"{path}: no slots")
    return slots


def main():
    parser = argparse.ArgumentParser(description="Distance of every sliced register from its slot.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or final DEF")
    parser.add_argument("--slots", required=True, help="slot of each sliced register")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, default=2.0, help="largest distance from the slot, um")
    args = parser.parse_args()

    try:
        slots = read_slots(args.slots)
        _, sites = read_lef_masters(args.lef)
        layout = read_def(args.def_path, sites)
    except Exception as error:
        print(f"FAIL inputs: {error}")
        print("slice_check: FAIL, inputs unreadable")
        return 1

    by_lane = collections.defaultdict(list)
    for name, slot in slots.items():
        by_lane[slot[3]].append(name)

    for lane in sorted(by_lane):
        missing = []
        loose = []
        far = []
        largest = 0.0
        for name in by_lane[lane]:
            x, y, _, _ = slots[name]
            component = layout.components.get(name)
            if component is None:
                missing.append(name)
                continue
            if component.status not in ("PLACED", "FIXED", "COVER"):
                loose.append(name)
                continue
            distance = math.hypot(component.x - x, component.y - y)
            largest = max(largest, distance)
            if distance > args.tolerance:
                far.append((distance, name))
        far.sort(reverse=True)
        detail = (f"{len(by_lane[lane])} sliced registers, farthest {largest:.3f} um from its slot "
                  f"(at most {args.tolerance} um)")
        if far:
            detail += f"; {len(far)} farther, such as " + ", ".join(f"{n} {d:.2f} um" for d, n in far[:3])
        if missing:
            detail += f"; {len(missing)} not in the DEF, such as {', '.join(missing[:3])}"
        if loose:
            detail += f"; {len(loose)} unplaced, such as {', '.join(loose[:3])}"
        report(f"lane {lane} slices", not far and not missing and not loose, detail)

    failed = results.count(False)
    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"slice_check: {verdict}, {len(results)} items, {failed} failed, on {args.def_path}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
