import argparse
import json
import math
import os
import re
import sys

import odb

# Each changed reset bit gets one spare AO22 between the register's D pin and the net that drove it:
#   reset 0 to 1: D = AO22(A1 = A2 = old D, B1 = B2 = reset)               = old D | reset
#   reset 1 to 0: D = AO22(A1 = old D, A2 = reset_n, B1 = B2 = tie low)    = old D & !reset
# The tie-high cells stay unused: one that drives nothing is left out of the netlist, and would be
# counted as added once connected.
# The old D is already at the old reset value while reset is high, so neither gate changes the
# register outside reset.
GATE_KIND = "ao"
SPARE = re.compile(r"^spare_(\d+)_(\d+)_([a-z]+)(\d+)$")
REPEATER = re.compile(r"^(BUF|HB|INV)")
INVERTER = re.compile(r"^INV")


class RewireError(Exception):
    pass


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def plain(name):
    return name.replace("\\", "")


def load(def_path):
    if not os.path.isfile(def_path):
        raise RewireError(f"no DEF at {def_path}")
    lefs = os.environ.get("KIT_LEFS", "").split()
    if not lefs:
        raise RewireError("KIT_LEFS names no LEF")
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), def_path)
    if chip is None or chip.getBlock() is None:
        raise RewireError(f"{def_path} could not be read")
    return db, chip.getBlock()


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def output_iterm(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if len(outputs) != 1:
        raise RewireError(f"{plain(inst.getName())} has {len(outputs)} signal outputs")
    return outputs[0]


def top_level(net):
    """Highest routing level of the net's wires, 0 for a net without wires."""
    wire = net.getWire()
    if wire is None:
        return 0
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    top = 0
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None:
            top = max(top, layer.getRoutingLevel())
    return top


def nearest_pin(net, x, y):
    return min(math.hypot(center(iterm.getInst())[0] - x, center(iterm.getInst())[1] - y)
               for iterm in net.getITerms())


def reset_nets(block, register):
    """Nets of the reset register's repeater tree, each with its polarity (True where the net is
    high during reset) and its driver. The register's QN is low during reset."""
    inst = block.findInst(db_name(register))
    if inst is None:
        raise RewireError(f"no reset register {register}")
    start = inst.findITerm("QN").getNet()
    if start is None:
        raise RewireError(f"{register} drives no net")
    found = [(start, False, inst)]
    stack = [(start, False)]
    while stack:
        net, high = stack.pop()
        for iterm in net.getITerms():
            load = iterm.getInst()
            if not iterm.isInputSignal() or not REPEATER.match(load.getMaster().getName()):
                continue
            out = output_iterm(load).getNet()
            if out is None:
                continue
            polarity = high != bool(INVERTER.match(load.getMaster().getName()))
            found.append((out, polarity, load))
            stack.append((out, polarity))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_in", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--top-layer", required=True)
    args = parser.parse_args()

    change = json.load(open(args.change))
    db, block = load(args.def_in)
    dbu = block.getDbUnitsPerMicron()
    top_layer = db.getTech().findLayer(args.top_layer)
    if top_layer is None or top_layer.getRoutingLevel() == 0:
        raise RewireError(f"{args.top_layer} is no routing layer")
    top = top_layer.getRoutingLevel()
    cells_before = {plain(inst.getName()): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
                    for inst in block.getInsts()}

    # spare clusters
    clusters = {}
    for inst in block.getInsts():
        match = SPARE.match(plain(inst.getName()))
        if match:
            key = (int(match.group(1)), int(match.group(2)))
            clusters.setdefault(key, {}).setdefault(match.group(3), []).append(inst)
    if not clusters:
        raise RewireError("the start layout holds no spare cells")
    for key, kinds in clusters.items():
        tielo = block.findNet(f"spare_{key[0]}_{key[1]}_tielo")
        if tielo is None or len(kinds.get("tielo", [])) != 1 or len(kinds.get("tiehi", [])) != 1:
            raise RewireError(f"cluster {key} lacks its tie cells or tie net")
        for inst in kinds.get(GATE_KIND, []):
            tied = all(iterm.getNet() == tielo for iterm in inst.getITerms() if iterm.isInputSignal())
            unused = output_iterm(inst).getNet() is None
            if not (tied and unused):
                raise RewireError(f"spare {plain(inst.getName())} is already in use")
    free = {key: sorted(kinds.get(GATE_KIND, []), key=lambda inst: plain(inst.getName()))
            for key, kinds in clusters.items()}
    counts_before = {}
    for kinds in clusters.values():
        for kind, insts in kinds.items():
            counts_before[kind] = counts_before.get(kind, 0) + len(insts)

    tree = reset_nets(block, change["reset_register"])
    print(f"rewire: reset register {change['reset_register']} drives {len(tree)} nets through its repeaters")

    touched = set()
    used = {}
    rows = []
    for entry in change["registers"]:
        name, reset = entry["name"], int(entry["reset"])
        register = block.findInst(db_name(name))
        if register is None:
            raise RewireError(f"no register {name}")
        d_pin = register.findITerm("D")
        old = d_pin.getNet()
        if old is None:
            raise RewireError(f"{name} has no net on D")

        # nearest cluster with a free gate
        rx, ry = center(register)
        candidates = sorted((math.hypot(center(insts[0])[0] - rx, center(insts[0])[1] - ry), key)
                            for key, insts in free.items() if insts)
        if not candidates:
            raise RewireError(f"no free {GATE_KIND} spare is left for {name}")
        _, key = candidates[0]
        gate = free[key].pop(0)
        gx, gy = center(gate)
        kinds = clusters[key]
        tielo = block.findNet(f"spare_{key[0]}_{key[1]}_tielo")

        # Reset of the wanted polarity. Its net is routed again as a whole, so the net with the
        # fewest pins is taken, the nearest first among equals, and only nets that lie at or below
        # the ECO's top layer, which keeps the masks above it unchanged.
        polarity = reset == 1
        choices = [(net.getITermCount(), nearest_pin(net, gx, gy), net, driver)
                   for net, high, driver in tree if high == polarity and top_level(net) <= top]
        if not choices:
            raise RewireError(f"the reset tree has no net at or below {args.top_layer} that is "
                              f"{'high' if polarity else 'low'} in reset")
        _, reset_distance, reset_net, reset_driver = min(choices, key=lambda item: item[:2])

        output = odb.dbNet_create(block, f"{plain(gate.getName())}_y")
        d_pin.disconnect()
        d_pin.connect(output)
        output_iterm(gate).connect(output)
        pins = {iterm.getMTerm().getName(): iterm for iterm in gate.getITerms()}
        pins["A1"].disconnect()
        pins["A1"].connect(old)
        if reset == 1:
            for pin, net in (("A2", old), ("B1", reset_net), ("B2", reset_net)):
                pins[pin].disconnect()
                pins[pin].connect(net)
        else:
            pins["A2"].disconnect()
            pins["A2"].connect(reset_net)
        for net in (old, output, reset_net, tielo):
            touched.add(plain(net.getName()))
        used.setdefault(GATE_KIND, 0)
        used[GATE_KIND] += 1

        distance = math.hypot(gx - rx, gy - ry) / dbu
        reset_distance /= dbu
        rows.append((name, 1 - reset, reset, plain(gate.getName()), key, distance,
                     plain(reset_net.getName()), reset_distance, plain(old.getName())))

    # every net that is routed again must lie at or below the top layer already
    for name in sorted(touched):
        level = top_level(block.findNet(name))
        if level > top:
            raise RewireError(f"touched net {name} is routed above {args.top_layer} (level {level})")

    # nothing placed, sized or removed
    cells_after = {plain(inst.getName()): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
                   for inst in block.getInsts()}
    if cells_after != cells_before:
        raise RewireError("the cells differ from the start layout")

    with open(args.report, "w") as report:
        report.write("register\told reset\tnew reset\tspare\tcluster\tdistance um\treset net\tnearest reset pin um\told D net\n")
        for name, old_reset, new_reset, gate, key, distance, net, reset_distance, old_net in rows:
            report.write(f"{name}\t{old_reset}\t{new_reset}\t{gate}\t{key[0]}_{key[1]}\t{distance:.2f}\t{net}\t"
                         f"{reset_distance:.2f}\t{old_net}\n")
        report.write("\nspare type\tbefore\tused\tleft\n")
        for kind in sorted(counts_before):
            taken = used.get(kind, 0)
            report.write(f"{kind}\t{counts_before[kind]}\t{taken}\t{counts_before[kind] - taken}\n")
    with open(args.nets, "w") as handle:
        handle.write("\n".join(sorted(touched)) + "\n")
    odb.write_def(block, args.out)

    for row in rows:
        print(f"rewire: {row[0]} reset {row[1]} -> {row[2]} by {row[3]}, {row[5]:.2f} um from the register, "
              f"reset from {row[6]} (nearest pin {row[7]:.2f} um)")
    print(f"rewire: {len(rows)} spare gates used, {len(touched)} nets touched, "
          f"no cell added, moved or removed")


try:
    main()
except Exception as error:
    print(f"rewire: FAIL {error}")
    sys.exit(1)
sys.exit(0)
