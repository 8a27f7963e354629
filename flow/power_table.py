#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import re
import sys
import tomllib

TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REPORT_KEYS = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw",
               "clock_power_mw", "sequential_power_mw", "placed_cells"]
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SIGNOFF_SRAM_MW = 1.2
TOLERANCE_MW = 0.01

# the layout steps name the top-level cells that they add: hold repair hold<n>, port buffers
# input<n> and output<n>, the clock tree clkbuf_* and clkload<n>, timing repair rebuffer<n>,
# split<n> and load_slew<n> for buffers and remap<n> for the logic that it rebuilds, the SRAM pin
# delay sram_input_delay<n> and the spare grid spare_<column>_<row>_<kind><n>. synthesized cells
# are _<n>_ or a register name with $_. any other top-level name stops the script, so that a new
# kind of cell is never counted as logic unseen.
TOP_RULES = [
    (r"hold\d+", "hold"),
    (r"((input|output)\d+|port_buffer_.*)", "port"),
    (r"(clkbuf_.*|clkload\d+)", "clock"),
    (r"(rebuffer|split|load_slew)\d+", "repair_buffer"),
    (r"remap\d+", "repair_logic"),
    (r"sram_input_delay\d+", "sram_delay"),
    (r"spare_.*", "spare"),
    (r"scan_.*", "scan"),
    (r"(_\d+_|.*\$_.*)", "logic"),
]

LABELS = {
    "logic": "logic",
    "scan": "scan enable tree",
    "hold_scan": "hold repair, scan paths",
    "hold_other": "hold repair, other",
    "sram_delay": "SRAM input delay",
    "clock": "clock tree",
    "port": "port buffers",
    "repair_buffer": "timing repair buffers",
    "repair_logic": "timing repair logic",
    "spare": "spares",
    "sram": "SRAM macros",
}


class InputError(Exception):
    pass


def is_physical(cell):
    return cell.startswith(("FILLER", "TAPCELL", "DECAP"))


def is_buffer(cell):
    return re.match(r"(BUF|INV|CKINV|HB)", cell) is not None


def is_register(cell):
    return re.match(r"(A?S?DFF|ASYNC_DFF|SDF|DHL|DLL)", cell) is not None


def unit_of(name):
    unit = []
    for part in name.split(".")[:-1]:
        unit.append(part)
        if not part.startswith(("gen", "g_")):
            break
    return ".".join(unit)


def read_def(path):
    cells = {}
    nets = {}
    clock_nets = set()
    declared = {}
    section = None
    net = None
    in_header = False
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            match = re.match(r"(COMPONENTS|NETS) (\d+) ;$", text)
            if match:
                section = match.group(1)
                declared[section] = int(match.group(2))
                continue
            if text in ("END COMPONENTS", "END NETS"):
                section = None
                continue

            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*;$", text)
                if not match:
                    raise InputError(f"{path}:{number}: unparsed component line")
                cells[match.group(1).replace("\\", "")] = match.group(2)

            elif section == "NETS":
                if text.startswith("- "):
                    fields = text.split(None, 2)
                    net = fields[1].replace("\\", "")
                    nets[net] = []
                    in_header = True
                    text = fields[2] if len(fields) > 2 else ""
                elif not text.startswith(("(", "+", "NEW", ";")) or (in_header and text.startswith("NEW")):
                    raise InputError(f"{path}:{number}: unparsed net line")
                if re.search(r"\+ USE CLOCK\b", text):
                    clock_nets.add(net)
                if not in_header:
                    continue
                pins, plus, _ = text.partition("+")
                pins = pins.rstrip(" ;")
                if connection.sub("", pins).strip():
                    raise InputError(f"{path}:{number}: unparsed net connections")
                nets[net] += [(instance.replace("\\", ""), pin) for instance, pin in connection.findall(pins)]
                if plus or text.endswith(";"):
                    in_header = False

    for section, count in (("COMPONENTS", len(cells)), ("NETS", len(nets))):
        if declared.get(section) != count:
            raise InputError(f"{path}: {section} declares {declared.get(section)}, {count} parsed")
    return cells, nets, clock_nets


def connectivity(cells, nets):
    driver = {}
    loads = collections.defaultdict(list)
    net_of = {}
    port_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                port_net[pin] = net
                continue
            if instance not in cells:
                raise InputError(f"net {net} names an unplaced instance {instance}")
            net_of[(instance, pin)] = net
            if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                if net in driver:
                    raise InputError(f"net {net} has two drivers")
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    return driver, loads, net_of, port_net


def scan_paths(cells, driver, net_of, port_net, chains_path):
    # walk back from every SI pin and scan_out port through buffers and inverters
    on_path = set()
    links = {}
    net_port = {net: port for port, net in port_net.items()}
    ends = [(instance, net_of[(instance, "SI")]) for instance in cells if (instance, "SI") in net_of]
    ends += [(port, net) for port, net in port_net.items() if port.startswith("scan_out")]
    for end, net in ends:
        source = None
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            instance, pin = driver[net]
            cell = cells[instance]
            if is_register(cell) and pin == "QN":
                source = instance
                break
            if not is_buffer(cell) or (instance, "A") not in net_of:
                break
            on_path.add(instance)
            net = net_of[(instance, "A")]
        else:
            source = net_port.get(net)
        links[end] = source

    if chains_path:
        chains = collections.defaultdict(list)
        with open(chains_path) as handle:
            for number, line in enumerate(handle, 1):
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.split()
                if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                    raise InputError(f"{chains_path}:{number}: unparsed chain line")
                chains[int(fields[0])].append((int(fields[1]), fields[2]))
        for chain, registers in chains.items():
            order = [f"scan_in[{chain}]"] + [name for _, name in sorted(registers)] + [f"scan_out[{chain}]"]
            for source, end in zip(order, order[1:]):
                if links.get(end) != source:
                    raise InputError(f"chain {chain}: {end} is fed from {links.get(end)}, not {source}")
    return on_path


def scan_enable_tree(cells, loads, net_of, port_net):
    tree = set()
    front = [port_net["scan_en"]] if "scan_en" in port_net else []
    while front:
        net = front.pop()
        for instance, pin in loads[net]:
            if pin == "A" and is_buffer(cells[instance]) and (instance, "Y") in net_of:
                tree.add(instance)
                front.append(net_of[(instance, "Y")])
    return tree


def purposes(cells, nets, clock_nets, chains_path):
    driver, loads, net_of, port_net = connectivity(cells, nets)
    clock_drivers = {driver[net][0] for net in clock_nets if net in driver}
    scan_cells = scan_paths(cells, driver, net_of, port_net, chains_path)
    enable_tree = scan_enable_tree(cells, loads, net_of, port_net)

    purpose = {}
    for instance, cell in cells.items():
        if cell.startswith("fakeram"):
            kind = "sram"
        elif is_physical(cell):
            kind = "physical"
        elif "." in instance:
            kind = "clock" if cell.startswith("ICG") else "logic"
        else:
            kind = next((kind for pattern, kind in TOP_RULES if re.fullmatch(pattern, instance)), None)
            if kind is None:
                raise InputError(f"no rule for the top-level instance {instance} ({cell})")

        if kind == "hold":
            kind = "hold_scan" if instance in scan_cells else "hold_other"
        elif kind in ("logic", "repair_buffer") and instance in clock_drivers and is_buffer(cell):
            kind = "clock"
        elif kind in ("logic", "repair_buffer") and instance in enable_tree:
            kind = "scan"
        purpose[instance] = kind
    return purpose


def read_power(path, cells):
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != TSV_HEADER:
            raise InputError(f"{path}: header {header} is not {TSV_HEADER}")
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(TSV_HEADER):
                raise InputError(f"{path}:{number}: {len(fields)} fields, not {len(TSV_HEADER)}")
            try:
                internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed power figure")
            if abs(internal + switching + leakage - total) > 1e-6:
                raise InputError(f"{path}:{number}: total is not the sum of its parts")
            instance, cell = fields[0], fields[1]
            if instance in rows:
                raise InputError(f"{path}:{number}: {instance} given twice")
            if cells.get(instance) != cell:
                raise InputError(f"{path}:{number}: {instance} ({cell}) is not placed as such in the layout")
            rows[instance] = (cell, internal, switching, leakage, total)
    missing = set(cells) - set(rows)
    if missing:
        raise InputError(f"{path}: {len(missing)} placed instances have no power, such as {sorted(missing)[0]}")
    return rows


def read_report(path):
    with open(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: {error}")
    figures = report.get("figures", {}) if isinstance(report, dict) else {}
    missing = [key for key in REPORT_KEYS if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise InputError(f"{path}: no figure {', '.join(missing)}")
    return figures


def read_sram_mw(path):
    if path is None:
        return SIGNOFF_SRAM_MW
    with open(path, "rb") as handle:
        try:
            limits = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{path}: {error}")
    value = limits.get("power", {}).get("macro_mw", {}).get("fakeram_256x64")
    if not isinstance(value, (int, float)):
        raise InputError(f"{path}: no power.macro_mw for fakeram_256x64")
    return float(value)


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    text = [title, "-" * len(title), "", rule, line(header), rule]
    text += [line(row) for row in rows]
    text += [rule, ""]
    return "\n".join(text)


def mw(value):
    return f"{value:.3f}"


def power_rows(groups, total):
    rows = []
    for name, sums in groups:
        share = 100.0 * sums[3] / total if total else 0.0
        rows.append([name, mw(sums[0]), mw(sums[1]), mw(sums[2]), mw(sums[3]), f"{share:.1f}"])
    return rows


def main():
    parser = argparse.ArgumentParser(description="power and cell tables of a routed block")
    parser.add_argument("--instances", required=True, help="per-instance power, tab separated")
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--chains", help="scan chains (chain position register), checked against the layout")
    parser.add_argument("--limits", help="sign-off limits, for the power added to every SRAM")
    parser.add_argument("--out", help="write the tables here as well")
    args = parser.parse_args()

    try:
        cells, nets, clock_nets = read_def(args.layout)
        purpose = purposes(cells, nets, clock_nets, args.chains)
        power = read_power(args.instances, cells)
        figures = read_report(args.report)
        sram_mw = read_sram_mw(args.limits)
    except (OSError, InputError) as error:
        print(f"power_table: {error}", file=sys.stderr)
        sys.exit(1)

    errors = []

    # sums by unit and by class
    units = collections.defaultdict(lambda: [0.0] * 4)
    classes = collections.defaultdict(lambda: [0.0] * 4)
    vt = collections.defaultdict(lambda: [0, 0.0])
    whole = [0.0] * 4
    for instance, (cell, *figures_mw) in power.items():
        kind = purpose[instance]
        if kind == "physical":
            if any(figures_mw):
                errors.append(f"{instance} ({cell}) is a physical cell but draws power")
            continue
        unit = unit_of(instance) or f"top level, {LABELS[kind]}"
        if kind == "logic":
            kind = "register" if is_register(cell) else "combinational"
        for sums in (units[unit], classes[kind], whole):
            for index, value in enumerate(figures_mw):
                sums[index] += value
        if kind == "sram":
            vt["SRAM"][0] += 1
            vt["SRAM"][1] += figures_mw[2]
            continue
        suffix = re.search(r"_(L|SL|R)$", cell)
        if not suffix:
            errors.append(f"{instance}: no threshold voltage in the cell name {cell}")
            continue
        flavour = {"L": "LVT", "SL": "SLVT", "R": "RVT"}[suffix.group(1)]
        vt[flavour][0] += 1
        vt[flavour][1] += figures_mw[2]

    for index, key in enumerate(["internal_power_mw", "switching_power_mw", "leakage_power_mw"]):
        if abs(whole[index] - figures[key]) > TOLERANCE_MW:
            errors.append(f"instances give {whole[index]:.3f} mW of {key}, the report {figures[key]:.3f}")
    srams = sum(1 for kind in purpose.values() if kind == "sram")
    added = figures["macro_power_mw"] - classes["sram"][3]
    if abs(added - srams * sram_mw) > TOLERANCE_MW:
        errors.append(f"the report adds {added:.3f} mW to the SRAMs, not {srams} x {sram_mw} mW")
    spare_registers = sum(row[4] for instance, row in power.items()
                          if purpose[instance] == "spare" and is_register(row[0]))
    for value, key in ((classes["clock"][3], "clock_power_mw"),
                       (classes["register"][3] + spare_registers, "sequential_power_mw")):
        if abs(value - figures[key]) > TOLERANCE_MW:
            errors.append(f"the classes give {value:.3f} mW of {key}, the report {figures[key]:.3f}")
    grand = whole[3] + added
    if abs(grand - figures["power_mw"]) > TOLERANCE_MW:
        errors.append(f"the classes give {grand:.3f} mW, the report {figures['power_mw']:.3f} mW")

    placed = collections.Counter(purpose.values())
    standard = sum(count for kind, count in placed.items() if kind not in ("sram", "physical"))
    if figures["placed_cells"] != standard:
        errors.append(f"the layout has {standard} standard cells, the report {figures['placed_cells']}")

    if errors:
        for error in errors:
            print(f"power_table: {error}", file=sys.stderr)
        sys.exit(1)

    # by unit
    ordered = sorted(((name, sums) for name, sums in units.items() if not name.startswith("top level")),
                     key=lambda item: -item[1][3])
    ordered += sorted(((name, sums) for name, sums in units.items() if name.startswith("top level")),
                      key=lambda item: -item[1][3])
    header = ["unit", "internal mW", "switching mW", "leakage mW", "total mW", "share %"]
    rows = power_rows(ordered, grand)
    rows.append([f"SRAM addition at sign-off ({srams} x {sram_mw:g} mW)", "", "", "", mw(added),
                 f"{100.0 * added / grand:.1f}"])
    rows.append(["total", mw(whole[0]), mw(whole[1]), mw(whole[2]), mw(grand), "100.0"])
    text = ["Power and cells of the routed block", "=" * 35, ""]
    text.append(f"Workload power at TT from {args.instances}, checked against {args.report} "
                f"({figures['power_mw']:.3f} mW), with cells placed as in {args.layout}.")
    text.append("")
    text.append(table("Power by unit", header, rows))

    # by class
    names = [
        ("clock", "clock tree (buffers, ICG)"),
        ("register", "registers"),
        ("combinational", "combinational logic"),
        ("scan", "scan enable tree"),
        ("repair_buffer", "timing repair buffers"),
        ("repair_logic", "timing repair logic"),
        ("hold_scan", "hold repair, scan paths"),
        ("hold_other", "hold repair, other"),
        ("sram_delay", "SRAM input delay"),
        ("port", "port buffers"),
        ("spare", "spares"),
        ("sram", "SRAM, Liberty"),
    ]
    rows = power_rows([(label, classes[kind]) for kind, label in names], grand)
    rows.append([f"SRAM, sign-off addition ({srams} x {sram_mw:g} mW)", "", "", "", mw(added),
                 f"{100.0 * added / grand:.1f}"])
    rows.append(["total", mw(whole[0]), mw(whole[1]), mw(whole[2]), mw(grand), "100.0"])
    header[0] = "class"
    text.append(table("Power by class", header, rows))
    text.append("The registers' clock pins are part of their internal power, so the clock tree row holds "
                "only the tree's buffers and the clock gates. The clock tree row equals the report's clock power, "
                "and the registers with the spare registers equal its sequential power.")
    text.append("")

    # by threshold voltage
    rows = []
    for flavour in ("LVT", "SLVT", "RVT", "SRAM"):
        count, leakage = vt[flavour]
        share = f"{100.0 * count / standard:.1f}" if flavour != "SRAM" and standard else ""
        rows.append([flavour, str(count), share, mw(leakage)])
    rows.append(["total", str(standard + vt["SRAM"][0]), "", mw(whole[2])])
    text.append(table("Leakage by threshold voltage",
                      ["threshold voltage", "cells", "share of standard cells %", "leakage mW"], rows))

    # placed cells
    order = ["logic", "scan", "hold_scan", "hold_other", "sram_delay", "clock", "port",
             "repair_buffer", "repair_logic", "spare"]
    rows = [[LABELS[kind], str(placed[kind]), f"{100.0 * placed[kind] / standard:.1f}"] for kind in order]
    rows.append(["standard cells", str(standard), "100.0"])
    rows.append([LABELS["sram"], str(placed["sram"]), ""])
    text.append(table("Placed cells by purpose", ["purpose", "cells", "share %"], rows))
    text.append(f"Taps, fill and end caps ({placed['physical']} cells) are left out. "
                "Scan paths run from scan_in or a register's QN to an SI pin or scan_out, and the clock tree "
                "counts the ICG clock gates.")
    text.append("")

    output = "\n".join(text)
    print(output, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(output)


if __name__ == "__main__":
    main()
