import argparse
import os
import re
import sys
import tempfile

import klayout.db as kdb

# A mask is one GDS layer number. Its drawing, pin, label and blockage datatypes are compared
# together, and a shape counts as changed where the two layouts differ in area.
NAME = re.compile(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)")


def layer_names(lyp):
    names = {}
    with open(lyp) as handle:
        for number, datatype, name in NAME.findall(handle.read()):
            names.setdefault(int(number), name)
    if not names:
        raise ValueError(f"{lyp} names no layers")
    return names


def read(path):
    if not os.path.isfile(path):
        raise ValueError(f"no GDS at {path}")
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    return layout


def signature(layout, cell):
    parts = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            parts.append((info.layer, info.datatype, tuple(shapes)))
    children = sorted((layout.cell(inst.cell_index).name, str(inst.cplx_trans)) for inst in cell.each_inst())
    return hash((tuple(parts), tuple(children)))


def placements(layout):
    found = {}
    for inst in layout.top_cell().each_inst():
        name = layout.cell(inst.cell_index).name
        found.setdefault(name, []).append(str(inst.cplx_trans) + str(inst.size()))
    return {name: sorted(values) for name, values in found.items()}


def changed_cells(start, final):
    """Cells whose shapes or placements under the top differ. Only their instances, and the top's
    own shapes, can make a layer differ, so the other cells are left out of the comparison."""
    starts, finals = placements(start), placements(final)
    changed = set()
    for name in set(starts) | set(finals):
        if starts.get(name) != finals.get(name):
            changed.add(name)
            continue
        if signature(start, start.cell(name)) != signature(final, final.cell(name)):
            changed.add(name)
    return changed


def region(layout, index, cells):
    top = layout.top_cell()
    result = kdb.Region(top.shapes(index))
    selected = [layout.cell(name).cell_index() for name in cells if layout.has_cell(name)]
    if selected:
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_all_cells()
        shapes.select_cells(selected)
        shapes.min_depth = 1
        result += kdb.Region(shapes)
    return result


def unchanged_near(layout, index, cells, area):
    """Shapes of the cells that did not change, near the given area. They are the same in both
    layouts, so a difference that they cover is no difference of the mask."""
    top = layout.top_cell()
    skip = [layout.cell(name).cell_index() for name in cells if layout.has_cell(name)]
    found = kdb.Region()
    for polygon in area.each():
        shapes = top.begin_shapes_rec_overlapping(index, polygon.bbox().enlarged(1, 1))
        shapes.min_depth = 1
        if skip:
            shapes.unselect_cells(skip)
        found += kdb.Region(shapes)
    return found


def compare(start_path, final_path, names):
    start, final = read(start_path), read(final_path)
    if start.dbu != final.dbu:
        raise ValueError(f"database units differ: {start.dbu} and {final.dbu}")
    cells = changed_cells(start, final)
    print(f"gds layers: {len(cells)} cells differ in shapes or placement: {' '.join(sorted(cells)) or 'none'}")
    keys = {(info.layer, info.datatype) for layout in (start, final) for info in layout.layer_infos()}
    rows = {}
    for number, datatype in sorted(keys):
        regions = []
        for layout in (start, final):
            index = layout.find_layer(number, datatype)
            regions.append(kdb.Region() if index is None else region(layout, index, cells))
        difference = (regions[0] ^ regions[1]).merged()
        if not difference.is_empty():
            index = start.find_layer(number, datatype)
            if index is not None:
                difference -= unchanged_near(start, index, cells, difference)
        area = difference.area() * start.dbu ** 2
        row = rows.setdefault(number, {"name": names.get(number, f"layer {number}"), "shapes": [0, 0],
                                       "area": 0.0, "datatypes": []})
        row["shapes"][0] += regions[0].count()
        row["shapes"][1] += regions[1].count()
        row["area"] += area
        if area > 0:
            row["datatypes"].append(datatype)
    return rows


def report(rows, held, out):
    lines = ["layer\tGDS\tcompared shapes before\tafter\tchanged area um2\tchanged datatypes"]
    changed = []
    for number, row in sorted(rows.items()):
        lines.append(f"{row['name']}\t{number}\t{row['shapes'][0]}\t{row['shapes'][1]}\t{row['area']:.4f}\t"
                     + ",".join(str(datatype) for datatype in row["datatypes"]))
        if row["area"] > 0:
            changed.append(row["name"])
    known = {row["name"] for row in rows.values()}
    missing = [name for name in held if name not in known]
    broken = [name for name in held if name in changed]
    lines.append("")
    lines.append("changed: " + (" ".join(changed) if changed else "none"))
    lines.append("held: " + " ".join(held))
    text = "\n".join(lines) + "\n"
    if out:
        with open(out, "w") as handle:
            handle.write(text)
    print(text, end="")
    if missing:
        raise ValueError(f"held layers missing from both layouts: {' '.join(missing)}")
    if broken:
        raise ValueError(f"held layers changed: {' '.join(broken)}")
    print(f"gds layers: PASS, {len(changed)} layers changed, none of the {len(held)} held")


def self_test(names):
    # A layout against itself must pass, and so must a shape added inside an unchanged cell's shape
    # on M9. A shape added on M8 in the top, and a cell with an M9 shape placed elsewhere, must
    # each fail.
    folder = tempfile.mkdtemp(prefix="gds_layers_")

    def write(name, extra_shape, cell_x, covered=False):
        layout = kdb.Layout()
        layout.dbu = 0.00025
        top = layout.create_cell("top")
        child = layout.create_cell("child")
        child.shapes(layout.layer(90, 0)).insert(kdb.Box(0, 0, 400, 400))
        top.insert(kdb.CellInstArray(child.cell_index(), kdb.Trans(cell_x, 0)))
        for number in (19, 80):
            top.shapes(layout.layer(number, 0)).insert(kdb.Box(0, 0, 4000, 400))
        if extra_shape:
            top.shapes(layout.layer(80, 0)).insert(kdb.Box(0, 1000, 4000, 1400))
        if covered:
            top.shapes(layout.layer(90, 0)).insert(kdb.Box(100, 100, 300, 300))
        path = os.path.join(folder, name)
        layout.write(path)
        return path

    start = write("start.gds", False, 0)
    held = [names[80], names[90]]
    report(compare(start, start, names), held, None)
    report(compare(start, write("covered.gds", False, 0, True), names), held, None)
    for label, path in (("M8 shape", write("shape.gds", True, 0)), ("moved cell", write("moved.gds", False, 2000))):
        try:
            report(compare(start, path, names), held, None)
        except ValueError as error:
            print(f"gds layers: self-test, {label}, failed as it must: {error}")
            continue
        raise RuntimeError(f"a change on a held layer passed ({label})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--start")
    parser.add_argument("--final")
    parser.add_argument("--held", nargs="*", default=[])
    parser.add_argument("--out")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    names = layer_names(args.lyp)
    if args.self_test:
        self_test(names)
        return
    if not (args.start and args.final):
        raise ValueError("--start and --final are needed")
    report(compare(args.start, args.final, names), args.held, args.out)


try:
    main()
except Exception as error:
    print(f"gds layers: FAIL {error}")
    sys.exit(1)
sys.exit(0)
