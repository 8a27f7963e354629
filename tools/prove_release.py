#!/usr/bin/env python3
"""Proves the synthesized netlist equal to the RTL of an earlier release, one unit at a time, with the pins that
the newer RTL changed left out as a list names them (tools/release_proof.txt). A unit that the list marks as
changed must be found to differ, and only at the registers that the list names."""
import argparse
import json
import os
import pathlib
import re
import shlex
import sys

import eq_job
import prove_rtl

TOOLS = pathlib.Path(__file__).resolve().parent
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
CONSTANT = re.compile(r"^\d+'[bh][0-9a-fA-F]+$")


def read_points(path):
    points = []
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split(None, 4)
        if len(words) < 5 or words[1] not in ("new", "tie", "unit", "differs"):
            sys.exit(f"{path}:{number}: expected job, new|tie|unit|differs, instance.pin, value and reason")
        job, action, pin, value, reason = words
        if action != "unit" and pin.count(".") != 1:
            sys.exit(f"{path}:{number}: {pin} is no instance.pin or instance.register")
        if action == "differs" and job == "*":
            sys.exit(f"{path}:{number}: differs names one unit, not every unit")
        if action == "tie" and not (CONSTANT.match(value) or value.count(".") == 1):
            sys.exit(f"{path}:{number}: a tie takes a constant or instance.pin, not {value}")
        points.append({"job": job, "action": action, "pin": pin, "value": value, "reason": reason, "line": number})
    return points


def points_of(points, job):
    """The lines for every job, where no line for this job names the same pin, and the lines for this job."""
    own = [point for point in points if point["job"] == job]
    taken = {point["pin"] for point in own}
    return [point for point in points if point["job"] == "*" and point["pin"] not in taken] + own


def top_span(text, top):
    found = re.search(r"^module\s+" + re.escape(top) + r"\s*\(.*?^endmodule", text, re.S | re.M)
    if not found:
        sys.exit(f"prove_release: module {top} not found")
    return found.start(), found.end()


def instance_span(text, top, instance):
    start, end = top_span(text, top)
    return re.compile(r"^\s*(\S+)\s+" + re.escape(instance) + r"\s*\((.*?)\);", re.S | re.M).search(text, start, end)


def edit_instances(text, top, edits):
    """edits maps instance to pin to None (the connection goes) or a value (a constant or another pin of the
    instance, as connected before any edit). Returns the text and the pins that were not found."""
    missing = []
    for instance, pins in edits.items():
        found = instance_span(text, top, instance)
        if not found:
            missing += [f"{instance}.{pin}" for pin in pins]
            continue
        connections = dict(CONNECTION.findall(found.group(2)))
        missing += [f"{instance}.{pin}" for pin in pins if pin not in connections]
        kept = {}
        for pin, expression in connections.items():
            value = pins.get(pin, expression)
            if pin in pins and value is not None and not CONSTANT.match(value):
                owner, source = value.split(".", 1)
                if owner != instance or source not in connections:
                    missing.append(value)
                    continue
                value = connections[source]
            if value is not None:
                kept[pin] = value
        body = ",\n".join(f"    .{pin}({expression})" for pin, expression in kept.items())
        text = text[:found.start(2)] + "\n" + body + "\n  " + text[found.end(2):]
    return text, missing


def stub_ports(boxes, module):
    found = re.search(r"^module\s+" + re.escape(module) + r"\s*\((.*?)\)\s*;", boxes, re.S | re.M)
    return [name.strip() for name in found.group(1).split(",")] if found else None


def replace_module(text, module, source):
    pattern = re.compile(r"^module\s+" + re.escape(module) + r"\s*\(.*?^endmodule", re.S | re.M)
    found = pattern.search(source)
    return pattern.sub(lambda _: found.group(0), text, count=1) if found else text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--synth-dir", required=True, help="the full run: TOP.v, TOP.units.v, borders.txt, choices.txt")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--sources", required=True, help="the RTL of the netlist, in one word, for the stages")
    parser.add_argument("--golden-rtl", required=True, help="the folder of the earlier release's RTL")
    parser.add_argument("--points", required=True, help="the pins left out, with their reasons")
    parser.add_argument("--synth", default="gatesyn")
    parser.add_argument("--equiv", default="eqcheck")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE, an input held constant")
    parser.add_argument("--wall", type=int, default=900)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    synth_dir = pathlib.Path(args.synth_dir).resolve()
    work = pathlib.Path(args.work).resolve()
    sdc = str(pathlib.Path(args.sdc).resolve())
    sources = [str(pathlib.Path(source).resolve()) for source in args.sources.split()]
    golden_sources = sorted(str(path) for path in pathlib.Path(args.golden_rtl).resolve().glob("*.sv"))
    if not golden_sources:
        sys.exit(f"prove_release: no RTL in {args.golden_rtl}")
    modules = prove_rtl.modules_of((synth_dir / f"{args.top}.units.v").read_text())
    units = sorted({cell for cell in prove_rtl.INSTANCE.findall(modules[args.top]) if cell in modules})
    if not units:
        sys.exit(f"prove_release: {args.top} holds no unit")
    points = read_points(args.points)
    strange = sorted({point["job"] for point in points} - set(units) - {"*"})
    if strange:
        sys.exit(f"prove_release: {args.points} names jobs that are no unit: {', '.join(strange)}")
    libraries = [argument for lib in args.libs for argument in ("--lib", lib)]
    results = []

    for unit in units:
        folder = work / unit
        inputs = folder / "in"
        inputs.mkdir(parents=True)
        print(f"{unit}:")
        own_points = points_of(points, unit)
        left_out = [point for point in own_points if point["action"] == "unit"]
        if left_out:
            print(f"  left out as a whole: {left_out[0]['reason']}")
            results.append((unit, "left out", None, 0.0, own_points))
            continue
        boxes = [other for other in units if other != unit]

        # stages of this unit, as the full run built it from the newer RTL
        environment = dict(os.environ, SYNTH_LIBS=" ".join(args.libs), SYNTH_SOURCES=" ".join(sources),
                           SYNTH_BOXES=" ".join(boxes), SYNTH_LIKE=str(synth_dir))
        status = prove_rtl.run(shlex.split(args.synth) + [str(TOOLS / "synth.tcl"), args.top, str(inputs), sdc,
                                                          str(args.threads)], folder / "stages.log", env=environment)
        if status:
            print(f"  the unit's synthesis stages failed with status {status} (see {folder / 'stages.log'})")
            results.append((unit, "no stages", status, 0.0, []))
            continue

        # reference: the earlier release's RTL with the other units as black boxes
        status = prove_rtl.run(shlex.split(args.synth) + ["ref", "--top", args.top, *libraries,
                                                          *[word for box in boxes for word in ("--blackbox", box)],
                                                          *[word for port in args.remove_port for word in ("--remove-port", port)],
                                                          "--findings", str(inputs / "findings.txt"), "-o", str(inputs / "ref.v"),
                                                          *golden_sources], folder / "ref.log")
        if status:
            print(f"  the reference failed with status {status} (see {folder / 'ref.log'})")
            results.append((unit, "no reference", status, 0.0, []))
            continue

        # A new pin is taken off where its instance is a black box, whose pins are compared, and stays on the
        # unit in place. It must be missing from the reference's box, or its comparison would be lost.
        netlist = "\n".join(modules[name] for name in prove_rtl.below(modules, unit)) + "\n" + modules[args.top] + "\n"
        boxes_text = (inputs / "ref.v.boxes").read_text()
        edits = {}
        problems = []
        applied = []
        for point in own_points:
            instance, pin = point["pin"].split(".")
            found = instance_span(netlist, args.top, instance)
            module = found.group(1) if found else None
            ports = stub_ports(boxes_text, module or "")
            if point["action"] == "differs":
                if module is None:
                    problems.append(f"{instance} is not found in the netlist")
                else:
                    applied.append(point)
                    print(f"  expected to differ at {point['pin']}")
                continue
            if module is None or pin not in dict(CONNECTION.findall(found.group(2))):
                problems.append(f"{point['pin']} is not found in the netlist")
                continue
            if point["action"] == "tie":
                edits.setdefault(instance, {})[pin] = point["value"]
            elif ports is not None and pin in ports:
                problems.append(f"{point['pin']} is listed as new, but the reference's {module} has it")
                continue
            elif ports is not None:
                edits.setdefault(instance, {})[pin] = None
            else:
                continue
            applied.append(point)
            point_shown = f"{point['pin']} = {point['value']}" if point["action"] == "tie" else point["pin"]
            print(f"  left out: {point_shown} ({point['action']})")
        netlist, missing = edit_instances(netlist, args.top, edits)
        problems += [f"{name} is not found in the netlist" for name in missing]
        if problems:
            for problem in problems:
                print(f"  {problem}")
            results.append((unit, "points not found", 1, 0.0, applied))
            continue

        # The stages take the same edits and the reference's black boxes, so that their boxes pair with the
        # job's. Pins of the unit in place are no longer instance pins there, and are left as they are.
        for stage in sorted((inputs / "stages").glob("*.v")):
            text, _ = edit_instances(stage.read_text(), args.top, edits)
            for module in prove_rtl.MODULE.findall(boxes_text):
                text = replace_module(text, module, boxes_text)
            stage.write_text(text)

        (inputs / "net.v").write_text(eq_job.strip_ports(netlist, args.top, args.remove_port))
        eq_job.write_job(folder, args.top, ["in/ref.v", "in/ref.v.boxes"], ["in/net.v", "in/ref.v.boxes"],
                         args.libs, coarse=True, x=eq_job.golden_x(inputs / "findings.txt"), holds=args.hold,
                         wall=args.wall, threads=args.threads, hints="in/stages")
        status, seconds = prove_rtl.prove(folder, args.equiv)
        verdict = verdict_of(folder, status)
        expected = [point["pin"] for point in applied if point["action"] == "differs"]
        if expected:
            verdict = difference_of(folder, status, verdict, expected)
            print(f"  {verdict}")
        results.append((unit, verdict, status, seconds, applied))

    # the flat netlist that layout reads, against the netlist by units
    folder = work / "flat"
    (folder / "in").mkdir(parents=True)
    print("flat:")
    for source, name in ((f"{args.top}.units.v", "golden.v"), (f"{args.top}.v", "net.v")):
        text = (synth_dir / source).read_text()
        (folder / "in" / name).write_text(eq_job.strip_ports(text, args.top, args.remove_port))
    eq_job.write_job(folder, args.top, ["in/golden.v"], ["in/net.v"], args.libs, coarse=False, holds=args.hold,
                     wall=args.wall, threads=args.threads)
    status, seconds = prove_rtl.prove(folder, args.equiv)
    results.append(("flat", verdict_of(folder, status), status, seconds, []))

    summary = report(results, points, args.points)
    (work / "summary.txt").write_text(summary)
    failed = [job for job, verdict, status, _, _ in results if verdict not in PASSED or (verdict == "EQUIVALENT" and status)]
    if failed:
        sys.exit(f"prove_release: no proof for {', '.join(failed)}")


PASSED = ("EQUIVALENT", "left out", "differs as listed")


def difference_of(folder, status, verdict, expected):
    """A changed unit passes only when the checker shows a difference (exit 1) and every point that its
    diagnosis names lies on a register listed for the unit. The diagnosis names at most a few points."""
    if status != 1 or not verdict.startswith("NOT-EQUIVALENT"):
        print(f"  no difference shown: {verdict}")
        return "no difference"
    report = json.loads((pathlib.Path(folder) / "report.json").read_text())
    print(f"  first difference: {report.get('why', 'not given')}")
    diagnosis = report.get("diagnosis") or {}
    named = [point["candidate"] for point in diagnosis.get("failing", [])]
    if not named:
        return "differs, no point"
    registers = sorted({re.sub(r"\[\d+\](?=[^\[]*$)|\$_\w+|:\w+$", "", name) for name in named})
    found = diagnosis.get("failing_found", len(named))
    print(f"  {len(named)} of {found} differing points named, on {', '.join(registers)}")
    outside = [name for name in named if not any(name.startswith(prefix + suffix)
                                                 for prefix in expected for suffix in ("[", "$"))]
    if outside:
        print(f"  not listed: {', '.join(outside[:4])}")
        return "differs elsewhere"
    return "differs as listed"


def verdict_of(folder, status):
    """EQUIVALENT only with exit 0 and a verdict line that says so."""
    lines = [line for line in open(folder / "run.log") if "Verdict:" in line]
    if not lines:
        return f"no verdict (exit {status})"
    word = lines[-1].split("Verdict:", 1)[1].split()[0]
    return word if status == 0 or word != "EQUIVALENT" else f"exit {status}"


def report(results, points, source):
    lines = [f"{'job':16} {'verdict':18} {'exit':>4} {'seconds':>8}  left out"]
    for job, verdict, status, seconds, applied in results:
        pins = ", ".join(point["pin"] + (f"={point['value']}" if point["action"] == "tie" else "")
                         for point in applied if point["action"] in ("new", "tie"))
        if not pins:
            pins = "all" if any(point["action"] == "unit" for point in applied) else "-"
        shown = "-" if status is None else str(status)
        lines.append(f"{job:16} {verdict:18} {shown:>4} {seconds:8.0f}  {pins}")
    lines.append("")
    lines.append(f"left out of the comparison or expected to differ ({source}):")
    for point in points:
        job = "every unit" if point["job"] == "*" else point["job"]
        value = f" = {point['value']}" if point["action"] == "tie" else ""
        lines.append(f"  {job}, {point['action']} {point['pin']}{value}: {point['reason']}")
    if not points:
        lines.append("  nothing")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    main()
