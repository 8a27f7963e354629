#!/usr/bin/env python3
"""Writes the gate-level patch that turns a routed start layout into the function of a new synthesis.

Both netlists are simulated on the same random values of every register output, SRAM output and
input port. A register whose D net computes another function in the new netlist is changed. Its
fan-in cone in the new netlist is copied back towards the registers until a net computes a function
that the start netlist already has, which the patch then takes from the start layout. Registers of
the new netlist that the start lacks come in as scan registers. The equivalence proof of the patched
layout against the new synthesis decides; the simulation only finds the cut.
"""
import argparse
import collections
import fnmatch
import gzip
import random
import re
import sys

VECTORS = 4096
MASK = (1 << VECTORS) - 1


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def liberty_cells(paths):
    """Pin directions, output functions and the kind of every cell of the libraries."""
    cells = {}
    for path in paths:
        text = open_text(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = text.find("{", index)
                close = text.find("}", index)
                if brace != -1 and brace < close:
                    depth += 1
                    index = brace + 1
                else:
                    depth -= 1
                    index = close + 1
            body = text[start:index]
            kind = "logic"
            if re.search(r"\bff\s*\(", body):
                kind = "register"
            elif "clock_gating_integrated_cell" in body:
                kind = "clock_gate"
            elif re.search(r"\bis_macro_cell\s*:\s*true", body) or re.search(r"\bbus\s*\(", body):
                kind = "macro"
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", chunk.split("pin (")[0].split("pin(")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[bus.end():bus.end() + 2000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                pins[bus.group(1)] = (direction.group(1) if direction else "input", None)
            cells.setdefault(name, (kind, pins))
    return cells


def compile_function(function, inputs):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "MASK", expression) if function.strip() in ("1",) else expression
    if function.strip() == "0":
        expression = "0"
    for pin in sorted(inputs, key=len, reverse=True):
        expression = re.sub(rf"\b{pin}\b", f"v['{pin}']", expression)
    return eval(f"lambda v: ({expression}) & MASK", {"MASK": MASK})


def net_name(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


def split_connection(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in re.findall(r"\\\S+\s|[^\s,{}]+", text[1:-1]) if part.strip()]
    return [net_name(text)] if text else []


def read_netlist(path, library):
    """Instances of the top module: name -> (master, {pin or pin[bit]: net})."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    body = module.group(3)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    statement = re.compile(r"(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
    for master, name, pins in statement.findall(body):
        if master in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        if master not in library:
            sys.exit(f"eco_patch: {path}: cell {master} is in no library")
        connections = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins):
            nets = split_connection(value)
            if len(nets) == 1 and not value.strip().startswith("{"):
                connections[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    connections[f"{pin}[{len(nets) - 1 - index}]"] = net
        instances[net_name(name)] = (master, connections)
    return ports, instances


class Netlist:
    def __init__(self, path, library, seed_of):
        self.ports, self.instances = read_netlist(path, library)
        self.library = library
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, connections) in self.instances.items():
            kind, pins = library[master]
            for pin, net in connections.items():
                base = pin.split("[")[0]
                direction = pins.get(base, ("input", None))[0]
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.value = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.value[port] = seed_of(f"port {port}")
        # registers by their RTL name, since the suffix of the instance follows the reset value
        self.registers = {register_source(name): name for name, (master, _) in self.instances.items()
                          if library[master][0] == "register"}
        for name, (master, connections) in self.instances.items():
            kind, pins = library[master]
            for pin, net in connections.items():
                base = pin.split("[")[0]
                if pins.get(base, ("input", None))[0] != "output":
                    continue
                if kind == "register":
                    self.value[net] = seed_of(f"register {register_source(name)}")
                elif kind in ("macro", "clock_gate"):
                    self.value[net] = seed_of(f"{kind} {name} {pin}")
        self.simulate()

    def simulate(self):
        functions = {}
        pending = collections.deque()
        waiting = {}
        for name, (master, connections) in self.instances.items():
            kind, pins = self.library[master]
            if kind != "logic":
                continue
            inputs = [pin for pin in connections if pins.get(pin, ("input", None))[0] != "output"]
            waiting[name] = sum(1 for pin in inputs if connections[pin] not in self.value and
                                not re.fullmatch(r"\d+'[bh][01]", connections[pin]))
            if waiting[name] == 0:
                pending.append(name)
        readers = collections.defaultdict(list)
        for name in waiting:
            master, connections = self.instances[name]
            pins = self.library[master][1]
            for pin, net in connections.items():
                if pins.get(pin, ("input", None))[0] != "output":
                    readers[net].append(name)
        done = 0
        while pending:
            name = pending.popleft()
            master, connections = self.instances[name]
            pins = self.library[master][1]
            values = {}
            for pin, net in connections.items():
                if pins.get(pin, ("input", None))[0] == "output":
                    continue
                if re.fullmatch(r"\d+'[bh][01]", net):
                    values[pin] = MASK if net.endswith("1") else 0
                else:
                    values[pin] = self.value[net]
            for pin, net in connections.items():
                direction, function = pins.get(pin, ("input", None))
                if direction != "output":
                    continue
                key = (master, pin)
                if key not in functions:
                    functions[key] = compile_function(function, [p for p in pins if pins[p][0] != "output"])
                self.value[net] = functions[key](values)
                for reader in readers[net]:
                    waiting[reader] -= 1
                    if waiting[reader] == 0:
                        pending.append(reader)
            done += 1
        left = [name for name, count in waiting.items() if count > 0]
        if left:
            sys.exit(f"eco_patch: {len(left)} gates could not be evaluated (a loop or an undriven net), e.g. {left[:3]}")


def register_source(instance):
    return instance.split("$", 1)[0]


def verilog_function(function, connections, name_of):
    """A Liberty function as a Verilog expression over the nets on the cell's pins."""
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    def pin(match):
        return name_of(connections[match.group(0)])
    return re.sub(r"\b[A-Za-z]\w*\b", pin, expression)


def write_cone(args, library, gates, inputs, outputs, port_name, cut, start, timing, new, added, changed, start_timing):
    internal = {}

    def name_of(net):
        if net in inputs:
            return port_name("i", net)
        if net in outputs:
            return port_name("o", net)
        if re.fullmatch(r"\d+'[bh][01]", net):
            return net
        return internal.setdefault(net, f"n{len(internal)}")

    body = []
    for gate in sorted(gates):
        master, connections = gates[gate]
        for pin, net in sorted(connections.items()):
            direction, function = library[master][1].get(pin, ("input", None))
            if direction == "output" and function and (net in outputs or net not in inputs):
                body.append(f"  assign {name_of(net)} = {verilog_function(function, connections, name_of)};")
    assigned = {line.split()[1] for line in body}
    undriven = sorted(net for net, name in internal.items()
                      if name not in assigned and not re.fullmatch(r"\d+'[bh][01]", net))
    if undriven:
        sys.exit(f"eco_patch: the cone reads {len(undriven)} nets that nothing in it drives, e.g. {undriven[:3]}")
    declarations = [f"  wire {name};" for name in sorted(internal.values(), key=lambda item: int(item[1:]))]
    ports = [f"  input {port_name('i', net)}" for net in inputs] + [f"  output {port_name('o', net)}" for net in outputs]
    with open(args.cone_rtl, "w") as handle:
        handle.write("// generated by flow/eco_patch.py: the logic of the ECO patch between its cut and the D pins\n")
        handle.write("module eco_cone (\n" + ",\n".join(ports) + "\n);\n")
        handle.write("\n".join(declarations + body) + "\nendmodule\n")

    # times against an ideal clock, the start layout's less a latency common to both ends
    latency = 200.0
    old_d = {new.instances[name][1]["D"]: start.instances[start.registers[register_source(name)]][1]["D"]
             for name in changed}
    lines = ["# generated by flow/eco_patch.py: arrivals and required times of the cone in the start layout, in ps",
             f"create_clock -name clk -period {args.period}"]
    for net in inputs:
        found = start_timing(cut[net]) if net in cut else None
        arrival = found[0] if found else args.register_arrival
        lines.append(f"set_input_delay -clock clk {max(0.0, arrival - latency + args.tap_delay):.1f} "
                     f"[get_ports {port_name('i', net)}]")
    sibling = max((start_timing(d)[0] + start_timing(d)[1] for d in old_d.values() if start_timing(d)), default=None)
    for net in outputs:
        found = start_timing(old_d[net]) if net in old_d else None
        required = found[0] + found[1] if found else sibling
        lines.append(f"set_output_delay -clock clk {args.period - (required - latency) + args.cone_margin:.1f} "
                     f"[get_ports {port_name('o', net)}]")
    lines.append(f"set_driving_cell -lib_cell {args.cone_driver} -pin Y [all_inputs]")
    lines.append("set_load 1.5 [all_outputs]")
    with open(args.cone_sdc, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco patch: cone of {len(gates)} gates, {len(inputs)} inputs and {len(outputs)} outputs in {args.cone_rtl}")


def read_cone(path, library, inputs, outputs, port_name, cut, assigns):
    """The synthesized cone as gates over the new netlist's net names (ports) and cone nets."""
    by_port = {port_name("i", net): net for net in inputs}
    by_port.update({port_name("o", net): net for net in outputs})
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    alias = {}
    for target, source in re.findall(r"\bassign\s+(\\\S+|\w+)\s*=\s*(\\\S+|[\w']+)\s*;", text):
        alias[net_name(target)] = net_name(source)

    def resolve(net):
        net = net_name(net)
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        if net in by_port:
            return by_port[net]
        if re.fullmatch(r"\d+'[bh][01]", net):
            return net
        return f"cone.{net}"

    for target, source in alias.items():
        if target in by_port and by_port[target] in outputs:
            assigns[by_port[target]] = resolve(source)
    gates = {}
    statement = re.compile(r"(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
    for master, name, pins in statement.findall(text):
        if master in ("input", "output", "wire", "assign", "module") or master not in library:
            continue
        connections = {pin: resolve(value) for pin, value in re.findall(r"\.(\w+)\s*\(\s*([^()\s]+)\s*\)", pins)}
        gates[f"cone_{len(gates)}"] = (master, connections)
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the routed start layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--registers", required=True, help="register record of the new synthesis")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out")
    parser.add_argument("--report")
    parser.add_argument("--arrivals", help="arrival and slack at SS of every output pin of the start layout")
    parser.add_argument("--early", type=float, default=float("-inf"), help="a start net arriving by then (ps) is taken")
    parser.add_argument("--golden-arrivals", help="arrival and slack of every output pin of the new netlist")
    parser.add_argument("--golden-slack", type=float, default=0.0,
                        help="slack (ps) that a new net must keep in the new netlist once the start net's delay is added")
    parser.add_argument("--isolate-slack", type=float, default=float("-inf"),
                        help="a start net with less setup slack (ps) meets the patch through a buffer")
    parser.add_argument("--rebuild", nargs="*", default=[],
                        help="registers (RTL names, patterns) whose next state the patch builds as well, because "
                             "synthesis shares its logic with a changed one")
    parser.add_argument("--cone-rtl", help="write the cone as RTL here, with --cone-sdc, and stop")
    parser.add_argument("--cone-sdc")
    parser.add_argument("--cone-netlist", help="the cone as synthesis gave it, in place of the copied gates")
    parser.add_argument("--period", type=float, default=1000.0)
    parser.add_argument("--tap-delay", type=float, default=20.0, help="delay of a buffer beside a tapped start net, ps")
    parser.add_argument("--cone-margin", type=float, default=40.0,
                        help="slack (ps) that the cone keeps at synthesis for its wires and the release's margin")
    parser.add_argument("--register-arrival", type=float, default=300.0, help="QN arrival of a new register, ps")
    parser.add_argument("--cone-driver", default="BUFx2_ASAP7_75t_SL")
    parser.add_argument("--isolate-fanout", type=int, default=1 << 30,
                        help="a start net that more patch pins read meets the patch through a buffer")
    parser.add_argument("--tap-slack", type=float, default=float("inf"),
                        help="a start net with this much setup slack (ps) is taken")
    args = parser.parse_args()

    library = liberty_cells(args.liberty)
    seeds = {}

    # Each eighth of the vectors has its own density of ones, so that sums and products also take
    # small values, where a wider comparison differs from the old one.
    def seed_of(key):
        if key not in seeds:
            generator = random.Random(key)
            value = 0
            share = VECTORS // 8
            for part, (words, combine) in enumerate([(1, "and"), (1, "and"), (2, "and"), (4, "and"),
                                                     (6, "and"), (2, "or"), (4, "or"), (6, "or")]):
                bits = generator.getrandbits(share)
                for _ in range(words - 1):
                    other = generator.getrandbits(share)
                    bits = bits & other if combine == "and" else bits | other
                value |= bits << (part * share)
            seeds[key] = value
        return seeds[key]

    start = Netlist(args.start, library, seed_of)
    new = Netlist(args.new, library, seed_of)

    clock_gate_of = {}
    for line in open(args.registers):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        match = re.search(r"behind the clock gate (\S+)", fields[-1])
        clock_gate_of[fields[2]] = match.group(1) if match else None

    changed = []
    added = []
    for source, name in sorted(new.registers.items()):
        master, connections = new.instances[name]
        d_net = connections.get("D")
        if d_net is None:
            continue
        if source not in start.registers:
            added.append(name)
            continue
        start_d = start.instances[start.registers[source]][1].get("D")
        if new.value.get(d_net) != start.value.get(start_d) or any(
                fnmatch.fnmatchcase(source, pattern) for pattern in args.rebuild):
            changed.append(name)
    missing = sorted(set(start.registers) - set(new.registers) - {n for n in start.registers if n.startswith("spare_")})
    if missing:
        sys.exit(f"eco_patch: {len(missing)} start registers are not in the new netlist, e.g. {missing[:3]}")

    # Start gates that only the changed D pins read go, and the nets that they read are where the old
    # logic met the rest. The patch takes its inputs from those nets, from registers, SRAMs and ports,
    # so that it loads the start layout where the old logic did and no net of other paths.
    gone_readers = collections.Counter()
    for name in changed:
        gone_readers[start.instances[start.registers[register_source(name)]][1]["D"]] += 1
    dead = set()
    outputs_of = collections.defaultdict(list)
    for net, (gate, pin) in start.driver.items():
        outputs_of[gate].append(net)
    stack = list(gone_readers)
    while stack:
        net = stack.pop()
        driver = start.driver.get(net)
        if driver is None or driver[0] in dead or library[start.instances[driver[0]][0]][0] != "logic":
            continue
        gate = driver[0]
        if start.instances[gate][0].startswith("TIE"):
            continue
        if any(gone_readers[output] < len(start.loads[output]) or output in start.ports
               for output in outputs_of[gate]):
            continue
        dead.add(gate)
        master, connections = start.instances[gate]
        for pin, input_net in connections.items():
            if library[master][1].get(pin, ("input", None))[0] != "output":
                gone_readers[input_net] += 1
                stack.append(input_net)
    dead_outputs = {net for gate in dead for net in outputs_of[gate]}
    boundary = {net for gate in dead for pin, net in start.instances[gate][1].items()
                if library[start.instances[gate][0]][1].get(pin, ("input", None))[0] != "output"} - dead_outputs

    # Other start nets serve where their slack leaves room for one more load, or where they arrive
    # early enough for the new logic behind them (arrival and slack at SS from the start layout).
    timing = {}
    if args.arrivals:
        for line in open(args.arrivals):
            pin, rise, fall, slack = line.split()
            timing[pin.replace("\\", "")] = (max(float(rise), float(fall)), float(slack))

    def may_tap(net):
        driver = start.driver.get(net)
        if driver is None or net in boundary:
            return True
        if library[start.instances[driver[0]][0]][0] in ("register", "macro"):
            return True
        arrival, slack = timing.get(f"{driver[0]}/{driver[1]}", (float("inf"), float("-inf")))
        return slack >= args.tap_slack or arrival <= args.early

    # A start net serves the new logic only if it comes about as early as the new netlist's own net
    # would in the start layout, so that the paths behind it keep their slack. The new netlist's
    # arrivals (synthesis, no wires) lie below the start's by a delay that the median of every pair
    # of equal nets gives (clock tree and wires).
    golden = {}
    if args.golden_arrivals:
        for line in open(args.golden_arrivals):
            pin, rise, fall, slack = line.split()
            golden[pin.replace("\\", "")] = (max(float(rise), float(fall)), float(slack))

    def timing_of(table, netlist, net):
        driver = netlist.driver.get(net)
        return table.get(f"{driver[0]}/{driver[1]}") if driver else None

    offset = 0.0
    if golden and timing:
        start_arrival = {}
        for net, value in start.value.items():
            found = timing_of(timing, start, net)
            if found and (value not in start_arrival or found[0] < start_arrival[value]):
                start_arrival[value] = found[0]
        pairs = sorted(start_arrival[value] - found[0] for net, value in new.value.items()
                       if value in start_arrival and (found := timing_of(golden, new, net)))
        offset = pairs[len(pairs) // 2] if pairs else 0.0
        print(f"eco patch: start nets arrive {offset:.1f} ps after their equals in the new netlist (median of {len(pairs)})")

    def in_time(new_net, start_net):
        if not golden:
            return True
        mine = timing_of(golden, new, new_net)
        theirs = timing_of(timing, start, start_net)
        if mine is None or theirs is None:
            return True
        late = max(0.0, theirs[0] - mine[0] - offset)
        return mine[1] - late >= args.golden_slack

    by_value = {}
    for net, value in start.value.items():
        driver = start.driver.get(net)
        if driver is None and not start.loads[net]:
            continue
        if driver is not None:
            master = start.instances[driver[0]][0]
            if library[master][0] == "clock_gate" or master.startswith("TIE") or driver[0] in dead:
                continue
        if not may_tap(net):
            continue
        arrival = timing.get(f"{driver[0]}/{driver[1]}", (0.0, 0.0))[0] if driver else 0.0
        rank = (net not in boundary, arrival, len(start.loads[net]))
        if value not in by_value or rank < by_value[value][1]:
            by_value[value] = (net, rank)

    # cones of the changed and added registers, cut where the start has the function already
    cut = {}
    gates = {}
    stack = [new.instances[name][1]["D"] for name in changed + added]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"\d+'[bh][01]", net):
            continue
        value = new.value[net]
        driver = new.driver.get(net)
        # registers, SRAMs and clock gates are always taken from the start, whatever their timing
        is_register = driver is not None and library[new.instances[driver[0]][0]][0] in ("register", "macro", "clock_gate")
        if value in by_value and not (driver and driver[0] in added) and (
                driver is None or is_register or in_time(net, by_value[value][0])):
            cut[net] = by_value[value][0]
            continue
        if driver is None or is_register:
            if driver and driver[0] in added:
                continue
            sys.exit(f"eco_patch: net {net} of the new netlist has no counterpart in the start layout")
        gate, _ = driver
        gates[gate] = new.instances[gate]
        master, connections = new.instances[gate]
        for pin, input_net in connections.items():
            if library[master][1].get(pin, ("input", None))[0] != "output":
                stack.append(input_net)

    def anchor(start_net):
        driver = start.driver.get(start_net)
        if driver:
            return f"{driver[0]}/{driver[1]}"
        return f"{start.loads[start_net][0][0]}/{start.loads[start_net][0][1]}"

    def unit(name):
        match = re.match(r"^(gen_lane\[\d+\]\.u_\w+|u_\w+)\.", name)
        return match.group(1) if match else None

    # The cone between the cut and the D pins is synthesized again alone, against the arrivals of its
    # inputs in the start layout and the required times of the D pins there, so that a late input
    # comes in near the output. --cone-rtl writes it as RTL with its constraints, --cone-netlist
    # takes the synthesized cone in place of the gates copied from the new netlist.
    inputs = sorted(cut) + sorted(new.instances[name][1]["QN"] for name in added)
    outputs = sorted({new.instances[name][1]["D"] for name in changed + added})

    def port_name(kind, net):
        return f"{kind}_" + re.sub(r"\W", "_", net).strip("_")

    if not args.cone_rtl and not (args.out and args.report):
        sys.exit("eco_patch: --out and --report name the patch and its report")
    if args.cone_rtl:
        write_cone(args, library, gates, inputs, outputs, port_name, cut, start, timing, new, added, changed,
                   lambda net: timing_of(timing, start, net))
        return 0
    if args.cone_netlist:
        gates = read_cone(args.cone_netlist, library, inputs, outputs, port_name, cut, assigns_out := {})
        if assigns_out:
            sys.exit(f"eco_patch: the cone passes {len(assigns_out)} nets straight to D pins, which the patch cannot hold")

    # A copied gate joins the unit whose patch cells and registers read it, so that it is placed
    # beside its loads; synthesis may have left it in the unit that drives them.
    home = {gate: unit(gate) for gate in gates}
    output_nets = collections.defaultdict(list)
    for gate, (master, connections) in gates.items():
        for pin, net in connections.items():
            if library[master][1].get(pin, ("input", None))[0] == "output":
                output_nets[gate].append(net)
    net_readers = collections.defaultdict(list)
    for gate, (master, connections) in gates.items():
        for pin, net in connections.items():
            if library[master][1].get(pin, ("input", None))[0] != "output":
                net_readers[net].append(("gate", gate))
    for name in changed + added:
        net_readers[new.instances[name][1]["D"]].append(("register", name))
    for _ in range(len(gates)):
        moved = False
        for gate in gates:
            units = collections.Counter(home[other] if kind == "gate" else unit(other)
                                        for net in output_nets[gate] for kind, other in net_readers[net])
            if units:
                best = max(sorted(units.items(), key=lambda item: str(item[0])), key=lambda item: item[1])[0]
                if best != home[gate]:
                    home[gate] = best
                    moved = True
        if not moved:
            break

    driver_gate = {net: gate for gate, nets in output_nets.items() for net in nets}

    def patch_name(name, kind):
        prefix = home.get(name, unit(name))
        own = unit(name)
        stem = re.sub(r"\W", "_", name[len(own) + 1:] if own else name).strip("_")
        return f"{prefix}.eco_{kind}_{stem}" if prefix else f"eco_{kind}_{stem}"

    # ports: cut nets taken from start pins, D pins of changed registers driven by the patch
    port_of = {}
    ports = []
    # A pin in another unit than every gate that reads it does not pull the placement, since the
    # gates sit with their own unit.
    reader_units = collections.defaultdict(set)
    for gate, (master, connections) in gates.items():
        for pin, net in connections.items():
            reader_units[net].add(home[gate])
    for name in added:
        reader_units[new.instances[name][1]["D"]].add(unit(name))
    for new_net, start_net in sorted(cut.items()):
        port = f"in_{len(port_of)}"
        port_of[new_net] = port
        pin = anchor(start_net)
        flags = ", loose" if unit(pin.split("/")[0]) not in reader_units[new_net] else ""
        # A start net with little slack meets the patch through a buffer beside its driver, so that
        # its own paths see one small load and no new wire.
        found = timing_of(timing, start, start_net)
        driver = start.driver.get(start_net)
        readers = sum(1 for gate, (master, connections) in gates.items() for pin, net in connections.items()
                      if net == new_net and library[master][1].get(pin, ("input", None))[0] != "output")
        if driver and (found and found[1] < args.isolate_slack or readers > args.isolate_fanout):
            flags += ", isolate"
        ports.append(f'(* pin = "{pin}"{flags} *) input {port}')
    wire_of = {}
    assigns = []
    for index, register in enumerate(changed):
        d_net = new.instances[register][1]["D"]
        port = f"out_{index}"
        ports.append(f'(* drives = "{start.registers[register_source(register)]}/D" *) output {port}')
        if d_net in cut or d_net in wire_of:
            assigns.append(f"  assign {port} = {port_of[d_net] if d_net in cut else wire_of[d_net]};")
        else:
            wire_of[d_net] = port

    def net_of(new_net):
        if re.fullmatch(r"\d+'[bh][01]", new_net):
            return new_net
        if new_net in port_of:
            return port_of[new_net]
        if new_net not in wire_of:
            owner = driver_gate.get(new_net)
            prefix = home.get(owner) if owner else (unit(new.driver[new_net][0]) if new_net in new.driver else None)
            stem = re.sub(r"\W", "_", new_net.split(".", 1)[1] if unit(new_net) else new_net).strip("_")
            wire_of[new_net] = "\\" + (f"{prefix}.eco_net_{stem}" if prefix else f"eco_net_{stem}") + " "
        return wire_of[new_net]

    lines = []
    cell_lines = []
    # An output whose net the start layout already has is left open, since a copied cell with two
    # outputs may be needed for one of them only.
    needed = {new.instances[name][1]["D"] for name in changed + added}
    for gate, (master, connections) in gates.items():
        needed |= {net for pin, net in connections.items()
                   if library[master][1].get(pin, ("input", None))[0] != "output"}
    for name in added:
        needed.add(new.instances[name][1]["QN"])

    def pin_net(master, pin, net):
        if library[master][1].get(pin, ("input", None))[0] == "output" and (net in port_of or net not in needed):
            return ""
        return net_of(net)

    for gate in sorted(gates):
        master, connections = gates[gate]
        pins = ", ".join(f".{pin}({pin_net(master, pin, net)})" for pin, net in sorted(connections.items()))
        cell_lines.append(f"  {master} \\{patch_name(gate, 'gate')} ({pins});")
    register_lines = []
    for register in added:
        master, connections = new.instances[register]
        twin = re.sub(r"^DFFHQNx(\d+)", r"SDFHx\1", master)
        if twin == master:
            sys.exit(f"eco_patch: new register {register} is a {master}, which has no scan twin here")
        gate = clock_gate_of.get(register)
        if not gate:
            sys.exit(f"eco_patch: new register {register} is behind no clock gate in the register record")
        pins = ", ".join(f".{pin}({net_of(net)})" for pin, net in sorted(connections.items()) if pin in ("D", "QN"))
        register_lines.append(f'  (* clock_gate = "{gate}" *) {twin} \\{register} ({pins});')
    wires = sorted(net for net in wire_of.values() if net.startswith("\\"))
    lines.append("// generated by flow/eco_patch.py from the start layout's netlist and the new synthesis; flow/eco_apply.py")
    lines.append("// builds it into the start layout")
    lines.append("module eco_patch (")
    lines.append(",\n".join(f"  {port}" for port in ports))
    lines.append(");")
    lines += [f"  wire {wire};" for wire in wires]
    lines += assigns
    lines += register_lines
    lines += cell_lines
    lines.append("endmodule")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    by_unit = collections.Counter(home[gate] for gate in gates)
    with open(args.report, "w") as handle:
        handle.write(f"eco patch: {len(changed)} changed registers, {len(added)} new registers, "
                     f"{len(gates)} gates, {len(cut)} nets taken from the start layout\n")
        for name in changed:
            handle.write(f"changed {name}\n")
        for name in added:
            handle.write(f"added {name} behind {clock_gate_of.get(name)}\n")
        for name, count in sorted(by_unit.items(), key=lambda item: str(item[0])):
            handle.write(f"gates {name} {count}\n")
    print(open(args.report).read().splitlines()[0])
    return 0


if __name__ == "__main__":
    sys.exit(main())
