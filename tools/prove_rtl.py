#!/usr/bin/env python3
"""Proves the synthesized netlist equal to the RTL, one unit at a time, and the flat netlist equal to the one by units."""
import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

import eq_job

TOOLS = pathlib.Path(__file__).resolve().parent
MODULE = re.compile(r"^module\s+(\S+?)\s*\(.*?^endmodule\s*$", re.S | re.M)
INSTANCE = re.compile(r"^\s+(\S+)\s+\S+\s*\(", re.M)


def modules_of(text):
    return {found.group(1): found.group(0) for found in MODULE.finditer(text)}


def below(modules, name):
    """The module and every module under it, the lowest first."""
    order = []

    def visit(current):
        if current in order:
            return
        for cell in INSTANCE.findall(modules[current]):
            if cell in modules:
                visit(cell)
        order.append(current)

    visit(name)
    return order


def run(command, log, cwd=None, env=None):
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=cwd, env=env, stdout=handle, stderr=subprocess.STDOUT).returncode


def prove(work, equiv):
    """Runs eqcheck in the folder's real path, which it needs, and prints its verdict."""
    start = time.monotonic()
    status = run(shlex.split(equiv) + ["--config", "job.yaml"], pathlib.Path(work) / "run.log", cwd=os.path.realpath(work))
    seconds = time.monotonic() - start
    for line in open(pathlib.Path(work) / "run.log"):
        if "Verdict" in line or "diagnosis" in line:
            print("  " + line.split("[eqcheck] ", 1)[-1].rstrip())
    return status, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--synth-dir", required=True, help="the full run: TOP.v, TOP.units.v, borders.txt, choices.txt")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--sources", required=True, help="the RTL files, in one word")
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
    modules = modules_of((synth_dir / f"{args.top}.units.v").read_text())
    units = sorted({cell for cell in INSTANCE.findall(modules[args.top]) if cell in modules})
    if not units:
        sys.exit(f"prove_rtl: {args.top} holds no unit in {synth_dir / f'{args.top}.units.v'}")
    libraries = [argument for lib in args.libs for argument in ("--lib", lib)]
    results = []

    # Each job holds the top with one unit in place and the others as black boxes, so that it also
    # proves the top's own logic and every connection to the other units.
    for unit in units:
        folder = work / unit
        inputs = folder / "in"
        inputs.mkdir(parents=True)
        print(f"{unit}:")
        boxes = [other for other in units if other != unit]

        # stages of this unit, as the full run built it
        environment = dict(os.environ, SYNTH_LIBS=" ".join(args.libs), SYNTH_SOURCES=" ".join(sources),
                           SYNTH_BOXES=" ".join(boxes), SYNTH_LIKE=str(synth_dir))
        status = run(shlex.split(args.synth) + [str(TOOLS / "synth.tcl"), args.top, str(inputs), sdc,
                                                str(args.threads)], folder / "stages.log", env=environment)
        if status:
            print(f"  the unit's synthesis stages failed with status {status} (see {folder / 'stages.log'})")
            results.append((unit, status, 0.0))
            continue

        # reference: the RTL with the other units as black boxes
        status = run(shlex.split(args.synth) + ["ref", "--top", args.top, *libraries,
                                                *[word for box in boxes for word in ("--blackbox", box)],
                                                *[word for port in args.remove_port for word in ("--remove-port", port)],
                                                "--findings", str(inputs / "findings.txt"), "-o", str(inputs / "ref.v"),
                                                *sources], folder / "ref.log")
        if status:
            print(f"  the reference failed with status {status} (see {folder / 'ref.log'})")
            results.append((unit, status, 0.0))
            continue

        netlist = "\n".join(modules[name] for name in below(modules, unit)) + "\n" + modules[args.top] + "\n"
        (inputs / "net.v").write_text(eq_job.strip_ports(netlist, args.top, args.remove_port))
        eq_job.write_job(folder, args.top, ["in/ref.v", "in/ref.v.boxes"], ["in/net.v", "in/ref.v.boxes"],
                         args.libs, coarse=True, x=eq_job.golden_x(inputs / "findings.txt"), holds=args.hold,
                         wall=args.wall, threads=args.threads, hints="in/stages")
        status, seconds = prove(folder, args.equiv)
        results.append((unit, status, seconds))

    # the flat netlist that layout reads, against the netlist by units
    folder = work / "flat"
    (folder / "in").mkdir(parents=True)
    print("flat:")
    for source, name in ((f"{args.top}.units.v", "golden.v"), (f"{args.top}.v", "net.v")):
        text = (synth_dir / source).read_text()
        (folder / "in" / name).write_text(eq_job.strip_ports(text, args.top, args.remove_port))
    eq_job.write_job(folder, args.top, ["in/golden.v"], ["in/net.v"], args.libs, coarse=False, holds=args.hold,
                     wall=args.wall, threads=args.threads)
    results.append(("flat",) + prove(folder, args.equiv))

    print(f"{'job':16} {'exit':>4} {'seconds':>8}")
    for job, status, seconds in results:
        print(f"{job:16} {status:4d} {seconds:8.0f}")
    failed = [job for job, status, _ in results if status]
    if failed:
        sys.exit(f"prove_rtl: no proof for {', '.join(failed)}")
    print(f"prove_rtl: {len(units)} units and the flat netlist are equivalent to the RTL")


if __name__ == "__main__":
    main()
