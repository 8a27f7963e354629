import argparse
import math
import os
import re
import sys
from collections import Counter

import odb

UTILIZATION_TOLERANCE = 0.5
UTILIZATION_GROWTH = 2.0
ASPECT_TOLERANCE = 0.005
CHANNEL_RANGE = (0.8, 1.6)
CLOCK_PIN_TOLERANCE = 1.0
SLOT_TOLERANCE = 2.0
SOUTH_PORTS = re.compile(r"^(clk|rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")
METALS = [f"M{n}" for n in range(1, 10)]
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
REGISTER = re.compile(r"^(SDF|DFF)")

# spare cells; the cluster count is the level's setting spare_clusters
SPARE_MIX = {
    "SDFHx1_ASAP7_75t_L": 2,
    "XOR2x1_ASAP7_75t_L": 1,
    "XNOR2x1_ASAP7_75t_L": 1,
    "AOI22x1_ASAP7_75t_L": 1,
    "AO22x1_ASAP7_75t_L": 2,
    "NAND2x1_ASAP7_75t_L": 3,
    "NOR2x1_ASAP7_75t_L": 3,
    "BUFx2_ASAP7_75t_L": 2,
    "INVx1_ASAP7_75t_L": 3,
    "TIEHIx1_ASAP7_75t_L": 1,
    "TIELOx1_ASAP7_75t_L": 1,
}
SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_([a-z]+)(\d+)$")
SPARE_DISTANCE = 20.0
SPARE_SAMPLE_STEP = 0.5
SPARE_MIN_ROW_WIDTH = 1.0

results = []
pending = set()
used_spares = set()
listed = []


def report(name, ok, detail, key=None):
    """An item that fails under a key of the open items (signoff/pending) is printed as pending and
    does not fail the check; one that passes under a listed key fails, so that the row is removed."""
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


def read_pending(path):
    """Keys without a colon are the project's own open items."""
    keys = set()
    for line in open(path):
        key = line.split()[0] if line.strip() and not line.startswith("#") else None
        if key and ":" not in key:
            keys.add(key)
    return keys


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if not match:
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
            value = match.group(2)
            settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    return settings


def load_block(def_path, settings):
    if not os.path.isfile(def_path):
        raise FileNotFoundError(f"no DEF at {def_path}")
    db = odb.dbDatabase.create()
    for lef in os.environ["KIT_LEFS"].split():
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), def_path)
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{def_path} could not be read")
    return chip.getBlock()


def plain(name):
    return name.replace("\\", "")


def utilization(block):
    core = block.getCoreArea()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        # fill cells take no part in the utilization
        if master.getType() == "CORE_SPACER":
            continue
        used += master.getWidth() * master.getHeight()
    return 100.0 * used / (core.dx() * core.dy())


def check_outline(block, settings):
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    target = float(settings["die_aspect"])
    report("outline", abs(aspect / target - 1) <= ASPECT_TOLERANCE,
           f"die {die.dx() / 1000:.3f} x {die.dy() / 1000:.3f} um, aspect {aspect:.4f} (target {target})")


def check_utilization(start_block, placed_block, settings):
    target = float(settings["core_utilization"])
    start = utilization(start_block)
    report("starting utilization", abs(start - target) <= UTILIZATION_TOLERANCE,
           f"{start:.2f}% of the core after the scan swap (target {target}% +-{UTILIZATION_TOLERANCE})")
    placed = utilization(placed_block)
    report("placed utilization", start <= placed <= start + UTILIZATION_GROWTH,
           f"{placed:.2f}% in the layout checked (at most {UTILIZATION_GROWTH} points over the start)",
           key=f"utilization-growth-{settings['level']}" if settings.get("level") else "utilization-growth")


def macros_of(block, settings):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() == settings["macro_master"]]


def check_macros(block, settings):
    core = block.getCoreArea()
    macros = macros_of(block, settings)
    report("macro count", len(macros) == 9, f"{len(macros)} instances of {settings['macro_master']}")

    bad = [f"{plain(m.getName())} {m.getOrient()}" for m in macros if m.getOrient() not in ("R0", "MY")]
    report("macro orientation", not bad and macros, "all R0 or MY" if not bad else ", ".join(bad))

    bad = [plain(m.getName()) for m in macros if not m.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")]
    report("macro fixed", not bad and macros, "all fixed" if not bad else "not fixed: " + ", ".join(bad))

    bad = [plain(m.getName()) for m in macros if m.getBBox().yMax() != core.yMax()]
    report("macros flush north", not bad and macros,
           "top edges on the core's north edge" if not bad else "off the edge: " + ", ".join(bad))

    cov = [m for m in macros if "u_cov_store." in m.getName()]
    factor = [m for m in macros if "u_factor_store." in m.getName()]
    west_of = cov and factor and max(m.getBBox().xMax() for m in cov) <= min(m.getBBox().xMin() for m in factor)
    report("macro groups", len(cov) == 5 and len(factor) == 4 and bool(west_of),
           f"{len(cov)} covariance SRAMs west of {len(factor)} factor SRAMs" if west_of
           else "covariance SRAMs are not all west of the factor SRAMs")

    # each pin edge (west in R0, east in MY) faces a channel, and two facing pin edges make a pair
    nominal = float(settings["sram_channel"])
    row = sorted(macros, key=lambda m: m.getBBox().xMin())
    bad = []
    pairs = 0
    for index, macro in enumerate(row):
        box = macro.getBBox()
        if macro.getOrient() == "MY":
            edge = row[index + 1].getBBox().xMin() if index + 1 < len(row) else core.xMax()
            gap = (edge - box.xMax()) / 1000
            if index + 1 < len(row) and row[index + 1].getOrient() == "R0":
                pairs += 1
        else:
            edge = row[index - 1].getBBox().xMax() if index > 0 else core.xMin()
            gap = (box.xMin() - edge) / 1000
        if not CHANNEL_RANGE[0] * nominal <= gap <= CHANNEL_RANGE[1] * nominal:
            bad.append(f"{plain(macro.getName())} faces {gap:.2f} um")
    report("macro channels", not bad and pairs == 4,
           f"{pairs} pairs, every pin edge faces a channel of {CHANNEL_RANGE[0] * nominal:.1f} to "
           f"{CHANNEL_RANGE[1] * nominal:.1f} um" if not bad else "; ".join(bad))


def check_keepouts(block, settings):
    halo = round(float(settings["sram_halo"]) * 1000)
    zones = []
    for macro in macros_of(block, settings):
        box = macro.getBBox()
        zones.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    bad = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for lx, ly, ux, uy in zones:
            if box.xMin() < ux and box.xMax() > lx and box.yMin() < uy and box.yMax() > ly:
                bad.append(plain(inst.getName()))
                break
    report("keep-outs", not bad,
           f"no cell within {halo / 1000} um of an SRAM" if not bad
           else f"{len(bad)} cells inside, such as {', '.join(bad[:5])}")


def check_pins(block, settings):
    die = block.getDieArea()
    sram_bottom = min((m.getBBox().yMin() for m in macros_of(block, settings)), default=die.yMax())
    bad = []
    unplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = plain(bterm.getName())
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            unplaced.append(name)
            continue
        box = boxes[0]
        layer = box.getTechLayer().getName()
        if box.xMin() == die.xMin():
            side = "west"
        elif box.xMax() == die.xMax():
            side = "east"
        elif box.yMin() == die.yMin():
            side = "south"
        else:
            side = "north"
        if name.startswith("s_axis_"):
            want, want_layer = "west", settings["pin_layer_west_east"]
        elif name.startswith("m_axis_"):
            want, want_layer = "east", settings["pin_layer_west_east"]
        elif SOUTH_PORTS.match(name):
            want, want_layer = "south", settings["pin_layer_south"]
        else:
            want, want_layer = "none", ""
        if side != want or layer != want_layer:
            bad.append(f"{name} on the {side} edge in {layer}")
        elif side in ("west", "east") and box.yMax() > sram_bottom:
            bad.append(f"{name} beside the SRAMs")
        if name == "clk":
            offset = abs((box.xMin() + box.xMax()) / 2 - (die.xMin() + die.xMax()) / 2) / 1000
            if offset > CLOCK_PIN_TOLERANCE:
                bad.append(f"clk {offset:.2f} um from the south midpoint")
    report("pin sides", not bad and not unplaced,
           "streams west and east below the SRAMs, clock, reset and scan south, clk at the midpoint"
           if not bad and not unplaced else "; ".join(bad[:8] + [f"{len(unplaced)} unplaced"]))


def check_layers(block, settings):
    def span(value):
        low, high = value.split("-")
        return METALS.index(low), METALS.index(high)

    signal = span(settings["signal_layers"])
    clock = span(settings["clock_layers"])
    top = METALS.index("M7")
    report("routing layers", signal[1] <= top and clock[1] <= top and signal[0] >= 0,
           f"signals {settings['signal_layers']}, clocks {settings['clock_layers']}, within M1-M7")

    supply_layer = settings["supply_pin_layer"]
    bad = []
    found = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        found += 1
        layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
        if layers != {supply_layer}:
            bad.append(f"{bterm.getName()} on {sorted(layers)}")
    report("supply pins", found == 2 and not bad and supply_layer == "M9",
           f"VDD and VSS pins on {supply_layer} only" if found == 2 and not bad
           else f"{found} supply ports; " + "; ".join(bad))


def loads_through_buffers(net, inverted=False):
    """Input pins and output ports that a net reaches through buffers and inverters, each with
    whether an odd number of inverters lies on the way."""
    pins = []
    ports = []
    if net is None:
        return pins, ports
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        name = inst.getMaster().getName()
        if REPEATER.match(name):
            output = [it for it in inst.getITerms() if it.isOutputSignal()]
            more_pins, more_ports = loads_through_buffers(
                output[0].getNet() if output else None, inverted != ("INV" in name))
            pins += more_pins
            ports += more_ports
        else:
            pins.append((iterm, inverted))
    ports += [plain(bterm.getName()) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return pins, ports


def is_synchronizer(inst):
    master = inst.getMaster()
    return "reset_sync" in inst.getName() or any(
        mterm.getName() in ("SETN", "RESETN") for mterm in master.getMTerms())


def is_spare(inst):
    # a spare register is clocked from the tree but holds D, SI and SE low, out of the chains, until
    # a metal change uses it
    if not inst.getName().startswith("spare_"):
        return False
    for pin in ("D", "SI", "SE"):
        iterm = inst.findITerm(pin)
        net = iterm.getNet() if iterm else None
        drivers = [it.getInst().getMaster().getName() for it in net.getITerms() if it.isOutputSignal()] if net else []
        if len(drivers) != 1 or not drivers[0].startswith("TIELO"):
            return False
    return True


def check_chains(block, settings):
    count = int(settings["scan_chains"])
    spares = {inst.getName() for inst in block.getInsts() if is_spare(inst)}
    scan_flops = {inst.getName() for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("SDFH")} - spares
    on_chain = {}
    lengths = []
    problems = []
    for chain in range(count):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        if bterm is None or bterm.getNet() is None:
            problems.append(f"scan_in[{chain}] missing or unconnected")
            continue
        net = bterm.getNet()
        length = 0
        last = None
        while True:
            pins, ports = loads_through_buffers(net)
            ports = [port for port in ports if port.startswith("scan_out[")]
            scan_inputs = [pin for pin, _ in pins if pin.getMTerm().getName() == "SI"]
            if ports:
                if ports != [f"scan_out[{chain}]"] or scan_inputs:
                    problems.append(f"chain {chain} ends at {ports} after {length} registers")
                break
            if len(scan_inputs) != 1:
                problems.append(f"chain {chain} branches or stops after {length} registers")
                break
            last = scan_inputs[0].getInst()
            if last.getName() in on_chain:
                problems.append(f"chain {chain} meets {plain(last.getName())} again")
                break
            on_chain[last.getName()] = chain
            length += 1
            qn = last.findITerm("QN")
            net = qn.getNet() if qn else None
        lengths.append(length)
        if last is not None and is_synchronizer(last):
            problems.append(f"chain {chain} ends on the synchronizer register {plain(last.getName())}")

    missing = scan_flops - set(on_chain)
    if missing:
        problems.append(f"{len(missing)} scan registers on no chain, such as {plain(sorted(missing)[0])}")
    balanced = lengths and max(lengths) - min(lengths) <= 1
    report("scan chains", len(lengths) == count and balanced and not problems,
           f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} registers, "
           f"{len(on_chain)} of {len(scan_flops)} scan registers" + (f", {len(spares)} spare registers left out" if spares else "")
           + ("; " + "; ".join(problems[:6]) if problems else ""))

    enable = block.findBTerm(settings["scan_enable_port"])
    pins, _ = loads_through_buffers(enable.getNet() if enable else None)
    enabled = {pin.getInst().getName() for pin, inverted in pins
               if pin.getMTerm().getName() == "SE" and not inverted}
    report("scan enable", enabled >= scan_flops,
           f"{len(enabled & scan_flops)} of {len(scan_flops)} scan registers take SE from {settings['scan_enable_port']}")

    plain_flops = [plain(inst.getName()) for inst in block.getInsts()
                   if inst.getMaster().getName().startswith("DFF") and not is_synchronizer(inst)]
    report("scan coverage", not plain_flops,
           "every register outside the synchronizer is a scan register" if not plain_flops
           else f"{len(plain_flops)} plain registers, such as {', '.join(plain_flops[:3])}")
    return on_chain


def check_slots(block, slot_path):
    slots = {}
    with open(slot_path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 7:
                raise ValueError(f"{slot_path}:{number}: unparsed line: {line.strip()}")
            slots[fields[0]] = (float(fields[1]), float(fields[2]))
    insts = {plain(inst.getName()): inst for inst in block.getInsts()}
    far = []
    missing = []
    for name, (x, y) in slots.items():
        inst = insts.get(name)
        if inst is None:
            missing.append(name)
            continue
        lx, ly = (value / 1000 for value in inst.getLocation())
        distance = ((lx - x) ** 2 + (ly - y) ** 2) ** 0.5
        if distance > SLOT_TOLERANCE:
            far.append(f"{name} {distance:.2f} um")
    report("bit slices", slots and not far and not missing,
           f"{len(slots)} sliced registers within {SLOT_TOLERANCE} um of their slots"
           + (f"; {len(far)} farther, such as {', '.join(far[:3])}" if far else "")
           + (f"; {len(missing)} missing, such as {', '.join(missing[:3])}" if missing else ""))


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2000, (box.yMin() + box.yMax()) / 2000


def check_fetch(block, settings):
    fetch = [inst for inst in block.getInsts() if plain(inst.getName()).startswith("u_factor_fetch.")]
    srams = [m for m in macros_of(block, settings) if plain(m.getName()).startswith("u_factor_store.")]
    lanes = [inst for inst in block.getInsts()
             if re.match(r"^gen_lane\[\d+\]\.", plain(inst.getName())) and REGISTER.match(inst.getMaster().getName())
             and inst.isPlaced()]
    if not fetch or len(srams) != 4 or not lanes:
        report("fetch placement", False,
               f"{len(fetch)} cells of u_factor_fetch, {len(srams)} factor SRAMs, {len(lanes)} placed lane registers")
        return

    points = [centre(inst) for inst in fetch]
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    left = min(m.getBBox().xMin() for m in srams) / 1000
    right = max(m.getBBox().xMax() for m in srams) / 1000
    top = min(m.getBBox().yMin() for m in srams) / 1000
    bottom = max(inst.getBBox().yMax() for inst in lanes) / 1000
    report("fetch placement", left <= x <= right and bottom < y < top,
           f"centroid of {len(fetch)} u_factor_fetch cells at ({x:.2f}, {y:.2f}) um, box x {left:.2f} to {right:.2f} "
           f"(factor SRAMs) and y {bottom:.2f} (top of the {len(lanes)} lane registers) to {top:.2f} um (SRAM bottom)")


# Rows under a micron, such as the strip east of the last SRAM, hold only end caps and are left
# out, as where the spares are placed.
def row_samples(block):
    samples = set()
    dbu = block.getDbUnitsPerMicron()
    step = int(SPARE_SAMPLE_STEP * dbu)
    for row in block.getRows():
        x, y = row.getOrigin()
        right = x + row.getSiteCount() * row.getSpacing()
        if right - x < SPARE_MIN_ROW_WIDTH * dbu:
            continue
        xs = list(range(x, right, step)) + [right]
        for edge in (y, y + row.getSite().getHeight()):
            samples.update((value / dbu, edge / dbu) for value in xs)
    return sorted(samples)


def check_spares(block, settings, on_chain):
    spares = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]
    clusters = {}
    strays = []
    for inst in spares:
        match = SPARE_NAME.match(inst.getName())
        if match:
            clusters.setdefault((int(match.group(1)), int(match.group(2))), []).append(inst)
        else:
            strays.append(inst)
    columns = 1 + max((column for column, _ in clusters), default=-1)
    rows = 1 + max((row for _, row in clusters), default=-1)
    total = sum(SPARE_MIX.values())
    expected = int(settings["spare_clusters"])
    full_grid = len(clusters) == columns * rows
    report("spare count", len(spares) == expected * total and len(clusters) == expected and full_grid
           and not strays,
           f"{len(spares)} cells named spare_* (exactly {expected * total}), {len(clusters)} clusters "
           f"(exactly {expected}) on a grid of {columns} x {rows}" + ("" if full_grid else " with gaps")
           + (f"; {len(strays)} outside the cluster names, such as "
              + ", ".join(f"{plain(inst.getName())} {inst.getMaster().getName()}" for inst in strays[:3])
              if strays else ""))

    wrong = []
    for (column, row), cells in sorted(clusters.items()):
        mix = Counter(inst.getMaster().getName() for inst in cells)
        if mix != Counter(SPARE_MIX):
            difference = (mix - Counter(SPARE_MIX)) + (Counter(SPARE_MIX) - mix)
            wrong.append(f"spare_{column}_{row} differs in {', '.join(sorted(difference))}")
    report("spare mix", clusters and not wrong,
           f"every cluster holds the {total} cells of the mix" if not wrong
           else f"{len(wrong)} clusters off the mix: " + "; ".join(wrong[:4]))

    # Inputs stay on the cluster's own tie cells and the flops on the tree, so that neither is
    # taken out of the netlist. Outputs are left open.
    clock_port = block.findBTerm("clk")
    clock_pins, _ = loads_through_buffers(clock_port.getNet() if clock_port else None)
    clocked = {(pin.getInst().getName(), pin.getMTerm().getName()) for pin, inverted in clock_pins if not inverted}
    untied = []
    unclocked = []
    idle_ties = []
    for (column, row), cells in sorted(clusters.items()):
        ties = {f"spare_{column}_{row}_tielo0", f"spare_{column}_{row}_tiehi0"}
        for inst in cells:
            for iterm in inst.getITerms():
                mterm = iterm.getMTerm()
                if mterm.getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                pin = f"{plain(inst.getName())}/{mterm.getName()}"
                if inst.getName() in ties:
                    if net is None or not any(it.isInputSignal() for it in net.getITerms()):
                        idle_ties.append(pin)
                    continue
                if not iterm.isInputSignal():
                    continue
                if plain(inst.getName()) in used_spares:
                    continue
                if mterm.getSigType() == "CLOCK":
                    drivers = [it for it in net.getITerms() if it.isOutputSignal()] if net else []
                    driver = drivers[0].getInst().getMaster().getName() if drivers else ""
                    if (inst.getName(), mterm.getName()) not in clocked or not driver.startswith("BUF"):
                        unclocked.append(f"{pin} on {plain(net.getName()) if net else 'no net'} from "
                                         + (driver or "no cell"))
                    continue
                drivers = [it.getInst() for it in net.getITerms() if it.isOutputSignal()] if net else []
                if len(drivers) != 1 or drivers[0].getName() not in ties:
                    source = plain(drivers[0].getName()) if drivers else "nothing"
                    untied.append(f"{pin} on {plain(net.getName()) if net else 'no net'} from {source}")
    report("spare ties", clusters and not untied and not idle_ties,
           "every input on its cluster's TIELO or TIEHI net, each of which drives a spare input"
           + (f"; {len(used_spares)} spares that a change uses left out" if used_spares else "")
           if not untied and not idle_ties else
           f"{len(untied)} inputs on other nets, such as {'; '.join(untied[:3])}" if untied
           else f"{len(idle_ties)} tie cells drive nothing, such as {', '.join(idle_ties[:3])}")
    flops = [inst for cells in clusters.values() for inst in cells if inst.getMaster().getName().startswith("SDFH")]
    report("spare clocks", flops and not unclocked,
           f"{len(flops)} spare flops clocked by buffers of the clock tree" if not unclocked
           else f"{len(unclocked)} spare clock pins off the tree, such as {'; '.join(unclocked[:3])}")

    if on_chain is None:
        report("spare scan", False, "the scan chains could not be traced")
    else:
        chained = [plain(inst.getName()) for inst in flops if inst.getName() in on_chain or not is_spare(inst)]
        report("spare scan", flops and not chained,
               f"{len(flops)} spare flops on no chain, D, SI and SE tied low" if not chained
               else f"{len(chained)} spare flops on a chain or not held, such as {', '.join(chained[:3])}")

    centres = []
    for cells in clusters.values():
        points = [centre(inst) for inst in cells]
        centres.append((sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))
    samples = row_samples(block)
    worst, where = 0.0, None
    for x, y in samples:
        nearest = min((x - cx) ** 2 + (y - cy) ** 2 for cx, cy in centres) if centres else math.inf
        if nearest > worst:
            worst, where = nearest, (x, y)
    worst = math.sqrt(worst)
    report("spare spread", centres and samples and worst <= SPARE_DISTANCE,
           f"farthest of {len(samples)} row points {worst:.2f} um from a cluster centre (at most {SPARE_DISTANCE} um)"
           + (f" at ({where[0]:.2f}, {where[1]:.2f})" if where and centres else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--start", required=True, help="DEF after the scan swap")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--slots", required=True, help="slot of each sliced register")
    parser.add_argument("--final", action="store_true", help="judge the spare cells, which follow detailed placement")
    parser.add_argument("--pending", help="open items (signoff/pending); an item under a listed key is pending")
    parser.add_argument("--spares-used", help="spares that a change took into its logic, a name first on each line")
    parser.add_argument("--level", help="the level judged, which names its own open items")
    args = parser.parse_args()

    if args.pending:
        pending.update(read_pending(args.pending))
    if args.spares_used:
        used_spares.update(line.split()[0] for line in open(args.spares_used) if line.strip())
    try:
        settings = read_settings(args.settings)
        settings["level"] = args.level
        start = load_block(args.start, settings)
        placed = load_block(args.placed, settings)
    except Exception as error:
        print(f"FAIL inputs: {error}")
        sys.exit(1)

    traced = []
    checks = [lambda: check_outline(placed, settings),
              lambda: check_utilization(start, placed, settings),
              lambda: check_macros(placed, settings),
              lambda: check_keepouts(placed, settings),
              lambda: check_pins(placed, settings),
              lambda: check_layers(placed, settings),
              lambda: traced.append(check_chains(placed, settings)),
              lambda: check_slots(placed, args.slots),
              lambda: check_fetch(placed, settings)]
    if args.final:
        checks.append(lambda: check_spares(placed, settings, traced[0] if traced else None))
    for check in checks:
        try:
            check()
        except Exception as error:
            report("check error", False, repr(error))

    failed = results.count(False)
    print(f"check_targets: {len(results)} checks, {failed} failed"
          + (f", {len(listed)} pending ({', '.join(sorted(set(listed)))})" if listed else ""))
    sys.exit(1 if failed else 0)


main()
