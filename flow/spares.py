import argparse
import bisect
import math
import os
import sys

import odb

MAX_DISTANCE = 20.0
SAMPLE_STEP = 0.5
# Rows narrower than this are left out of the spread: the 0.49 um strip between the east SRAM and
# the core edge holds only end caps, and no spare fits there.
MIN_ROW_WIDTH = 1.0
CLUSTER_RADIUS = 8.0
TIE_LOW_OUTPUT = "L"
TIE_HIGH_OUTPUT = "H"
CLOCK_PORT = "clk"

# One cluster, widest cells first. The kit has no 2:1 mux, so an AO22 with one of the inverters
# on its select stands in.
CLUSTER = [
    ("flop", "SDFHx1_ASAP7_75t_L", 2),
    ("xor", "XOR2x1_ASAP7_75t_L", 1),
    ("xnor", "XNOR2x1_ASAP7_75t_L", 1),
    ("aoi", "AOI22x1_ASAP7_75t_L", 1),
    ("ao", "AO22x1_ASAP7_75t_L", 2),
    ("nand", "NAND2x1_ASAP7_75t_L", 3),
    ("nor", "NOR2x1_ASAP7_75t_L", 3),
    ("buf", "BUFx2_ASAP7_75t_L", 2),
    ("inv", "INVx1_ASAP7_75t_L", 3),
    ("tiehi", "TIEHIx1_ASAP7_75t_L", 1),
    ("tielo", "TIELOx1_ASAP7_75t_L", 1),
]


class SpareError(Exception):
    pass


class Row:
    def __init__(self, row):
        self.x, self.y = row.getOrigin()
        self.sites = row.getSiteCount()
        self.step = row.getSpacing()
        self.height = row.getSite().getHeight()
        self.orient = row.getOrient()
        self.right = self.x + self.sites * self.step
        self.used = bytearray(self.sites)

    def mark(self, lx, ux):
        first = max(0, (lx - self.x) // self.step)
        last = min(self.sites, -(-(ux - self.x) // self.step))
        if first < last:
            self.used[first:last] = b"\x01" * (last - first)

    def nearest_free(self, target_x, target_y, width, limit):
        count = width // self.step
        dy = self.y + self.height / 2 - target_y
        ideal = round((target_x - width / 2 - self.x) / self.step)
        best = None
        for offset in range(self.sites):
            if offset * self.step > limit:
                break
            for start in {ideal - offset, ideal + offset}:
                if start < 0 or start + count > self.sites or self.used.find(1, start, start + count) >= 0:
                    continue
                dx = self.x + start * self.step + width / 2 - target_x
                distance = math.hypot(dx, dy)
                if best is None or distance < best[1]:
                    best = (start, distance)
            if best is not None:
                break
        return best


def load(def_path):
    if not os.path.isfile(def_path):
        raise SpareError(f"no DEF at {def_path}")
    lefs = os.environ.get("KIT_LEFS", "").split()
    if not lefs:
        raise SpareError("KIT_LEFS names no LEF")
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), def_path)
    if chip is None or chip.getBlock() is None:
        raise SpareError(f"{def_path} could not be read")
    return db, chip.getBlock()


def nearest_point(rows, x, y):
    best = None
    for row in rows:
        px = min(max(x, row.x), row.right)
        py = min(max(y, row.y), row.y + row.height)
        distance = math.hypot(px - x, py - y)
        if best is None or distance < best[0]:
            best = (distance, px, py)
    return best[1], best[2]


def worst_distance(samples, points):
    worst = (0.0, None)
    for x, y in samples:
        nearest = min((x - px) ** 2 + (y - py) ** 2 for px, py in points)
        if nearest > worst[0]:
            worst = (nearest, (x, y))
    return math.sqrt(worst[0]), worst[1]


def choose_grid(core, rows, samples, dbu, margin):
    # Grids are tried from the fewest points up. A point inside a macro or its halo moves to the
    # nearest row, which puts the top grid row's clusters into the channels between the SRAMs.
    # The margin leaves room for the cluster's centre, which lands up to a few sites off its point.
    width = core.dx() / dbu
    height = core.dy() / dbu
    candidates = []
    for columns in range(1, 41):
        for grid_rows in range(1, 41):
            half_diagonal = math.hypot(width / columns, height / grid_rows) / 2
            if half_diagonal <= MAX_DISTANCE:
                candidates.append((columns * grid_rows, half_diagonal, columns, grid_rows))
    for _, _, columns, grid_rows in sorted(candidates):
        points = {}
        for column in range(columns):
            for grid_row in range(grid_rows):
                x = core.xMin() + (column + 0.5) * core.dx() / columns
                y = core.yMin() + (grid_row + 0.5) * core.dy() / grid_rows
                points[(column, grid_row)] = nearest_point(rows, x, y)
        worst, _ = worst_distance(samples, [(x / dbu, y / dbu) for x, y in points.values()])
        print(f"spares: grid of {columns} x {grid_rows} leaves {worst:.2f} um")
        if worst <= MAX_DISTANCE - margin:
            return columns, grid_rows, points
    raise SpareError(f"no grid up to 40 x 40 keeps every sample within {MAX_DISTANCE} um")


def place_cell(rows_by_y, ys, master, target, radius):
    width = master.getWidth()
    x, y = target
    best = None
    low = bisect.bisect_left(ys, y - radius - master.getHeight())
    for row_y in ys[low:bisect.bisect_right(ys, y + radius)]:
        for row in rows_by_y[row_y]:
            found = row.nearest_free(x, y, width, radius)
            if found and found[1] <= radius and (best is None or found[1] < best[2]):
                best = (row, found[0], found[1])
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def-in", required=True)
    parser.add_argument("--def-out", required=True)
    parser.add_argument("--margin", type=float, default=0.0, help="um kept under the distance limit by the grid")
    args = parser.parse_args()

    db, block = load(args.def_in)
    dbu = block.getDbUnitsPerMicron()
    if any(inst.getName().startswith("spare_") for inst in block.getInsts()):
        raise SpareError(f"{args.def_in} already holds spare cells")

    design_cells = sum(1 for inst in block.getInsts()
                       if inst.getMaster().isCore() and inst.getMaster().getType() != "CORE_WELLTAP")

    # masters
    masters = {}
    for kind, name, _ in CLUSTER:
        master = db.findMaster(name)
        if master is None:
            raise SpareError(f"the kit LEFs have no {name}")
        masters[kind] = master

    # rows and their used sites
    rows = [Row(row) for row in block.getRows()]
    rows = [row for row in rows if row.right - row.x >= MIN_ROW_WIDTH * dbu]
    rows_by_y = {}
    for row in rows:
        rows_by_y.setdefault(row.y, []).append(row)
    ys = sorted(rows_by_y)
    boxes = [inst.getBBox() for inst in block.getInsts() if inst.isPlaced()]
    boxes += [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    for box in boxes:
        low = bisect.bisect_right(ys, box.yMin() - rows[0].height)
        for row_y in ys[low:bisect.bisect_left(ys, box.yMax())]:
            for row in rows_by_y[row_y]:
                row.mark(box.xMin(), box.xMax())

    # samples of the row area
    samples = set()
    step = int(SAMPLE_STEP * dbu)
    for row in rows:
        xs = list(range(row.x, row.right, step)) + [row.right]
        for y in (row.y, row.y + row.height):
            samples.update((x / dbu, y / dbu) for x in xs)
    samples = sorted(samples)
    core = block.getCoreArea()
    columns, grid_rows, points = choose_grid(core, rows, samples, dbu, args.margin)
    print(f"spares: grid of {columns} columns x {grid_rows} rows, pitch {core.dx() / dbu / columns:.2f} x "
          f"{core.dy() / dbu / grid_rows:.2f} um, {len(samples)} samples of {len(rows)} rows "
          f"(rows under {MIN_ROW_WIDTH} um left out)")

    # supply nets
    supply = {}
    for net in block.getNets():
        if net.isSpecial() and net.getSigType() in ("POWER", "GROUND"):
            supply.setdefault(net.getSigType(), net)
    if set(supply) != {"POWER", "GROUND"}:
        raise SpareError("the DEF has no special POWER and GROUND nets")
    clock_port = block.findBTerm(CLOCK_PORT)
    if clock_port is None or clock_port.getNet() is None:
        raise SpareError(f"no net on the port {CLOCK_PORT}")
    clock_net = clock_port.getNet()

    # clusters
    centres = []
    spread = 0.0
    counts = {kind: 0 for kind, _, _ in CLUSTER}
    for (column, grid_row), target in sorted(points.items()):
        prefix = f"spare_{column}_{grid_row}"
        tie_net = odb.dbNet_create(block, f"{prefix}_tielo")
        high_net = odb.dbNet_create(block, f"{prefix}_tiehi")
        cells = []
        for kind, _, number in CLUSTER:
            master = masters[kind]
            for index in range(number):
                found = place_cell(rows_by_y, ys, master, target, CLUSTER_RADIUS * dbu)
                if found is None:
                    raise SpareError(f"{prefix}: no free sites for {master.getName()} within "
                                     f"{CLUSTER_RADIUS} um of ({target[0] / dbu:.2f}, {target[1] / dbu:.2f})")
                row, start, distance = found
                inst = odb.dbInst_create(block, master, f"{prefix}_{kind}{index}")
                inst.setOrient(row.orient)
                inst.setLocation(row.x + start * row.step, row.y)
                # fixed, so that the router's legalization keeps the spares where they were measured
                inst.setPlacementStatus("FIRM")
                row.mark(row.x + start * row.step, row.x + start * row.step + master.getWidth())
                spread = max(spread, distance / dbu)
                counts[kind] += 1
                cells.append((kind, inst))

        # The flops are clocked from the tree, which balances them with the registers. Every
        # other input is tied low, but for one NAND input on the tie-high, so that the tie-high
        # drives a pin and stays in the netlist.
        for kind, inst in cells:
            for iterm in inst.getITerms():
                mterm = iterm.getMTerm()
                sig_type = mterm.getSigType()
                if sig_type in supply:
                    iterm.connect(supply[sig_type])
                elif kind == "tielo" and mterm.getName() == TIE_LOW_OUTPUT:
                    iterm.connect(tie_net)
                elif kind == "tiehi" and mterm.getName() == TIE_HIGH_OUTPUT:
                    iterm.connect(high_net)
                elif kind == "flop" and sig_type == "CLOCK":
                    iterm.connect(clock_net)
                elif kind == "nand" and inst.getName().endswith("nand0") and mterm.getName() == "B":
                    iterm.connect(high_net)
                elif kind not in ("tielo", "tiehi") and iterm.isInputSignal():
                    iterm.connect(tie_net)
        boxes = [inst.getBBox() for _, inst in cells]
        centres.append((sum(box.xMin() + box.xMax() for box in boxes) / 2 / len(boxes) / dbu,
                        sum(box.yMin() + box.yMax() for box in boxes) / 2 / len(boxes) / dbu))

    # report
    total = sum(counts.values())
    worst, where = worst_distance(samples, centres)
    print(f"spares: {len(centres)} clusters of {total // len(centres)} cells, "
          f"farthest cell {spread:.2f} um from its grid point")
    for kind, name, _ in CLUSTER:
        print(f"spares: {kind:6s} {name:22s} {counts[kind]:5d}")
    print(f"spares: {total} cells, {100.0 * total / design_cells:.2f}% of the {design_cells} placed cells "
          f"without fill, taps and macros")
    print(f"spares: worst distance {worst:.2f} um at ({where[0]:.2f}, {where[1]:.2f}) to the nearest "
          f"cluster centre, limit {MAX_DISTANCE} um")
    if worst > MAX_DISTANCE:
        raise SpareError(f"worst distance {worst:.2f} um is over {MAX_DISTANCE} um")

    odb.write_def(block, args.def_out)
    print(f"spares: written to {args.def_out}")


try:
    main()
except Exception as error:
    print(f"spares: FAIL {error}")
    sys.exit(1)
sys.exit(0)
