import argparse
import os
import sys

import klayout.db as kdb

# The platform ships no layout of the SRAM, which therefore stays an empty cell of its own name.
BLACK_BOXES = {"fakeram_256x64"}
CELL_LIBRARIES = ["asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # layer map and DEF options from the platform's technology, with the LEF files named in full
    # because the technology's own paths count from the DEF's folder
    technology = kdb.Technology()
    technology.load(os.path.join(args.platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in os.environ["KIT_LEFS"].split()]
    lefdef.macro_resolution_mode = 2

    layout = kdb.Layout()
    layout.read(args.def_path, options)
    top = layout.top_cell()
    used = {layout.cell(index).name for index in top.called_cells()}

    # cells from the kit's GDS, over the empty cells that the DEF left
    for name in CELL_LIBRARIES:
        layout.read(os.path.join(args.platform, "gds", name))
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    empty = sorted(layout.cell(index).name for index in top.called_cells()
                   if layout.cell(index).is_empty() or layout.cell(index).is_ghost_cell())
    missing = [name for name in empty if name not in BLACK_BOXES]
    if missing:
        print(f"merge gds: no layout for {len(missing)} cells: {' '.join(missing[:10])}")
        return 1
    for cell in layout.each_cell():
        if cell.is_ghost_cell():
            cell.ghost_cell = False

    layout.write(args.out)
    print(f"merge gds: {len(used)} cells under {top.name}, empty: {' '.join(empty) or 'none'}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
