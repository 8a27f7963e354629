#!/usr/bin/env python3
"""Lay out an eqcheck job: copies of the netlists without the named output ports, and the job file.

The golden is the RTL reference that gatesyn ref wrote to WORK/in/ref.v, or another netlist.
"""
import argparse
import pathlib
import re
import shutil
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="eqcheck's working folder; inputs go to its in/")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE, an input held constant")
    parser.add_argument("--golden-netlist", default="", help="a netlist as golden, in place of the RTL reference")
    parser.add_argument("--reset", default="", help="NAME=VALUE, the reset input and its level")
    parser.add_argument("--reset-cycles", type=int, default=0)
    parser.add_argument("--hints", default="")
    parser.add_argument("--findings", default="", help="the reference's findings; x and the like let any value pass there")
    parser.add_argument("--wall", type=int, default=900)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    inputs = work / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    netlist = pathlib.Path(args.netlist).read_text()
    (inputs / "net.v").write_text(strip_ports(netlist, args.top, args.remove_port))

    # An x that the RTL writes leaves synthesis free to choose, so it must not be held to one value here.
    golden_x = "free"
    if args.findings:
        loose = [line.strip() for line in open(args.findings)
                 if line.split(" ", 1)[0] in {"x", "undriven", "full_case", "parallel_case"}]
        if loose:
            golden_x = "dont_care"
            print(f"eq_job: golden_x dont_care for {len(loose)} findings, such as: " + "; ".join(loose[:4]))

    if args.golden_netlist:
        golden = pathlib.Path(args.golden_netlist).read_text()
        (inputs / "golden.v").write_text(strip_ports(golden, args.top, args.remove_port))
        paths = ["  - ['in/golden.v']", "  - ['in/net.v']"]
    else:
        paths = ["  - ['in/ref.v', 'in/ref.v.boxes']", "  - ['in/net.v', 'in/ref.v.boxes']"]

    constants = ", ".join(f"{name}: {value}" for name, value in (h.split("=") for h in args.hold))
    lines = [
        "input_paths:",
        *paths,
        f"verilog_design1_top: {args.top}",
        f"verilog_design2_top: {args.top}",
        "liberty_files: [" + ", ".join(f"'{pathlib.Path(lib).resolve()}'" for lib in args.libs) + "]",
        "mode: replace",
        f"golden_x: {golden_x}",
        f"coarse_cells: {'false' if args.golden_netlist else 'true'}",
        "clock: ['clk']",
        "constants: {" + constants + "}",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if args.reset:
        name, value = args.reset.split("=")
        lines += [f"reset: {{{name}: {value}}}", f"reset_cycles: {args.reset_cycles}"]
    if args.hints:
        shutil.copytree(args.hints, inputs / "hints", dirs_exist_ok=True)
        lines.append("hints: ['in/hints']")
    (work / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
