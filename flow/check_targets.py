import argparse
import os
import re
import sys

import odb

UTILIZATION_TOLERANCE = 0.5
PLACED_GROWTH_LIMIT = 3.0
ASPECT_TOLERANCE = 0.005
CHANNEL_RANGE = (0.8, 1.6)
CLOCK_PIN_TOLERANCE = 1.0
SLOT_TOLERANCE = 2.0
SOUTH_PORTS = re.compile(r"^(clk|rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")
METALS = [f"M{n}" for n in range(1, 10)]
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")

results = []


def report(name, ok, detail):
    results.append(bool(ok))
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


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
    report("placed utilization", start <= placed <= start + PLACED_GROWTH_LIMIT,
           f"{placed:.2f}% in the layout checked (at most {PLACED_GROWTH_LIMIT} points over the start)")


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--start", required=True, help="DEF after the scan swap")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--slots", required=True, help="slot of each sliced register")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        start = load_block(args.start, settings)
        placed = load_block(args.placed, settings)
    except Exception as error:
        print(f"FAIL inputs: {error}")
        sys.exit(1)

    for check in (lambda: check_outline(placed, settings),
                  lambda: check_utilization(start, placed, settings),
                  lambda: check_macros(placed, settings),
                  lambda: check_keepouts(placed, settings),
                  lambda: check_pins(placed, settings),
                  lambda: check_layers(placed, settings),
                  lambda: check_chains(placed, settings),
                  lambda: check_slots(placed, args.slots)):
        try:
            check()
        except Exception as error:
            report("check error", False, repr(error))

    failed = results.count(False)
    print(f"check_targets: {len(results)} checks, {failed} failed")
    sys.exit(1 if failed else 0)


main()
