import argparse
import collections
import math
import os
import re
import sys

import odb

CLOCK_REPEATER = re.compile(r"^(BUF|CKINV|INV)")
IDENTIFIER = r"(\\\S+|[A-Za-z_]\w*)"


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def plain(name):
    return name.replace("\\", "")


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r"set\s+(\w+)\s+(\{[^}]*\}|\S+)", line.strip())
            if match:
                value = match.group(2)
                settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    return settings


def read_patch(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    module = re.search(r"module\s+\w+\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not module:
        raise ValueError(f"{path}: no module")
    ports = {}
    for kind, anchor, flags, direction, name in re.findall(
            r"\(\*\s*(pin|drives)\s*=\s*\"([^\"]+)\"((?:\s*,\s*\w+)*)\s*\*\)\s*(input|output)\s+(\w+)", module.group(1)):
        flags = set(re.findall(r"\w+", flags))
        ports[name] = (kind, anchor, "loose" in flags, "isolate" in flags)
    body = module.group(2)
    wires = [identifier(token) for token in re.findall(r"\bwire\s+" + IDENTIFIER + r"\s*;", body)]
    assigns = {name: identifier(token) for name, token in
               re.findall(r"\bassign\s+(\w+)\s*=\s*" + IDENTIFIER + r"\s*;", body)}
    cells = []
    for key, value, master, name, pins in re.findall(
            r"^\s*(?:\(\*\s*(\w+)\s*=\s*\"([^\"]+)\"\s*\*\)\s*)?(\w+)\s+" + IDENTIFIER + r"\s*\((.*?)\);", body, re.M):
        if master in ("wire", "assign"):
            continue
        connections = {pin: identifier(net.strip()) for pin, net in
                       re.findall(r"\.(\w+)\(\s*(\\\S+\s|\w*)\s*\)", pins) if net.strip()}
        name = identifier(name)
        attributes = {key: value} if key else {}
        cells.append((master, name, connections, attributes.get("group", name.split(".", 1)[0]), attributes))
    return ports, wires, assigns, cells


def center(item):
    box = item.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def is_fixed_kind(inst):
    master = inst.getMaster()
    return master.isBlock() or master.getType() != "CORE" or any(
        mterm.getSigType() == "CLOCK" for mterm in master.getMTerms())


def sweep(block, nets, keep):
    """Removes the gates that nothing reads any more, from these nets back towards the registers.
    Returns the removed cells and the names of the nets that lost a pin but stay. Nets go by name,
    since a net may be reached twice and a destroyed one must not be touched again."""
    removed = []
    kept = set()
    stack = [net.getName() for net in nets]
    while stack:
        name = stack.pop()
        net = block.findNet(name)
        if net is None:
            continue
        if net.getBTerms() or any(iterm.isInputSignal() for iterm in net.getITerms()):
            kept.add(name)
            continue
        kept.discard(name)
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        for iterm in list(net.getITerms()):
            iterm.disconnect()
        wire = net.getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
        odb.dbNet_destroy(net)
        for inst in drivers:
            if inst.getName() in keep or is_fixed_kind(inst):
                continue
            if any(iterm.isOutputSignal() and iterm.getNet() is not None for iterm in inst.getITerms()):
                continue
            inputs = {iterm.getNet().getName() for iterm in inst.getITerms()
                      if iterm.isInputSignal() and iterm.getNet()}
            removed.append((plain(inst.getName()), inst.getMaster().getName()))
            odb.dbInst_destroy(inst)
            stack += sorted(inputs)
    return removed, kept


class Sites:
    """Free sites of every row. Cells, taps and macros with their halo are taken."""

    def __init__(self, block, halo, macro_master):
        self.rows = []
        for row in block.getRows():
            x, y = row.getOrigin()
            site = row.getSite()
            self.rows.append({"x": x, "y": y, "width": site.getWidth(), "height": site.getHeight(),
                              "count": row.getSiteCount(), "orient": row.getOrient(),
                              "free": bytearray(b"\x01") * row.getSiteCount()})
        self.rows.sort(key=lambda row: (row["y"], row["x"]))
        for inst in block.getInsts():
            if not inst.isPlaced():
                continue
            box = inst.getBBox()
            margin = halo if inst.getMaster().getName() == macro_master else 0
            self.take(box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)

    def take(self, x0, y0, x1, y1):
        for row in self.rows:
            if row["y"] >= y1 or row["y"] + row["height"] <= y0:
                continue
            first = max(0, (x0 - row["x"]) // row["width"])
            last = min(row["count"], -((row["x"] - x1) // row["width"]))
            for index in range(first, last):
                row["free"][index] = 0

    def place(self, inst, x, y):
        master = inst.getMaster()
        best = None
        for row in sorted(self.rows, key=lambda row: abs(row["y"] - y)):
            if row["height"] != master.getHeight():
                continue
            dy = abs(row["y"] - y)
            if best and dy >= best[0]:
                break
            need = -(-master.getWidth() // row["width"])
            goal = int(round((x - row["x"]) / row["width"] - need / 2))
            free = row["free"]
            ones = b"\x01" * need
            for step in range(row["count"]):
                found = None
                for index in (goal - step, goal + step):
                    if 0 <= index <= row["count"] - need and free[index:index + need] == ones:
                        found = index
                        break
                if found is not None:
                    cost = dy + step * row["width"]
                    if best is None or cost < best[0]:
                        best = (cost, row, found, need)
                    break
                if best and step * row["width"] + dy >= best[0]:
                    break
        if best is None:
            raise RuntimeError(f"no free sites for {plain(inst.getName())}")
        _, row, index, need = best
        row["free"][index:index + need] = bytes(need)
        inst.setOrient(row["orient"])
        inst.setLocation(row["x"] + index * row["width"], row["y"])
        inst.setPlacementStatus("PLACED")


def read_chains(path):
    header = []
    chains = collections.defaultdict(list)
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                header.append(line)
                continue
            chain, position, register = line.split()
            chains[int(chain)].append((int(position), register))
    return header, {chain: [name for _, name in sorted(entries)] for chain, entries in chains.items()}


def clock_leaves(block, gate_name):
    """Nets of the tree behind a clock gate that reach register clock pins, with their driver."""
    gate = block.findInst(db_name(gate_name))
    if gate is None:
        raise RuntimeError(f"no clock gate {gate_name} in the start layout")
    outputs = [iterm.getNet() for iterm in gate.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    if len(outputs) != 1:
        raise RuntimeError(f"clock gate {gate_name} drives {len(outputs)} nets")
    found = []
    stack = [(outputs[0], 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        registers = 0
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getSigType() == "CLOCK" and master.startswith(("SDFH", "DFF")):
                registers += 1
            elif CLOCK_REPEATER.match(master):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        stack.append((output.getNet(), inversions + master.startswith(("INV", "CKINV"))))
        driver = net.getFirstOutput()
        if registers and driver is not None and inversions % 2 == 0:
            found.append((net, driver.getInst()))
    return found


def scan_enable_nets(block, port):
    nets = set()
    stack = [block.findBTerm(port).getNet()]
    while stack:
        net = stack.pop()
        if net.getName() in nets:
            continue
        nets.add(net.getName())
        for iterm in net.getITerms():
            if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith(("BUF", "HB")):
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        stack.append(output.getNet())
    return nets


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed start layout")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--chains", required=True, help="scan chains of the start layout")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True, help="patched DEF")
    parser.add_argument("--out-chains", required=True)
    parser.add_argument("--nets", required=True, help="nets whose pins changed, one a line")
    parser.add_argument("--cells", required=True, help="cells of the patch with their masters, one a line")
    parser.add_argument("--removed", required=True, help="start cells removed with their masters, one a line")
    parser.add_argument("--spares", required=True, help="spare cells used, with the patch cell each stands for")
    parser.add_argument("--spare-reach", default="5", help="largest distance in um from a gate's place to a spare")
    args = parser.parse_args()
    settings = read_settings(args.settings)

    db = odb.dbDatabase.create()
    for lef in os.environ["KIT_LEFS"].split():
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), args.def_path)
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()

    # fill out
    fillers = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE_SPACER"]
    for inst in fillers:
        odb.dbInst_destroy(inst)
    print(f"eco apply: {len(fillers)} filler cells removed")
    start = {inst.getName(): (inst.getLocation(), inst.getOrient(), inst.getMaster().getName())
             for inst in block.getInsts()}

    ports, wires, assigns, cells = read_patch(args.patch)
    touched = set()

    def anchor_pin(anchor):
        instance, pin = anchor.rsplit("/", 1)
        inst = block.findInst(db_name(instance))
        if inst is None:
            raise RuntimeError(f"no instance {instance} in the start layout")
        iterm = inst.findITerm(pin)
        if iterm is None or iterm.getNet() is None:
            raise RuntimeError(f"{anchor} has no net")
        return iterm

    # nets of the patch: anchors by pin, new nets for the wires
    nets = {}
    fixed_points = collections.defaultdict(list)
    loose_points = collections.defaultdict(list)
    isolated = []
    for name, (kind, anchor, loose, isolate) in ports.items():
        iterm = anchor_pin(anchor)
        if kind == "pin":
            nets[name] = iterm.getNet()
            touched.add(iterm.getNet().getName())
            if isolate:
                isolated.append((name, iterm))
        (loose_points if loose else fixed_points)[assigns.get(name, name)].append(center(iterm))
    # an output without an assign is a net of its own, named in the unit of the pin it drives
    outputs = {name: f"{anchor.split('.', 1)[0]}.{name}" for name, (kind, anchor, _, _) in ports.items()
               if kind == "drives" and name not in assigns}
    for name in wires + list(outputs):
        if block.findNet(db_name(outputs.get(name, name))) is not None:
            raise RuntimeError(f"net {outputs.get(name, name)} is already in the layout")
        nets[name] = odb.dbNet_create(block, db_name(outputs.get(name, name)))
        nets[name].setSigType("SIGNAL")

    # buffers between start nets with little slack and the patch, each beside its net's driver
    created = []
    tap_places = {}
    tap_of_net = {}
    for index, (name, iterm) in enumerate(isolated):
        if iterm.getNet().getName() in tap_of_net:
            nets[name] = tap_of_net[iterm.getNet().getName()]
            continue
        start_net = iterm.getNet().getName()
        driver = iterm.getNet().getFirstOutput()
        if driver is None:
            raise RuntimeError(f"start net {plain(iterm.getNet().getName())} has no driver to isolate")
        owner = plain(driver.getInst().getName()).split(".", 1)[0]
        prefix = owner + "." if owner.startswith(("u_", "gen_lane")) else ""
        buffer = odb.dbInst_create(block, db.findMaster(settings["eco_tap_cell"]), db_name(f"{prefix}eco_tap_{index}"))
        net = odb.dbNet_create(block, db_name(f"{prefix}eco_tap_net_{index}"))
        net.setSigType("SIGNAL")
        buffer.findITerm("A").connect(nets[name])
        buffer.findITerm("Y").connect(net)
        nets[name] = net
        tap_of_net[start_net] = net
        created.append((buffer, {}))
        tap_places[buffer.getName()] = center(driver)

    # cells, connected
    groups = {}
    clock_gates = {}
    for master_name, name, connections, group, attributes in cells:
        master = db.findMaster(master_name)
        if master is None:
            raise RuntimeError(f"no cell {master_name} in the kit")
        if block.findInst(db_name(name)) is not None:
            raise RuntimeError(f"instance {name} is already in the layout")
        inst = odb.dbInst_create(block, master, db_name(name))
        for pin, net_name in connections.items():
            iterm = inst.findITerm(pin)
            if iterm is None:
                raise RuntimeError(f"{master_name} has no pin {pin}")
            iterm.connect(nets[assigns.get(net_name, net_name)])
        created.append((inst, connections))
        groups[inst.getName()] = group
        if "clock_gate" in attributes:
            clock_gates[inst.getName()] = attributes["clock_gate"]

    # driven pins change over to the patch, and the gates that fed them alone go
    replaced = []
    for name, (kind, anchor, _, _) in ports.items():
        if kind != "drives":
            continue
        iterm = anchor_pin(anchor)
        replaced.append(iterm.getNet())
        iterm.disconnect()
        iterm.connect(nets[assigns.get(name, name)])
    removed, lost = sweep(block, replaced, {inst.getName() for inst, _ in created})
    touched |= lost

    # Placement: each cell moves to the mean of the pins it meets until the patch settles, with the
    # start cells fixed. Only cells of its own group count, so that nets between packet_decode and
    # factorize pull neither end across the die.
    members = collections.defaultdict(list)
    for inst, connections in created:
        for pin, net_name in connections.items():
            members[assigns.get(net_name, net_name)].append(inst)
    neighbours = {}
    anchors = {}
    for inst, connections in created:
        name = inst.getName()
        nets_here = {assigns.get(net_name, net_name) for net_name in connections.values()}
        # a cell that meets only loose pins goes to them
        anchors[name] = [point for net_name in nets_here for point in fixed_points.get(net_name, [])]
        if not anchors[name] and not any(groups[other.getName()] == groups[name] for net_name in nets_here
                                         for other in members[net_name] if other is not inst):
            anchors[name] = [point for net_name in nets_here for point in loose_points.get(net_name, [])]
        neighbours[name] = [other.getName() for net_name in nets_here for other in members[net_name]
                            if other is not inst and groups[other.getName()] == groups[name]]
    position = {name: None for name in neighbours}
    for name, place in tap_places.items():
        position[name] = place
        neighbours[name] = []
        anchors[name] = []
    for _ in range(5000):
        step = 0.0
        for name in neighbours:
            if name in tap_places:
                continue
            points = anchors[name] + [position[other] for other in neighbours[name] if position[other] is not None]
            if not points:
                continue
            new = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            step = max(step, math.dist(new, position[name]) if position[name] else math.inf)
            position[name] = new
        if step < 0.01 * dbu:
            break

    # A spare cell of the same kind within reach of a gate's place serves instead of a new cell.
    spares = collections.defaultdict(list)
    for inst in block.getInsts():
        if plain(inst.getName()).startswith("spare_") and inst.getName() in start:
            spares[inst.getMaster().getName()].append(inst)
    reach = float(args.spare_reach) * dbu
    used_spares = []
    kept = []
    for inst, connections in created:
        goal = position[inst.getName()]
        if goal is None:
            raise RuntimeError(f"{plain(inst.getName())} meets no placed pin")
        candidates = [spare for spare in spares.get(inst.getMaster().getName(), [])
                      if distance(center(spare), goal) <= reach]
        if inst.getName() in clock_gates or not candidates:
            kept.append((inst, connections))
            continue
        spare = min(candidates, key=lambda item: distance(center(item), goal))
        spares[inst.getMaster().getName()].remove(spare)
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            spare_pin = spare.findITerm(iterm.getMTerm().getName())
            if spare_pin.getNet() is not None:
                touched.add(spare_pin.getNet().getName())
                spare_pin.disconnect()
            iterm.disconnect()
            spare_pin.connect(net)
        used_spares.append((plain(inst.getName()), plain(spare.getName()), spare.getMaster().getName(),
                            distance(center(spare), goal) / dbu))
        odb.dbInst_destroy(inst)
    created = kept

    sites = Sites(block, round(float(settings["sram_halo"]) * dbu), settings["macro_master"])
    for inst, _ in sorted(created, key=lambda item: item[0].getMaster().getWidth(), reverse=True):
        sites.place(inst, *position[inst.getName()])

    # registers: clock leaf, scan enable and chain by location
    header, chains = read_chains(args.chains)
    enable_nets = scan_enable_nets(block, settings["scan_enable_port"])
    scan_flops = [inst for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("SDFH") and inst.getName() in start]
    new_registers = []
    for inst, _ in created:
        if not inst.getMaster().getName().startswith("SDFH"):
            continue
        here = center(inst)

        if inst.getName() not in clock_gates:
            raise RuntimeError(f"register {plain(inst.getName())} names no clock gate")
        net, driver = min(clock_leaves(block, clock_gates[inst.getName()]),
                          key=lambda leaf: distance(center(leaf[1]), here))
        inst.findITerm("CLK").connect(net)
        touched.add(net.getName())
        print(f"eco apply: {plain(inst.getName())} clocked by {plain(driver.getName())} on {plain(net.getName())}, "
              f"{distance(center(driver), here) / dbu:.1f} um away")

        neighbour = min((flop for flop in scan_flops if flop.findITerm("SE").getNet().getName() in enable_nets),
                        key=lambda flop: distance(center(flop), here))
        enable = neighbour.findITerm("SE").getNet()
        inst.findITerm("SE").connect(enable)
        touched.add(enable.getName())
        new_registers.append(inst)

    # Each register goes into a different chain among the shortest, so that the chains stay within one
    # register of each other. Of all pairs of a waiting register and such a chain, the one with the
    # shortest link goes first. A link whose registers hang on the register's own clock leaf counts
    # 20 um shorter, which keeps shift paths clear of the earlier clock of the gated branches.
    used_chains = set()
    waiting = list(new_registers)
    while waiting:
        shortest = min(len(chains[chain]) for chain in chains if chain not in used_chains)
        best = None
        for inst in waiting:
            here = center(inst)
            leaf = inst.findITerm("CLK").getNet().getName()
            for chain, order in chains.items():
                if chain in used_chains or len(order) != shortest:
                    continue
                for index in range(1, len(order)):
                    before = block.findInst(db_name(order[index - 1]))
                    after = block.findInst(db_name(order[index]))
                    other_leaf = sum(flop.findITerm("CLK").getNet().getName() != leaf for flop in (before, after))
                    cost = distance(center(before), here) + distance(center(after), here) + other_leaf * 20 * dbu
                    if best is None or cost < best[0]:
                        best = (cost, inst, chain, index, after)
        _, inst, chain, index, after = best
        waiting.remove(inst)
        enable = inst.findITerm("SE").getNet()
        scan_in = after.findITerm("SI")
        link = scan_in.getNet()
        scan_in.disconnect()
        inst.findITerm("SI").connect(link)
        scan_in.connect(inst.findITerm("QN").getNet())
        touched.add(link.getName())
        chains[chain].insert(index, plain(inst.getName()))
        used_chains.add(chain)
        print(f"eco apply: {plain(inst.getName())} in chain {chain} at position {index}, between "
              f"{chains[chain][index - 1]} and {chains[chain][index + 1]}, scan enable {plain(enable.getName())}")

    # every start cell where it was
    gone = {db_name(name) for name, _ in removed}
    moved = [plain(name) for name, (location, orient, _) in start.items() if name not in gone and (
             block.findInst(name) is None or block.findInst(name).getLocation() != location
             or block.findInst(name).getOrient() != orient)]
    resized = [plain(name) for name, (_, _, master) in start.items()
               if block.findInst(name) is not None and block.findInst(name).getMaster().getName() != master]
    if moved or resized:
        print(f"eco apply: FAIL, {len(moved)} start cells moved or lost, {len(resized)} resized: "
              + ", ".join((moved + resized)[:5]))
        return 1

    unplaced = [plain(inst.getName()) for inst, _ in created if not inst.isPlaced()]
    if unplaced:
        print(f"eco apply: FAIL, unplaced: {', '.join(unplaced)}")
        return 1

    odb.write_def(block, args.out)
    with open(args.nets, "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(touched) if block.findNet(name) is not None))
    with open(args.removed, "w") as handle:
        handle.write("".join(f"{name} {master}\n" for name, master in sorted(removed)))
    with open(args.spares, "w") as handle:
        handle.write("".join(f"{spare} {master} for {name}, {reach:.1f} um from its place\n"
                             for name, spare, master, reach in used_spares))
    with open(args.cells, "w") as handle:
        handle.write("".join(f"{plain(inst.getName())} {inst.getMaster().getName()}\n" for inst, _ in created))
    with open(args.out_chains, "w") as handle:
        handle.write("# generated by flow/eco_apply.py from the start layout's chains: chain position register\n")
        handle.write("".join(line for line in header[1:]))
        for chain in sorted(chains):
            handle.write("".join(f"{chain} {position} {name}\n" for position, name in enumerate(chains[chain])))

    registers = sum(1 for inst, _ in created if inst.getMaster().getName().startswith("SDFH"))
    print(f"eco apply: {len(created)} cells added, {registers} of them registers, listed in {args.cells}")
    travel = [math.dist(center(inst), position[inst.getName()]) / dbu for inst, _ in created]
    print(f"eco apply: placed at most {max(travel):.1f} um from their goal, {sum(travel) / len(travel):.1f} um on average")
    print(f"eco apply: {len(replaced)} pins driven by the patch, {len(removed)} cells removed that fed them alone, "
          f"listed in {args.removed}")
    print(f"eco apply: {len(tap_places)} start nets with little slack meet the patch through a buffer beside their driver")
    print(f"eco apply: {len(used_spares)} spare cells used in place of patch gates, listed in {args.spares}")
    print(f"eco apply: {len(touched)} start nets touched, {len(wires) + len(outputs)} new nets")
    print(f"eco apply: {len(start) - len(removed)} start cells kept in place and orientation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
