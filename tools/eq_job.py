#!/usr/bin/env python3
"""Lays out an eqcheck job in a working folder: copies of the designs without the named output ports, and job.yaml.

Run alone, it sets up a job of one netlist against another. tools/prove_rtl.py uses it for the jobs against the RTL.
"""
import argparse
import pathlib
import re
import sys


def strip_ports(text, top, ports):
    header = re.compile(r"(module\s+" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    found = header.search(text)
    if not found:
        sys.exit(f"eq_job: module {top} not found in the netlist")
    names = [name.strip() for name in found.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"eq_job: {top} has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:found.start(2)] + kept + text[found.end(2):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", text, count=1)
        if count != 1:
            sys.exit(f"eq_job: no output declaration of {port}")
    return text


def golden_x(findings):
    """free, or dont_care where the reference's findings name an x or a case that leaves values open."""
    loose = [line.strip() for line in open(findings)
             if line.split(" ", 1)[0] in {"x", "undriven", "full_case", "parallel_case"}]
    if not loose:
        return "free"
    print(f"eq_job: golden_x dont_care for {len(loose)} findings, such as: " + "; ".join(loose[:4]))
    return "dont_care"


def write_job(work, top, golden, candidate, libs, *, coarse, x="free", holds=(), wall=900, threads=4, hints=""):
    """golden and candidate are lists of files below work, as eqcheck reads them."""
    constants = ", ".join(f"{name}: {value}" for name, value in (hold.split("=") for hold in holds))
    lines = [
        "input_paths:",
        f"  - {golden!r}",
        f"  - {candidate!r}",
        f"verilog_design1_top: {top}",
        f"verilog_design2_top: {top}",
        "liberty_files: [" + ", ".join(f"'{pathlib.Path(lib).resolve()}'" for lib in libs) + "]",
        "mode: replace",
        f"golden_x: {x}",
        f"coarse_cells: {'true' if coarse else 'false'}",
        "clock: ['clk']",
        "constants: {" + constants + "}",
        f"budget_wall_s: {wall}",
        f"threads: {threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if hints:
        lines.append(f"hints: ['{hints}']")
    (pathlib.Path(work) / "job.yaml").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--golden-netlist", required=True)
    parser.add_argument("--work", required=True, help="eqcheck's working folder; inputs go to its in/")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE, an input held constant")
    parser.add_argument("--wall", type=int, default=900)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    inputs = work / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    for source, name in ((args.golden_netlist, "golden.v"), (args.netlist, "net.v")):
        text = pathlib.Path(source).read_text()
        (inputs / name).write_text(strip_ports(text, args.top, args.remove_port))
    write_job(work, args.top, ["in/golden.v"], ["in/net.v"], args.libs, coarse=False,
              holds=args.hold, wall=args.wall, threads=args.threads)


if __name__ == "__main__":
    main()
